# Shehnai-DESC

Shehnai-DESC is the descriptor engine of a machine-learned-potential MD accelerator. It computes
the smooth-edition descriptor of sixteen atoms at a time and, once the fitting-network engine has
returned the gradient, their pair forces. It is an L-shaped ASAP7 hard macro at 1.125 GHz (888 ps):
sixteen copies of one hardened tile (`desc_tile`, one atom each: pair unit, eight 16x16 MAC lanes
running the 1-8-16 tanh embedding net, piecewise-linear tanh, 64-entry saturating accumulator file)
under a top (`shehnai_desc`) that holds the weights, runs the lockstep schedule, distributes
neighbor entries and gradients, and merges the results.

![Top placement (run top-9): sixteen tiles in the L, the notch at the upper right](runs/top-9-placement.png)

**Status: the tile is signed off (SIGNOFF PASS on tile-10c); the top is not.** Both levels are placed at full size and have clock trees. The tile is
routed with GDS and views and meets its extracted timing after two ECO rounds on the routed database (tile-10c). The top
with the present RTL (top-14e, commits 38e4dc4 and 910be56) leaves 785 of global-route overflow after 10 rounds and 1,389
router violations after four rounds of detailed routing. Its ECO round (top-14f, commits 9ead7f3 to c643893) balanced the
port registers' clocks on the routed extraction and repaired setup and hold in its own view, and its detailed route ended
after seven rounds with 3,825 violations (2,674 shorts) and the clk port's pin unreached. top-14g is top-14f with the clk
port's net routed again (3,835 violations): the flow's final report reads SS setup -169.2 ps (weight store write enables),
hold -26.0 ps SS and -25.3 ps FF; flat timing of the hierarchy reads SS setup -169.2 ps, hold -26.5 ps SS and -37.6 ps FF,
with hold on the tiles' outputs met (runs/top-16-hold-by-mode.rst). The flow now puts the top's pins on their tracks,
checks every port's connection after each route, repairs hold in both test-control states with the tiles' derate and the
kit's delay cells, and gives the weight store a clock tree of its own. On top-16's
placement that took the clock skew at global route from 189.2 to 79.5 ps and SS setup there from -91.0 to -76.6 ps (top-18);
its first detailed route, now run to round 8, left 577 violations (top-16: 1,602), and its ECO repair changed 2,594 cells
(top-16: 7,496); its ECO route left 1,069 violations (top-14f: 3,825). Its final report reads hold -11.8 ps SS and
-32.7 ps FF (top-14g: -26.0 and -25.3 ps) but SS setup -161.8 ps: the delay cells that its ECO repair put on long channel
wires, which the repair saw without wire load, take 130 to 270 ps each at SS; its flat timing reads SS setup -150.7 ps,
hold -110.1 ps SS and -79.6 ps FF (force_ready into the force queue's late head registers) and hold out of the tiles
-65.0 ps (runs/top-18-weight-store-tree.rst). The ECO round now balances the tiles' clock pins again against the
top's registers, with each tile's mean register arrival, and frees no delay cells for its hold repair: on top-18's
first route (top-19) the final report reads SS setup -92.4 ps (the weight store's write enables), hold +11.4 ps SS and
-28.1 ps FF, with 1,263 router violations left (runs/top-19-tile-clock-balance.rst). A second ECO round on that
route (top-21) reads in sign-off SS setup -106.2 ps (21 endpoints; top-19: 210), hold -9.3 ps FF, with 1,098 router
violations; its worst setup path runs through a BUFx2 of its own repair, so the ECO round's setup and slew repair now
takes no BUFx2 or BUFx3, and the top runs two ECO rounds (runs/top-21-second-eco-round.rst). Flat timing of a routed
top read the nets across the tiles' pins partly annotated until commit 9d22145 (DR26), so its earlier figures do not
stand. **RTL freeze is declared at commit c141046.**

## Targets and results

| target | specification | measured | run / commit |
|---|---|---|---|
| clock | 888 ps at SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty; placed trial target WNS >= -44 ps | tile placed WNS -9.1 ps, TNS -33.5 ps | tile-8, 27b2008 |
| | | top placed func WNS +16.4 ps, TNS 0 | top-10 |
| routed clock | sign-off slack not negative at every corner | tile after two ECO rounds: sign-off setup +6.9 ps, hold +4.2 ps (whole sign-off run); top after one ECO round: sign-off setup -169.2 ps (SS, weight store write enables), hold -20.1 ps SS, -25.3 ps FF (top-14f; -177.5 ps and -53.0 ps before the round, top-14e-pre); flat timing of top-14e-pre: hold -91.5 ps SS; flat timing of top-14g (top-14f with its clk port routed): setup -169.2 ps SS, hold -26.5 ps SS, -37.6 ps FF; top-18 final report: setup -161.8 ps SS, hold -11.8 ps SS, -32.7 ps FF, in sign-off setup -161.9 ps SS, hold -48.2 ps FF; top-19 final report: setup -92.4 ps SS, hold +11.4 ps SS, -28.1 ps FF | tile-10c, top-14e-pre, top-14f, top-14g, top-18, top-19 |
| tile cells | about 26,000 (sign-off size bar 78,000) | 65,123 synthesized (61,520 without buffers and ties) | tile-7 |
| top cells of its own | about 14,000 (size bar 42,000) | 36,039 synthesized | top-9 |
| lanes | 6 to 10 | 8 | testbench `FIGURE lanes` |
| cycles per atom x lanes | at most 2,688 | 335.25 x 8 = 2,682 | testbench workload run |
| throughput schedule | c1 + c2 per slot | 25 + 53 | `tools/gen_schedule.py` |
| all cells placed | about 430,000 | about 1.08 million (16 x 64,439 + 47,246) | tile-8, top-4 |
| tile outline | 60% utilization, channels at most 12 um | 119.61 um square at 60.0%, 129.6 um pitch, 9.99 um channels, die 777.6 x 518.4 um | tile-7, top-4 |
| Vt mix after the ECO | SLVT at most 28%, RVT at least 35% | routed tile baseline 23.1% SLVT, 54.3% RVT by cells, TT leakage 185.0 uW (`make vt-report` on tile-10c); routed top 14.8% SLVT, 60.3% RVT, 3,106 uW with its tiles | tile-10c, top-14f |
| static IR drop | 0.5% tile, 2.5% top | tile 0.49% (fed over its M6 pins); top 1.28% VDD (8.98 mV), 2.01% VSS, static with ideal supplies over its M9 pins (top-12b) | tile-10c, top-12b |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS on tile-10c (whole run on the present RTL, 27 checks pass, figures equal to runs/signoff.csv); top-14f (after one ECO round): lock, size, design, structure, equiv, bench, coverage, gatesim, rtl, grid, crossings, macros, placement, power, ir, corners, exceptions, constrained, sdc and goals pass; slack (setup -169.2 ps, hold -25.3 ps FF), electrical (433 slew pins at SS), clocks (port skew 45.5 ps against 44.4 ps, 11 registers) and lvs (113 shorts, the clk port open) open; routing open (4,146 markers, 2,941 shorts); parasitics fails on the clk port open, and passes on top-14g (`--only parasitics`); levels passes once the tile's sign-off ran again on the present RTL (SIGNOFF PASS, 27 checks); drc open on top-14g: 655 markers over 18 rules in the deck's 812 windows, at the router's violations; the GDS matches the database (runs/top-18-weight-store-tree.rst); top-19 (slack, clocks and electrical run alone): setup -92.4 ps SS, hold -28.1 ps FF, port skew 78.9 ps (the force queue's head registers), 299 slew pins at SS (runs/top-19-tile-clock-balance.rst); top-21 (the same three): setup -106.2 ps SS, hold -9.3 ps FF, port skew 78.4 ps, 263 slew pins at SS (runs/top-21-second-eco-round.rst) | `signoff/pending`, runs/top-14f-eco.rst, runs/top-16-hold-by-mode.rst, runs/top-18-weight-store-tree.rst |

Figures name the run record under `runs/` that made them. `runs/README.rst` has the table of runs.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `sched_*` are generated by `tools/gen_schedule.py` |
| `model/` | bit-exact Python reference model, case generator and its self-checks |
| `tests/cases/` | generated cases (inputs and expected outputs) and the floorplan checker's bad input |
| `tb/` | self-checking top-level testbench (ten runs) |
| `flow/` | ORFS synthesis settings, the project's Tcl stages, constraints by level and mode |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |

## Tools and the test command

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile through placement
(the placement stage stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on the placed tile and on the top's
netlist, the top through placement, the floorplan check (and the same check on a deliberately
wrong settings file, which must fail) and the model's self-checks. It prints `N passed, N failed`.
A clean clone of commit 98e296e passed 10 of 10 steps in 55 minutes on this machine (4 flow threads, empty HOME, beside the tile's ECO route and a flat timing session); later commits change records, the README, the review table, the pending list and the top's port balance, which no CI step runs. The time goes mostly to the two
placements, with the mutants running beside them.

Other targets: `synth-tile`, `place-tile`, `cts-tile`, `route-tile` (global and detailed route, extraction, then an ECO on the routed database that reroutes only the nets on changed cells: `flow/eco_route.sh`), `final-tile` (GDS, netlist,
SPEF per corner), `views-tile` (LEF and Liberty at SS, TT and FF, one session a corner), the same
for the top, `handoff`, `check-floorplan`, and the project's own checks `check-scan` (gate-level
shift through every chain), `check-xprop` (four-state reset check), `flat-timing` (both levels'
netlists and parasitics in one sta session per mode and corner), `vt-report` (utilization,
Vt shares and TT leakage) and `check-views` (the tile's Liberty views against its own timing), each with a
`-bad` target that must fail. Stages rerun only when the
content of their inputs changes. `make signoff` chains both levels to GDS, the sign-off command at each level and the own checks; it has not been run whole yet (a run on 27 December built the tile to GDS, views and hand-off files, whose sign-off passes, SIGNOFF PASS with 27 checks, and had taken the top to global route when recorded). CI places the top on views
of the placed tile (`views-tile-placed`), since routing the tile takes over an hour.

## Open items

- The top's route keeps violations: top-14e's global route leaves 785 overflow after 10 rounds and its
  detailed route 1,389 violations after four rounds (727 shorts), most at the hub's upper left corner
  around the northwest stage's feed buffers, the east and southwest crossings and the weight store
  (runs/top-14-pair-join.rst). The ECO round of top-14f added 7,529 new or changed cells (5,950 hold
  buffers) and its route ended with 3,825 violations (2,674 shorts), most at the south crossing (x = 356
  to 421 um, y = 65 to 130 um) and the northwest crossing (runs/top-14f-eco.rst). top-16, whose tree stage
  put 3,010 hold buffers in (58 in top-15), leaves 657 congested places at global route and 1,602 violations
  (826 shorts) after four detailed-route rounds, most in the hub's upper left and at the east crossing; its
  ECO round's repair inserted 6,171 hold buffers (5,950 in top-14f), so the routed clock skew, not the tree
  stage's repair, sets that count (runs/top-16-hold-by-mode.rst); its route was stopped in round 0 for top-17
  and top-18, so top-16 has no final database. The ECO round's repair has no estimate for the nets it makes
  (EST-0027): in top-14f it put BUFx2 stages on the weight store's write enables that drove 25 to 40 fF once
  routed, the -169.2 ps path. Placement estimates under the extraction were tried and taken back: top-18's
  ECO round then stopped in repair_timing with GRT-0703 (runs/top-18-weight-store-tree.rst). Repair at the top's global
  route, tried with bounded incremental rounds, had not finished ten setup moves in 28 minutes and is not
  used while the route overflows. The flow takes a route
  with violations on through one ECO round to GDS (`route_violations_allowed`,
  `flow/shehnai_desc/route_iterations`, `flow/shehnai_desc/eco_route_iterations`,
  `flow/shehnai_desc/eco_rounds`). The feeds cross columns 1 and 4 in the horizontal channels with 340 to
  453 nets, over the plan of about 200 (DR11). A trial with the northwest stage in the channel below row 2
  overflowed by 12,646 (top-14c).
- The ECO round strips only the changed cells' nets (3,669 to 4,571 on top-14e, 19,139 with their
  neighbours); its first attempt stopped after 1 h 25 min of routing on two pins without an access point
  (DRT-1231) and started again. A check of the pins' access points before the route was tried and did not
  end in 15 minutes on the tile at 2 threads; not adopted.
- Port clock skew: on top-14e-pre sign-off read 164.6 ps at SS against 44.4 ps (226 of 576 port registers
  over, 210 of them early). Routing moved the registers' arrivals by up to 70 ps against the tree
  stage's estimate. The flow now balances the port registers again in the ECO round on the routed
  extraction, and feeds a group that is far late from the nearest tile clock pin through delay buffers
  (`flow/tcl/port_balance.tcl`); on top-14f the repair's view had all 578 within -19.6 to +24.4 ps of the
  mean (late arrivals). The earlier reading that the flow's balance aims 39 ps above sign-off's mean was
  wrong: the flow measures late arrivals, sign-off the midpoint of early and late.
- The tile's timing view has one clock-to-output table, from its late path, and a lumped 11.3 fF clock pin,
  so the top reads hold on the tiles' outputs better than flat timing (top-14e-pre at SS: -48.3 ps against
  -91.5 ps). Every hold repair of the top takes an early derate of 0.80 on the tiles (`macro_hold_derate`,
  `flow/tcl/hold_repair.tcl`), and repairs with the test controls held at 0 and then at 1, as the sign-off modes
  hold them (the tree stage's repair had stopped on a scan-enable path that neither mode times); sign-off's slack
  check reads the top with the view and the SDC's 0.95, so flat timing stays the check of those paths. In flat
  timing of top-14g, hold out of the tiles is met (+13.2 ps SS, +4.6 ps FF).
- The scan links through the tiles stand in the top's RTL; on the routed top-14f sign-off's equiv (6 of 6)
  and rtl pass with the macros, and the scan shift passes through all 9 chains of its routed netlist
  (951 s; top-14e-pre's 874 s).
- The ECO round's route of top-14f left the `clk` port's pin unconnected to the clock root's buffers (sign-off's
  lvs, routing and parasitics found it). The pin, like 270 other ports, lay on no routing track (DRT-0421). The
  top's floorplan now centres every pin on a track of its layer and checks it, and every detailed route runs
  `flow/tcl/port_check.tcl`, which routes an unreached port's net once more and fails the stage if it stays open
  (it flags clk on top-14f's final database and nothing on its first route). top-14g is top-14f with that net
  routed again by `flow/tcl/reroute_ports.tcl` (no make target runs it); its other 3,835 router violations remain.
- The weight store's registers were clocked late: at top-16's global route 561 ps at FF against 372 ps for the
  result merge's registers (189 ps of skew), 110 ps later than the tree stage's estimate, since their clock nets
  come out about twice their estimated length there, and neighbouring weight registers hung on branches that part
  at the tree's root. Routing the clock on M5 to M7 only (trial) gave 210 ps of skew. With the store's registers
  on a tree of their own below one buffer (`clock_subtree_units`), top-18 reads 79.3 ps of skew after the tree and
  79.5 ps at global route; the tree builder's latency balance then raised the top registers' mean clock arrival
  at SS from 702.6 to 797.8 ps (44 delay buffers). The kit's delay cells (HB1xp67 to HB4xp67, RVT) are free for
  hold repair (`hold_delay_cells`): the tree stage put 1,287 to 1,487 of them in where top-16 had 2,237 BUFx2
  (runs/top-18-weight-store-tree.rst).
- The tiles' clock pins were balanced only at the tree stage, with the Liberty's latest insertion: on top-18's
  final database flat timing put the tiles' registers 65.4 ps before the top's (midway at SS), and since flat
  timing's port reference is the register nearest the mean over every register, a tile register there, it read
  force_ready's hold 47 to 98 ps worse than the flow. Sign-off times the top on the tiles' views, so its mean is
  the top's own registers, as the flow's is. Each tile's views stage now writes its register count and mean clock
  arrival, and the tree stage and every ECO round delay early tiles' pins against the top's registers with it
  (top-19: tiles -7.9 to +14.5 ps from the mean after its ECO round; DR25, runs/top-19-tile-clock-balance.rst).
  The 65.4 ps (and top-19's 36.9 ps) were flat timing's own fault (DR26): read once, top-19's tiles' registers lie
  8.1 ps after the top's midway, and their clock pins arrive within 2 ps of the flow's view
  (runs/top-21-second-eco-round.rst).
- The ECO round's repair sees no wire on the nets that it makes (EST-0027). Two ways to give it estimates failed
  and are not in the flow: the estimator's detailed-routing source under its own incremental route stopped
  repair_design with RSZ-0074, and estimating the new nets alone ended OpenROAD with signal 11. The ECO hold repair
  therefore frees no delay cells (top-18's HB4xp67 on channel wires took up to 270 ps at SS), and it stopped after
  11 buffers in top-19 (-31.6 ps, RSZ-0064); data pins that it leaves now get delay cells of their own beside the
  register where their setup slack allows (tried on top-18's final database: the worst hold at FF from -32.7 to
  -12.9 ps in the flow's view). top-21 runs that as a second ECO round on top-19's route.
- The force queue's head registers, in the channel between tiles 1 and 2, are clocked 40 to 78 ps after the mean
  (top-18, late arrivals at SS; sign-off allows 44.4 ps midway between early and late). Hanging them on tile 1's clock pin (reach 250 um, top-20b and top-20c) sent the
  chains across tile 1, where no horizontal layer is free (1,094 congested places at global route against 671),
  and made force_ready's hold at FF worse (-72.2 ps); the reach stays 150 um. A group out of every tile's reach is now
  fed from a net higher up its own branch that comes at least 60 ps before the mean: at the tree stage on top-18's
  placement the head registers then land +0.2 to +4.8 ps from the mean (runs/top-21-second-eco-round.rst); no
  routed run has it yet, so their port skew stays open. Moving them to the mean costs force_ready's setup into them
  (top-21: -15.2 ps already, in the flow's view).
- Two nets cross a tile where no horizontal layer is free (a scan link across tile 7 and a net across tile 2,
  between wire buffers of the placement's repair in the channels either side); they hold 416 of top-16's 657
  congested places at global route, and the detailed router takes them round the tiles.
- Changes to `flow/tcl/global_route.tcl`, `flow/tcl/detail_route.tcl`, `flow/tcl/eco.tcl` (grid search,
  bounded incremental route) and `flow/tcl/detail_place.tcl` (a wider legalizer window) that the top
  called for also change inputs of the tile's stages, so the next whole make reruns the tile from its
  detailed placement; the tile's stages ran at 6 to 8 threads, so that rerun need not repeat tile-10c
  exactly.
- RTL freeze is declared at commit c141046: its RTL is that of the routed top-14e (the last logic change,
  the east stage's pair join in commit 38e4dc4, was called for by top-14a's global route; c141046 changes
  only a comment). The misses left in top-14f's sign-off run are in placement, routing, repair and the
  clock balance, not in the RTL. A later RTL change needs a reason from a report, a review or a failing test.
- Flat timing read the top's extraction a second time after its constraints, alone, which left every net across a
  tile copy's pins partly annotated (3,743 drivers on top-19 at SS, the tiles' clock pins among them) and put the
  tiles' registers 45 ps earlier midway between early and late; the annotation was checked only after the first read
  (DR26). Since commit 9d22145 it reads every extraction again and checks after each read. The flat timing figures
  of routed tops below and in the records before runs/top-21-second-eco-round.rst (top-12b, top-14e-pre, top-14g,
  top-18, top-19) were taken with that fault and do not stand. Flat timing of top-21 with the fix: func SS setup
  -120.3 ps (nbr_data[43]), hold +16.1 ps; func FF hold -5.9 ps (force_ready, one endpoint); hold across the tiles'
  pins met at both corners; shift mode not run (runs/top-21-second-eco-round.rst).
- The tile's Liberty views depend on whether the views session timed the tile before write_timing_model (DR27):
  tile-10c's views, which every top run through top-21 took, read res_valid's clock-to-output at SS 22 to 43 ps
  early against the tile's own timing; the views stage's clock summary (since commit 5ee4fc9) times the tile first,
  and the views of the `make signoff` run of 27 December read 5.6 ps late to 15.6 ps early there. `make check-views`
  (`tools/check_views.tcl`, a step of `make signoff`) now compares every output's clock-to-output rise in each
  corner's view with the tile's own timing at the tables' first and last load, within 20 ps; it fails on those
  views at 92.16 fF only (scan_out[1] and scan_out[2], up to 53.6 ps early, at every corner), and `make check-views-bad` sees
  it fail on a view 10% early (runs/top-21-second-eco-round.rst).
- Own checks on routed databases: on tile-10c the scan shift, reset-state check and Vt report pass;
  flat timing of the routed hierarchy fails: top-14e-pre at SS setup -177.5 ps, hold -91.5 ps, at FF
  hold -71.2 ps, shift the same holds (runs/top-14f-eco.rst; top-12b: SS setup -87.5 ps, hold -91.8 ps);
  top-14g (top-14f with its clk port routed): func SS setup -169.2 ps, hold -26.5 ps, func FF hold -37.6 ps,
  shift SS hold -23.7 ps, shift FF hold -25.3 ps, with hold into and out of the tiles met
  (runs/top-16-hold-by-mode.rst); the routed top's Vt
  baseline is 14.7% SLVT, 55.8% RVT, TT leakage 3,089 uW with the tiles, and the scan shift passes
  through all 9 chains of its routed netlist (runs/top-12-stage-feeds.rst). The reset-state check runs
  on the top's RTL and the tile's netlist; the top's gate netlist has no four-state run. `make signoff` has not been run whole.
- The tile is more than twice its planned size (runs/tile-1-first-placement.rst). The locked planned
  count of 52,000 allows it, the requirements' estimate of 26,000 does not.
- Six lanes would come nearer the planned cell count, but the schedule and the accumulator partition
  support eight lanes only, so that trial was not run.
- Paths from the free `scan_en` into scan-enable pins appear in the flow's placement reports. No
  sign-off mode times them at 888 ps.
- Eight mutants survive at the two levels; runs/bench-mutants.rst gives the reason for each.
- Coverage runs in CI at both levels (runs/bench-coverage.rst); one unreachable default arm in the sequencer stays counted.
- Every check that needs a routed database is listed in `signoff/pending` with its reason.
