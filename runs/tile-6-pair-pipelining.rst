==============================================
tile-6: the pair unit pipelined, default mapping
==============================================

tile-5 met the placed target only with the delay mapping, and its 83,863
synthesized cells are over the size bar of 78,000. These trials keep the
default mapping and the split lane multiply and change the pair unit's RTL
instead. Figures are func paths with ``scan_en`` and ``test_mode`` held at 0;
cells are synthesized cells, with buffers and ties taken out in parentheses.

.. list-table::
   :header-rows: 1

   * - trial
     - pair unit
     - synthesized cells
     - placed area (um2)
     - WNS (ps)
     - TNS (ps)
   * - default_lane
     - as in tile-1
     - 60,869 (56,434)
     - 8,374
     - -99.1
     - -2,762
   * - pair_split
     - multiplies split into partial products inside the unit
     - 61,721 (57,248)
     - 8,472
     - -75.2
     - -2,976
   * - pair_final
     - each half-multiply in a module of its own, magnitudes at capture
     - 64,235 (59,769)
     - 8,658
     - -57.0
     - -227
   * - pair_signed
     - as pair_final, squares of the signed components
     - 64,340 (59,813)
     - 8,634
     - -47.4
     - -516

- With the default mapping every failing path of default_lane is in the pair
  unit; the worst (-99 ps) is the 16-bit negate ahead of the front multiplier.
- Splitting the multiplies inside the large pair unit module gained little:
  before placement a 16x8 product there missed by 38 ps, while the same
  product inside a lane module had 181 ps to spare. Each half-multiply in its
  own small module (``pair_product``) fixed them.
- In pair_signed only the force accumulator fails (19 endpoints, -47.4 ps):
  two late rounding carries enter a 34-bit adder of its own and ripple. The
  adopted version (commit c221547) forms the sum, sum + 1 and sum + 2 from the
  early operands and lets the carries select one (``pair_sum``). Before
  placement it meets by +20.1 ps; its placed figure is tile-7.

Every version was checked bit-exact against the model's pair functions in a
unit testbench (8 seeds, 6,124 slots, 3,219 forces), the rounding datapaths
were proved equal to the first version by SAT miters in Yosys (each proof seen
to fail on a broken copy), the signed squares were checked over all 65,536
components, and the ten bench runs pass at both levels (335.25 cycles per
atom). The latencies are unchanged, so the schedule was not regenerated.
