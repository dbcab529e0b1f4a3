=====================================================
tile-3 and tile-4: delay mapping and the split multiply
=====================================================

tile-3 keeps the RTL of tile-1 and sets ``ABC_AREA = 1``, whose ABC script
maps for delay on this kit. tile-4 adds an RTL change in ``mac_lane``: the
product stage registers two 16x8 partial products, and the rounding stage adds
them before its alignment and round-half-even. The lane keeps its three
registers, so the schedule is unchanged. An Icarus comparison of the old and
the new lane on 2,000,000 random operands and shifts gave no mismatch, and the
ten testbench runs pass bit-exact with 335.25 cycles per atom.

::

    tile-3                        tile-4
    cells 83575                   cells 83161
    area_um2 10337.7              area_um2 10306.3
    wns_ps 26.5                   wns_ps 48.2
    tns_ps 0.0                    tns_ps 0.0

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - cells
     - area (um2)
     - SLVT share
   * - tile-1
     - -126.2
     - 65,283
     - 8,686
     - 20.6%
   * - tile-3
     - +26.5
     - 83,575
     - 10,338
     - 37.5%
   * - tile-4
     - +48.2
     - 83,161
     - 10,306
     - 36.5%

- The multiplies become carry trees of AOI/OAI cells instead of ripple rows,
  and the pair unit's adder chains become prefix logic.
- The price is 28% more cells, 19% more placed area and an SLVT share of
  about 37%, which the Vt ECO must bring under 28%.
- With the flow's test controls left free, paths from ``scan_en`` through the
  placer's buffer tree into the scan-enable pins showed up to -31.5 ps in one
  tile-4 repeat (register to register +40.6 ps). No sign-off mode times that
  path at 888 ps (func holds ``scan_en`` at 0, shift runs at 10 ns), and it
  is listed as an open flow item.
- We adopted both changes (commit 3300c69). The tile grows, so its side and
  the slot pitch are derived again from the new synthesis.
