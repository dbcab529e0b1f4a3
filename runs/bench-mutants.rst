=================================
Bench mutants and their survivors
=================================

We went through every mutant that survived the default draw at both levels (top ``shehnai_desc``,
and ``desc_tile`` tested where it stands as dut.u_tile0). One of them had a real gap in the cases
and now gets caught. The others cannot change any port value for any legal input, so they stay
as survivors and are recorded here with the reason.

Most of the reasons rest on one property of the tile. The compute timeline is fixed by the
schedule ROM (pass 1 period 25, pass 2 period 53) and is frozen as a whole by bc_stall, because
every compute register sits behind the compute clock gate. No data value and no input timing
moves one lane op against another, so a mutant that only changes when a temporary is
rewritten is either seen on every slot or never. The phases quoted below are the pass-2 ROM
phases from tools/gen_schedule.py (stage 4 of the lane pipeline is three cycles after the op).

Caught after the change
=======================

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what was missing
   * - top 29
     - pair_unit.v:196, mant_sum[16] stuck at 0 in u_tile15
     - The saturation is reachable. Any r2 in the 512 codes below 2^26, 2^24, 2^22, 2^20 or 2^18 (r just under 4, 2, 1, 0.5 or 0.25 Å) normalizes to 0xFFFF8000 or more. The cases had it only in tile 4 of ``edges``. ``single`` now has one such neighbor (r just under 4 Å) in each of its 16 atoms, and the generator fails if an atom lacks it. The mutant now fails test=single at the first descriptor beat of atom 15.


The case notes list the mantissa clamp among the ``edges`` purposes, and it is reachable. It is
not among the unreachable saturations.

Left as survivors
=================

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no legal input shows it
   * - top 13
     - clock_gate.v:9, CLK inverted at the row 7 accumulator gate of u_tile5
     - The row then loads at the falling edge with the value it would load at the next rising edge, because all its inputs come from rising-edge registers. Only a reader in the same cycle as the write could see the early value. No reader exists, since a row is never drained, read in pass 2 or cleared in the cycle that writes it (gradient beats are admitted at least four cycles after the atom's last drain step, and the first gradient read waits for the last beat). The accumulate path reads its own row, and that gives the same sum at either edge.
   * - top 95
     - pair_unit.v:764, ``force_step == FORCE_LAST`` stuck at 1
     - fx, fy, fz, f_idx and f_pad are then copied every cycle instead of only at step 31. tile_out captures them exactly PAIR_FORCE_LATENCY (32) cycles after force_start, in the first cycle they are valid, so it always takes the copy made at step 31. Nothing else reads them.
   * - top 103
     - mac_array.v:108, ``op_4 == LANE_GH`` stuck at 1
     - gh then also loads on the other index-15 op, L2 step 15 (phase 31). The partial sum cannot change between GH step 15 (phase 15) and that point, because GRB steps start at phase 41. The extra load rewrites the same value, and GZ1 reads gh at phase 32 anyway.
   * - top 108
     - mac_array.v:107, ``index_4[2:0] == 7`` stuck at 1
     - gr then takes every partial GRB sum, not just the eighth. GRB runs at phases 41 to 48 and the final sum lands before force_start, at cycle 149 of the slot (counted from the start of its first period). The next slot's first GRB step rewrites gr two cycles after that force_start has sampled it.
   * - top 106
     - mac_array.v:314, gz1_4 stuck at 1 (the load enable of gz1, not its clamp)
     - gz1 then loads every cycle. Its only reader is GSN at phase 36, which is exactly four cycles after GZ1 at phase 32 (LANE_READY). So GSN takes the value written at GZ1's stage 4 before any later product can overwrite it.
   * - tile 28
     - mac_array.v:320, partial[10] cleared on the hold path of lane 5
     - The bit is lost only in a cycle without a GH or GRB op. GH runs at 16 consecutive phases and GRB at 8, each starting from zero. gh and gr read the final sum in the cycle straight after the last step, before the first hold cycle.
   * - tile 29
     - mac_array.v:365, gg_row_7[1] stuck at 1 for gg row 13
     - Row 13 is then also written by GG step 4 (phase 37), and then correctly by GG step 6 (phase 39). GZ2 reads gg only at phases 49 and 50.
   * - tile 103
     - mac_array.v:91, reset value of valid_4 set to 1
     - This gives one extra stage-4 cycle after rst_n or CLEAR. Its op is then always a pass-1 GR op, because the words before it are NOP or setup words at phase 0 or 1. GR uses stage 3 (the accumulator write, whose valid_3 is still cleared) and writes nothing at stage 4.
   * - tile 109
     - mac_array.v:91, reset value of gg_write_6 set to 1
     - This gives one extra gg write after rst_n or CLEAR. Every pass-2 slot rewrites all eight gg row pairs (GG at phases 52 and 33 to 40) before GZ2 reads them.


A testbench cannot reach any of these from the ports. Top 13 is a half-cycle timing fault in
silicon, and static timing covers it instead. We did not change the RTL for any of them.

Scores
======

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
   * - shehnai_desc, all modules
     - 28 of 30
     - 29 of 30
   * - shehnai_desc, control
     - 16 of 20
     - 16 of 20
   * - desc_tile, all modules
     - 28 of 30
     - 28 of 30
   * - desc_tile, control
     - 18 of 20
     - 18 of 20


Both levels pass lock, design, bench and mutants with the new ``single`` case, and the ten runs
take 10 to 14 s together.

Later draws
===========

After the coverage exclusions (runs/bench-coverage.rst) and the top's hub changes, the default
draw differs. At the top 29 of 30 and 16 of 20 were caught, with the same kinds of survivor. At
the tile 30 of 30 and 19 of 20 were caught, in the coverage work and again in the tile-9
sign-off run. The one tile survivor is the reset value of ``valid_4`` in ``mac_array`` (listed
above as tile 103), and the tile numbers in the table above belong to the earlier draw.
