=====================================
tile-5: the adopted tile through placement
=====================================

``make abstract-tile`` on commit 3300c69 (ABC delay mapping, split lane
multiply) with the flow of that commit, 6 threads. Synthesis gave 83,863
cells and 9,870 um2; the floorplan sized the tile at 130.68 um (59.8%
utilization).

.. image:: tile-5-placement.png
   :width: 400

::

    cells 83492
    area_um2 10335.0
    wns_ps 19.3
    tns_ps 0.0
    Startpoint: scan_en (input port clocked by clk)
    Endpoint: accumulators/row[4].value[26]$_DFF_P_
    19.3   slack (MET)
    hold (ideal clocks)  11.8   slack (MET)

- The placed trial target (WNS no worse than -44 ps) is met at the tile.
- The worst path starts at the free ``scan_en`` (see tile-3); every
  register-to-register path has more slack.
- The synthesized count of 83,863 cells is over the sign-off size bar of
  78,000 (1.5 times the specification's 52,000), even with the 2,718 buffers
  and ties taken out. The accumulator file doubled under the delay mapping
  (4,477 to 9,050 cells). This is open: the next trial keeps the default
  mapping and pipelines the pair unit's multiplies instead.
- With a 130.68 um tile the slot pitch becomes 138.24 um (7.56 um channels)
  and the die about 829 x 553 um.
