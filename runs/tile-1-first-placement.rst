================================
tile-1: first tile placement
================================

The first full-size synthesis of ``desc_tile`` (commit a863705 RTL, ORFS
synthesis at the slow corner with LVT, RVT and SLVT, empty adder map,
``-noabc``, hierarchical) gave 59,154 cells and 7,622 um2, so the tile is
about 2.3 times the plan's 26,000 cells and 3,400 um2. The pair unit is 14,900
cells, the MAC array 19,000 and the accumulator file 4,600. We sized the tile
at 117.72 um (57.9% utilization, the side set so that the 129.6 um slot pitch
leaves an 11.88 um channel) and placed it with timing-driven global placement.

::

    cells 65283
    area_um2 8685.6
    wns_ps -126.2
    tns_ps -5742.8
    Startpoint: array/lane[2].multiplier/a_q[0]$_DFF_P_
    Endpoint: array/lane[2].multiplier/product[26]$_DFF_P_
    ... 833.2 v array/lane[2].multiplier/_3941_/Y (MAJx2_ASAP7_75t_R)
    ... 920.5 ^ array/lane[2].multiplier/_3942_/Y (XNOR2x2_ASAP7_75t_R)
    -126.2   slack (VIOLATED)

All 117 failing endpoints are arithmetic:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
   * - lane products (16x16 in one stage)
     - 59
     - -126.2
   * - pair unit force, front and back products
     - 35
     - -83.4
   * - pair unit 16-bit negate ahead of the front multiplier
     - 4
     - -90.7
   * - pair unit 34-bit force sum
     - 14
     - -58.2

The default mapping builds the lane multiply as rows of full adders with a
ripple final chain (about 830 ps of logic). The fix was tried in synthesis
first (tile-2 and tile-3).

Lane count
==========

At this first synthesis the tile has 59,154 cells with 8 lanes, and one lane
is about 2,160 cells. Six lanes would give about 55,000, still twice the
26,000 estimate, because the pair unit, the accumulator file and the per-slot
registers do not scale with the lane count. We keep ``LANES`` = 8: it is the
only count for which the schedule generator packs both passes (c1 = 25,
c2 = 53), and the workload run measures 335.25 cycles per atom, 2,682 against
the specification's 2,688. Six lanes would come nearer the cell estimate, but
the accumulator partition and the hidden-layer mapping are built around eight
lanes, so that trial was not run. This stays listed as an open item.
