=====================================================================
top-19 to top-21: the tiles' clock balance, and hold mended at the pin
=====================================================================

Runs of the top (``shehnai_desc``) on tile-10c's views, each in a worktree of
its own with the stages' commands run directly at a fixed thread count (8
threads for ECO rounds and routes, 4 for tree stages and global routes).
Figures are the flow's own reports and logs unless a line says otherwise.

Two means
=========

Flat timing of top-18 (``tools/flat_timing.tcl`` at commit 5ee4fc9, func, SS,
top-18's and tile-10c's final netlists and extractions), which now states the
mean clock arrival at the registers on ``clk``, midway between early and late::

    clock mean all:   688.9 ps over 131,325 registers
    clock mean top:   750.1 ps over   8,429 registers
    clock mean tiles: 684.7 ps over 122,896 registers
    port reference clk at u_tile12/pair/back_result[12]$_DFFE_PP_/CLK

The SDC's port budgets count from the register nearest the mean clock
arrival (``at_mean_arrival``). Flat timing reads every register inside the
tiles, which are most of that mean, so its port reference is a tile register.
The flow (OpenROAD with the tiles' timing views) measures the top's own
registers, and so, by its own note, does sign-off's slack check: it times
the top on the tiles' Liberty views (top-14f: "timed by the project's Liberty
views as given, not flat: desc_tile"), where the tiles' inner registers
cannot enter the mean. On top-18 the tiles' registers came
65.4 ps before the top's, a skew the flow did not see: its tree stage had
balanced each tile's clock pin with the Liberty's latest insertion (293.3 ps)
to within 10 ps of the top's mean, and its ECO round balanced only the port
registers. This is why flat timing read force_ready's hold into the force
queue's head registers 47 to 98 ps worse than the flow's own report
(runs/top-18-weight-store-tree.rst).

Sign-off's own run on top-18 (``signoff run --only slack,clocks,electrical
-j 2``, worktree at a8272f1, 57 minutes) confirms it: its port-register mean
at SS is 750.2 ps, the top's registers' (flat timing: 750.1 ps). Its figures
on top-18::

    slack       func SS setup -161.9 ps (u_tile0 into the southwest stage;
                177 of 21,210 endpoints), output setup -12.3 ps (force_valid),
                hold -35.6 ps SS, -41.7 ps TT, -48.2 ps FF (force_ready into
                the force queue's head registers; 86 endpoints at FF),
                setup -18.4 ps TT (nbr_data[43]); shift the same holds
    clocks      port skew 76.6 ps at SS against 44.4 ps (head_data[19] at
                826.8 ps, mean 750.2 ps), 66.9 ps TT, 61.0 ps FF; 71 of 576
                port registers over; clock-pin slew 76.1 ps at TT against 60
                ps (scan_link[4])
    electrical  495 pins over the 320 ps slew limit at SS (worst 570.3 ps),
                32 at TT, 20 at FF

Changes (commit 5ee4fc9): the tile's views stage writes a clock summary with
its register count and mean late arrival after its clock pin
(``flow/tcl/clock_summary.tcl``; tile-10c at SS: 7,681 registers, 289.9 ps,
against a Liberty insertion of 249.4 ps earliest and 293.3 ps latest). The
tree stage balances each tile's pin with that mean, and the ECO round
balances the tiles' pins again on the routed extraction before the port
registers (``balance_tile_clocks`` in ``flow/tcl/port_balance.tcl``), both
against the top's own registers, as sign-off measures them.

top-19: top-18's first route, ECO round with the tile balance
=============================================================

Worktree at commit 3f9721d (the first form of 5ee4fc9: the same balances,
with the port balance's mean taken over every register; after the tile
balance that mean lay 1.1 ps above the top's own, 793.4 against 792.3 ps).
Input: top-18's ``5_2_detail_route.odb`` and its extraction. The ECO repair
frees no delay cells (top-18's HB4xp67 on channel wires, above), so hold
repair uses the platform's buffers.

The round's first attempt stopped after its repairs with STA-0341
("incomplete command at end of file"): its script file had been changed on
disk while the session was still reading it. The second attempt ran from the
start on the same inputs and gave the same balance and repair figures.

ECO round (``logs/5_4_eco.log``):

- Tile clock balance: 15, 5 and 1 tile clock pins delayed in three rounds
  (BUFx2 beside each pin); afterwards the tiles' registers lie -7.9 to +14.5
  ps from the top's mean of 792.3 ps at SS (late arrivals).
- Port register balance: 578 port registers from -19.7 to +77.2 ps of the
  mean, 237 outside 20 ps after five rounds of delay buffers on early leaf
  nets (265, 95, 8, 8 and 8 registers); the late ones are the force queue's
  head registers (+75 to +77 ps), 221 to 234 um from the nearest tile clock
  pin, beyond the 150 um reach.
- repair_design: 885 buffers, 142 resized, for 1,093 slew and 4 capacitance
  violations (as top-18).
- Setup, test controls at 0: from -115.0 ps (388 endpoints) to -6.4 ps (2
  endpoints, the force queue's write pointer; as top-18).
- Hold, test controls at 0: from -75.1 ps (740 endpoints, TNS -12.7 ns) to
  -31.6 ps (TNS -1.54 ns) with 11 buffers, stopped (RSZ-0064) on
  ``u_channel_north.group_data[3]`` (tile 15's results into the north stage);
  at 1: 163 endpoints, -24.2 ps left on the force queue's head registers.
- 3,784 new or changed cells, 2,894 nets stripped for the route.

Without delay cells the hold repair stopped after 11 buffers, with more hold
TNS left than top-18's round (-1.21 ns). That is what the second round below
is for.

The route of the stripped nets (``flow/eco_route.sh``, 8 threads) went
32,702 and 4,411 violations in its rounds 0 and 1 (top-18: 31,514 and
3,963) and stopped in round 2, 1 h 45 min in, with DRT-1231 on
``u_bcast.res_sel[2]$_SDFF_PN0_/D``, a pin whose nets the round had not
touched. The stage's second attempt strips that pin's nets too, runs the
repair again (the same 3,784 cells; 2,898 nets stripped) and routes again:
rounds 0 to 6 went 32,729, 4,426, 3,571, 1,791, 1,392, 1,309 and 1,263
violations (2 h 45 min beside other runs; top-18: 1,069 after its ECO route).
Of the 1,263, 816 are shorts, 187 end-of-line keep-outs and 129 metal
spacing. Every port's pin is reached.

Final stage (``6_1_final``), the flow's own report on the extraction of each
corner (top-18 in brackets)::

    SS  setup -92.4 ps (TNS -6,369.8)   hold +11.4 ps           (-161.8, -10,038.2; -11.8)
    FF  setup +98.8 ps                  hold -28.1 ps (TNS -68.3) (+12.5; -32.7, -321.7)
    50,081 cells of its own (48,890), 7,773.2 um2

The tile results' paths through top-18's HB4xp67 cells are gone from the
worst setup list; the worst are now the weight store's write enables
(``access_lane[7]`` into ``weight[135][11]``, -92.4 ps; top-18: -125.9 ps),
then nbr_data into the neighbor queue's head registers (-67.7 ps). Hold at SS
is met. The worst holds at FF are a weight register into the register port's
accumulated write data (-28.1 ps), a weight register into the broadcast
registers (-17.9 ps) and force_ready into the force queue's head registers
(-6.1 ps; top-18: -32.7 ps).

.. image:: top-19-route.png
   :alt: top-19 after its ECO route: the hub's routing between the tiles

GDS streamed with the Makefile's stream commands (362 MB, every LEF cell
matched). Flat timing of the hierarchy (``make flat-timing FLAT_MODES=func``,
one session at a time, 4 threads; top-19's and tile-10c's final netlists and
extractions, every tile copy)::

    func  SS  setup -92.4 ps (TNS -4,548)    hold -43.2 ps (TNS -1,727)
              out of the tiles: setup +121.6 ps, hold -43.2 ps (tile 15 into
              the north stage); into the tiles: setup +27.6 ps, hold +92.1 ps
    func  FF  setup +117.0 ps                hold -41.9 ps (TNS -3,287)
              out of the tiles: hold -41.9 ps (tile 15 into the north
              stage); into the tiles: hold +32.6 ps
    clock means at SS: all 715.9 ps, top 750.5 ps, tiles 713.6 ps
    clock means at FF: all 448.6 ps, top 466.8 ps, tiles 447.4 ps
    port reference clk at SS: u_tile2/array/row[1].d2[15]$_DFFE_PP_/CLK

Flat timing's worst setup equals the flow's. force_ready is no longer among
its worst holds (top-18: -110.1 ps SS); hold out of the tiles misses (-43.2
ps; top-18: -65.0 ps). After the ECO round's tile balance the flow reads the
tiles' registers within -7.9 to +14.5 ps of the top's mean, yet flat timing
still puts them 36.9 ps before the top's (top-18: 65.4 ps). The flow sees
each tile's clock pin as the view's lumped load (11.33 fF in tile-10c's SS
view) and flat timing sees the tile's own clock net; whether that accounts
for the difference was not measured. In shift mode (flat) setup is +201.4
ps at SS and +517.1 ps at FF, hold -43.2 ps at SS and -41.9 ps at FF, the same
tile 15 path into the north stage.

Sign-off's own run on top-19 (``signoff run --only slack,clocks,electrical
-j 2``, worktree at 3f9721d)::

    slack       func SS setup -92.4 ps (the weight store's write enables;
                210 of 21,210 endpoints), output setup -12.8 ps (force_valid),
                hold met at SS, -13.6 ps TT, -28.1 ps FF (a weight register
                into the register port's accumulated write data, SI; 44
                endpoints at FF); shift the same holds
    clocks      port skew 78.9 ps at SS against 44.4 ps (head_data[19] at
                829.4 ps, mean 750.6 ps), 69.1 ps TT, 63.1 ps FF; 71 of 576
                port registers over; clock-pin slew 80.1 ps at TT against 60
                ps (scan_link[4])
    electrical  299 pins over the 320 ps slew limit at SS (worst 520.2 ps),
                35 at TT, 16 at FF

Vt report of top-19 (``make vt-report``): the top's own cells 15.2% SLVT,
58.4% RVT; TT leakage 3,101.0 uW with its 16 tiles.

ECO trial: the estimator's own incremental route
================================================

To give the repair's new nets wire estimates (EST-0027), a copy of the ECO
round (worktree at 8450b1c with its own change, not committed) ended the
round's own incremental global route after the balance and ran the repairs
with the estimator's detailed-routing source, under which each repair command
routes the nets it changes globally. repair_design stopped at once with
RSZ-0074 ("Failed to build tree from global routes for pin _50139_/Y and net
_23369_ ... found route to 1 pins, expected 10"). Estimating the balance's new
nets alone (``est::estimate_parasitic_net`` under a placement source) ended
OpenROAD with signal 11 in ``computeAverageCutResistance`` on tile-10c's
routed database. Neither is in the flow.

top-20, top-20b, top-20c: tree stage with the tile balance, late groups at 250 um
==================================================================================

Tree stage and global route from top-16's placement (as top-18), with the
tile balance on the tiles' mean register arrival and the late-group reach at
250 um, so that the force queue's head registers would be hung on a tile
clock pin through a chain of delay buffers.

- top-20 (commit 3f9721d with the reach at 250 um): the chains from tile 1's
  pin, cut back from their end, left the head registers +58.2 ps late at SS
  (the last stage drove the rest of the way). Stopped after the tree stage.
- top-20b (commit f8cca8d: a cut chain's stages are spread again): the head
  registers +42.4 to +48.6 ps late, as before the chains (+45.8 to +47.5).
- top-20c (top-20b with BUFx4 stages): +23.3 to +27.6 ps at SS, but at FF
  they lie 115 ps after the port reference register.

::

                          top-20b             top-20c             top-18
    tree stage SS hold    -52.1 ps            -13.3 ps            -0.8 ps
    tree stage FF hold    -42.4 ps            -43.1 ps            -18.0 ps
    global route SS setup -84.7 (TNS -4,215)  -78.4 (TNS -2,989)  -76.6 (TNS -7,202)
    global route SS hold  -78.5 ps            -47.8 ps            -25.1 ps
    global route FF hold  -63.7 ps            -72.2 ps            -39.6 ps
    congested places      1,094               1,094               671

The worst hold at every corner is force_ready into the head registers. The
head registers lie in the channel between tiles 1 and 2, whose clock pins
stand at their far corners, so each chain crossed tile 1, where no horizontal
layer is free: 423 more congested places than top-18, about 400 of them in a
band at y = 50 to 75 um, x = 125 to 250 um. The reach went back to 150 um
(commit 374a25d), keeping the respaced cut and the report of each group's
arrival after the balance.

Hold mended at the register
===========================

force_ready's setup paths into the force queue's pointers miss at SS (-36.8
ps on top-18's final database), so force_ready itself cannot be delayed;
the head registers' own setup slack was +73.9 ps there. The ECO round now
ends its hold repair with ``mend_hold_endpoints`` (``flow/tcl/hold_repair.tcl``,
commit 374a25d): each register data pin still below the hold margin gets
delay cells of its own beside the register, HB1xp67 first, then BUFx2 (RVT,
then SLVT) where a cell's setup cost would take the pin's setup slack below
the route margin, at most six each. Tried on top-18's final database and
extraction (test controls at 0): 117 data pins below 5 ps, 112 given 136
cells (94 HB1xp67, 4 BUFx2 RVT, 38 BUFx2 SLVT) in 45 s, 21 left below 5 ps;
the worst hold at FF went from -32.7 to -12.9 ps (``head_data[12]``), all in
the flow's view, whose new nets carry no wire.

top-21: a second ECO round with the hold mend
=============================================

Worktree at commit 374a25d (the tree of fb396fd), on top-19's ECO route and
its extraction (``5_4_eco.odb``), as the flow's second ECO round (the level's
``eco_rounds`` file still names one round, so this round ran as a trial):

- Tile clock balance: 1 tile clock pin delayed; the top's mean 796.7 ps at
  SS, 796.6 ps over every register by the tile summary.
- Port register balance: 22 early port registers delayed in three rounds;
  578 port registers from -18.6 to +83.7 ps of the mean, 223 outside 20 ps.
- repair_design: 65 buffers, 17 resized, for 371 slew violations.
- Setup, test controls at 0: from -73.8 ps (295 endpoints; the weight store's
  write enables) to -17.7 ps (3 endpoints, the force queue's write pointer).
- Hold, test controls at 0: from -45.0 ps (151 endpoints) to -9.1 ps with one
  buffer (RSZ-0064); at 1: 52 endpoints, the same worst.
- Hold mend: 52 data pins below 5 ps, 51 given 52 cells (6 HB1xp67, 3 BUFx2
  RVT, 43 BUFx2 SLVT), 20 left below 5 ps, all force queue head registers
  whose setup slack allowed no further cell (worst -11.2 ps in its view).
- 381 new or changed cells, 408 nets stripped.

Its route (rounds 0 to 6, 8 threads) went 6,945 and 1,541 violations in
rounds 0 and 1 (top-19's route: 32,729 and 4,426) and was still running when
this record was written; top-21 has no final database here.
