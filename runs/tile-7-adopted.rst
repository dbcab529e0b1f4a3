=========================================
tile-7: the adopted tile through placement
=========================================

``make -j2 place-top`` on commit c221547 (default mapping, split lane
multiply, pipelined pair unit with the carry-select force accumulator),
6 threads. This is the tile that the top of this commit is built around.

.. image:: tile-7-placement.png
   :width: 400

::

    synthesized cells 65123 (61,520 without 3,603 buffers and ties), 8,280 um2
    Die BBox:  (  0.000  0.000 ) ( 119.610 119.610 ) um
    Effective utilization:                0.600
    cells 64234
    area_um2 8754.5
    wns_ps 3.5
    tns_ps 0.0
    Startpoint: pair/front_mul_b[1]$_DFFE_PP_
    Endpoint: pair/front_low_multiplier/p[26]$_DFF_P_
    hold (ideal clocks)  11.8   slack (MET)

- The placed trial target (WNS no worse than -44 ps) is met with all three Vt
  flavours, scan flops, clock gates, OCV and uncertainty in, and the
  synthesized count is under the size bar of 78,000.
- The tile is 119.61 um square at 60.0% utilization, so the slot pitch stays
  129.6 um with 9.99 um channels and the die is 777.6 x 518.4 um.
- The worst path is a pair-unit half-multiply; the margin is thin (+3.5 ps),
  which leaves little for the Vt ECO. Clock tree, routing and the other
  corners have not been run.
