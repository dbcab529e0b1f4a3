================================================
tile-10: the route repair as an ECO on the tile
================================================

The tile of tile-9 (routed, extracted SS setup -12.3 ps, 6 pins at 341 ps
against the 320 ps slew limit), taken on through the repair stages in
``build/`` (``make views-tile``, 6 to 8 threads).

Whole reroute after the repair (tile-10a, commit 4eb4e93)
=========================================================

The repair read the routed database's extraction, fixed design rules
first, then setup (5 ps margin, test controls at 0) and hold::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0051] Resized 14 instances: 6 up, 0 up match, 0 down, 8 VT
    [INFO RSZ-0049] Cloned 1 instances.
    [INFO RSZ-0032] Inserted 53 hold buffers.
    final |  ... |  6.046 | ... | array/lane\[0\].multiplier/b_q\[6\]$_DFF_P_/D

It then removed every signal wire and routed the block again on its guides
(74 min, peak 19.6 GB, no violations). Extracted::

    final SS: setup WNS -37.7 ps, TNS -1521.9 ps, hold WNS 16.9 ps
    final FF: setup WNS 307.1 ps, hold WNS 4.2 ps

The new route was worse than the first (-12.3 ps), and the worst path
ran through the gate that the repair had cloned, ``clone8597``
(NOR2x1, 11 loads), whose net had been estimated before routing:
185 to 200 ps of slew, 93 to 99 ps of delay, on the path from
``array/acc_row[7]`` into the accumulator rows.

ECO on the first routed database (tile-10b, commit 37408c1)
==========================================================

The whole reroute was dropped. ``flow/eco_route.sh`` runs the same repair
on the first routed database's extraction, locks every unchanged cell
through legalization, strips the wires of the nets on the 67 new or
changed cells and on cells within a row of them (1,747 nets), gives them
new guides and routes them. The first attempt stopped in the router's
second round::

    [ERROR DRT-1231] Pin array/row\[8\].gg\[6\]$_DFFE_PP_/D does not have access point

and the script started again with that pin's nets stripped too (1,752
nets); the second attempt ended with no violations (64 min, peak
19.6 GB). Extracted::

    final SS: setup WNS -23.8 ps, TNS -654.8 ps, hold WNS 17.7 ps, TNS 0
    final FF: setup WNS 309.7 ps, TNS 0, hold WNS 2.3 ps, TNS 0
    cells 68074, area 9181.0 um2

.. image:: tile-10-route.png
   :width: 600

The ten worst setup paths all pass through ``clone8597`` again (92.8 ps
at 185.5 ps of slew). The flow now runs a second ECO round on the first
one's extraction (stages 5_5 and 5_6), where that gate's real load is
known. The sign-off run of tile-10b and the second round's figures follow
below when they exist.

Own checks on tile-10b
======================

On the final database of tile-10b (netlist written by
``tools/write_netlist.tcl``)::

    check_scan.py --level desc_tile
      chain 0: length 1921, 257 bits compared, 0 mismatches: pass
      chain 1: length 1921, 257 bits compared, 0 mismatches: pass
      chain 2: length 1921, 257 bits compared, 0 mismatches: pass
      chain 3: length 1918, 260 bits compared, 0 mismatches: pass
      SCAN CHECK PASS: 4 chains of desc_tile (444 s)
    check_xprop.py --tile-netlist
      XPROP CHECK PASS: desc_tile netlist
    vt_report.tcl (routed Vt baseline for the Vt ECO)
      SLVT 15736 cells 23.1%, RVT 36993 54.3%, LVT 15345 22.5%; 68,074 cells
      core area 13794.5 um2, utilization 0.669 with taps
      leakage at TT 185.0 uW of its own cells

Flat timing and the top's checks need the routed top, which does not
exist yet.

Sign-off run of tile-10b
========================

