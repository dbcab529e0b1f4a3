==============
Bench coverage
==============

The coverage check of ``signoff run --only coverage`` was run at both levels on commit 9f65cb3 with
the ten bench runs as they stand. It passed before any change. Each point it left uncovered was
read, and each is code that no legal input reaches, so we added exclusions with their reasons to
the two sign-off configurations. No stimulus, case or RTL changed.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - lines
     - branches
   * - shehnai_desc
     - before the exclusions
     - 99.31% (1,288 of 1,297)
     - 98.78% (729 of 738)
   * - shehnai_desc
     - after (lock, design, bench, coverage)
     - 99.84% (1,284 of 1,286)
     - 99.86% (722 of 723)
   * - desc_tile
     - before the exclusions
     - 99.42% (859 of 864)
     - 98.65% (511 of 518)
   * - desc_tile
     - after (lock, design, bench, coverage)
     - 100% (857 of 857)
     - 100% (505 of 505)

Excluded points
===============

- The gz1 and gz2 clamps in ``mac_array``. A gradient in s16 times a tanh derivative of at most
  4,072 stays within -32,576 to 32,575 after rounding, so neither clamp acts.
- The upper clamp of sw in ``pair_unit`` (back step 8). The factor -40,960 + 15u - 6u² is at most
  -4,096 for every u from 0 to 4,096, so sw never exceeds 4,096.
- The lower clamp of s, q and R1 to R3 in ``pair_unit``. s and q are never negative, and with
  sw at most 4,096 the magnitude of R_k is at most 11,584 over every r².
- The default word of ``sched_tile_rom``. No sequencer word addresses codes 25 to 63 or 117 to 127.
- The zero-mask branch of ``sequencer`` (top only). Every period up to 63 sets bit 0 of the mask,
  and both passes end in period 66 with bit 3 still set.

The first four bounds were checked numerically over every u and every r² below 2^22, with the rest
sampled by mantissa, by a scratch script that is not part of the repository. Because exclusions
match by line text, each also drops the reached arms on its line. One point stays counted at the
top: the default arm of the sequencer's state case (codes 6 and 7 are never assigned), since an
exclusion by its text would also drop a default arm that is reached. An exclusion that matches
nothing was seen to fail the check.

Mutants after the exclusions, default draw: top 29 of 30 and 16 of 20 in control logic, tile 30
of 30 and 19 of 20. The coverage check took 41 s (tile) and 48 s (top) alone, and about 75 s each
beside the other level's runs, so CI now runs it with the bench and mutants at both levels.