``signoff run signoff/desc_tile.toml -j 6`` on the final database of
tile-10b (67 min)::

    SIGNOFF FAIL desc_tile (not signed off): 23 passed; failed: electrical;
      open: slack, record; not applicable: lock, frozen, macros, antenna,
      rebuilt, levels, goals, faults
    FAIL  electrical  fail pending/*: nothing fails under the pending row
                      desc_tile:electrical: remove the row
    OPEN  slack       fail setup/func/SS: -0.023794 ns, array/acc_row[7]$_SDFF_PN0_/QN
                      to accumulators/row[3].value[108]$_DFF_P_/D; 56 of 15369
                      endpoints miss, by 0.6548 ns in all
    PASS  routing, drc (0 violations), lvs, power (25.86 mW), ir (0.49%,
          3.4 mV), gatesim, mutants, equiv, rtl, bench, coverage, clocks,
          sdc, constrained, exceptions, corners, parasitics, grid,
          crossings, structure, design, size, placement

Hold is +2.3 ps at FF (+17.7 ps at SS, +8.0 ps at TT), clock slew 29.6 ps.
The slew limit now holds (the repair fixed the net that had six pins at
341 ps), so the electrical row was removed from the pending list; the
only electrical failure of this run was that row. Slack stays open, and
the record needs a whole run with ``--record``.

Second ECO round (tile-10c, commit 4e9aa23)
===========================================

``make views-tile``: extraction of the first round's database, then the
same ECO on it. The repair found the cloned gate's real load and mended
it with one cell swap, and put in 10 hold buffers::

    0* | ... | -23.794 | -1612.9 | -654.8 | 64 | accumulators/row\[3\].value\[108\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 10 hold buffers.
    eco: 11 new or changed cells, wires of 345 nets removed

The router stopped once more on an untouched pin
(``results/res_data[32]$_SDFF_PN0_/SI``, DRT-1231); the second attempt
routed with no violations (41 min, peak 19.7 GB). Extracted in the final
stage::

    final SS: setup WNS 6.9 ps, TNS 0.0 ps, hold WNS 16.1 ps, TNS 0.0 ps
    final FF: setup WNS 309.4 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps

``signoff run signoff/desc_tile.toml --only slack,electrical,parasitics,corners``
on tile-10c (5 min)::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        30 of 31 items passed
            fail pending/*: nothing fails under the pending row desc_tile:slack: remove the row
    PASS  corners      11 of 11 items passed
    figures: period_ns=0.888 setup_slack_ns=0.006886 hold_slack_ns=0.004238

Every timing item passes; the slack row was then removed from the pending
list. This was a partial run: the other checks of tile-10c (drc, lvs,
power, ir, gatesim and the rest) have not run on this database, and no
whole run with ``--record`` has been made.

Whole sign-off run of tile-10c
==============================

``signoff run signoff/desc_tile.toml -j 6 --record`` on the tile-10c build
(68 min)::

    PASS  placement, size, design, structure, grid, crossings, equiv, lvs,
          electrical, parasitics, slack, corners, routing, coverage,
          exceptions, constrained, clocks, sdc, rtl, bench, drc, gatesim,
          mutants, power, ir, lock
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row desc_tile:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    N/A   frozen, macros, antenna, rebuilt, levels, goals, faults
    drop/VDD  0.48771 % (at most 0.5), 3.41 mV at clkbuf_leaf_28_clk_regs
    drop/VSS  0.42314 % (at most 0.5), 2.96 mV
    total     25.86 mW on the run test=workload, mode func, corner TT
    mutants   30 of 30 caught; control 19 of 20
    drc       0 violations (the deck ran on 36 of the die's 144 windows)
    figures: setup_slack_ns=0.006886 hold_slack_ns=0.004238 power_mw=25.862
             cell_area_um2=9181.7 wire_length_um=3.0701e+05

The only failure was the pending row for the record, which had nothing left
to cover once the run wrote ``runs/signoff.csv``; the row was removed. The
record check cannot run alone (``--only record``: "the checks that ran gave
no figure"), so the tile's verdict with the row removed needs the next whole
run; until then no SIGNOFF PASS of the tile is claimed. The drc deck ran on a
sample of the die's windows, as the command chose.

Own checks on tile-10c (the same scripts that ``make signoff`` runs, on the
netlist written from ``6_final.odb``)::

    SCAN CHECK PASS: 4 chains of desc_tile (543 s)
    XPROP CHECK PASS: desc_tile netlist
    SLVT 23.1% of cells, RVT 54.3%, LVT 22.5%; leakage at TT 185.0 uW; utilization 0.669

Second whole run: SIGNOFF PASS
==============================

``signoff run signoff/desc_tile.toml -j 4 --record`` on the same build,
with the record's pending row removed (89 min)::

    SIGNOFF PASS desc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures equal those recorded by the first run, so ``runs/signoff.csv``
did not change.
