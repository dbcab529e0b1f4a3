=====================================================================
Top: ECO rounds on top-14e's route, port clock balance, flat timing
=====================================================================

Runs on top-14e's routed database (``runs/top-14-pair-join.rst``: global
route 785 overflow, detailed route four rounds, 1,389 violations), in a
copy of its build with the tile views of tile-10c, at 8 threads. The ECO
stages ran from the flow of commits 9ead7f3 and ab63d6d, stage by stage
with the Makefile's commands (the stages before the ECO are those of
top-14e: their scripts differ from that commit only in comments).

Flat timing of top-14e-pre
==========================

``make flat-timing`` (``tools/flat_timing.tcl``, one sta session for each
mode and corner, 2 to 3 threads) on top-14e-pre, the route before its ECO
round taken to GDS (previous record), with the tile's final netlist and
parasitics for every copy::

    func  SS  setup -177.5 ps (TNS -20,743 ps)  hold -91.5 ps (TNS -19,121 ps)
    func  FF  setup  +89.5 ps                    hold -71.2 ps (TNS -21,602 ps)
    shift SS  setup +175.0 ps                    hold -91.5 ps (TNS -19,062 ps)
    shift FF  setup +499.4 ps                    hold -66.6 ps (TNS -20,777 ps)

Paths into the tiles meet hold (+76.9 ps SS, +26.9 ps FF); the worst hold at
SS runs out of a tile: tile 3's ``scan_out[3]`` (its accumulator row 0) into
the south stage's ``bc_weight[70]`` scan input, -91.5 ps, where the top with
the tile's view read -48.3 ps at worst. At FF the worst is ``scan_in[0]``
into the scan head registers (-71.2 ps), behind their late clock. Each
session took about 15 GB (shift) and 7 GB (func).

Why the top's view of a tile reads hold too easy
------------------------------------------------

The tile alone (its final database and SS parasitics, its own SDC) times
``clk`` to ``scan_out[3]`` at 384.4 ps early and 446.5 ps late (10 fF). Its
view (``flow/tcl/views.tcl``, ``write_timing_model``) holds one table, 425
ps at that load, near the late path, and the top derates that by 0.95 for
hold. Writing the view with the SDC's derates set to 1 gave the same file
byte for byte, so the derates are not the cause. The view also gives the
clock pin as a lumped 11.3 fF: the top's 2x delay buffer ahead of tile 3's
pin (from the tree stage's tile balance) then takes 43.9 ps in the top's
view and 20.0 ps in flat timing. For that path the top's view has the
tile's output at 696.5 ps, flat timing at 634.1 ps.

The flow's ECO repair therefore takes an early cell derate of 0.80 on the
tiles (``macro_hold_derate`` in the top's settings; sign-off keeps the SDC's
0.95): with it the top's view has that output at 634 ps. Sign-off's slack
check reads the top with the tile's view, so it can pass hold where flat
timing does not; flat timing is the project's own check of the hierarchy.

The port registers after routing
================================

Sign-off's clock arrivals of top-14e-pre (its ``sink`` figures at SS)
against the tree stage's estimate on the same registers: routing moved
them by -70 to +60 ps against the mean, by region (the hub's right part
about 50 ps earlier, the hub's middle 20 to 30 ps later). Of the 226 port
registers over sign-off's 44.4 ps, 210 were early (the descriptor queue's
108, the neighbor input's 101) and 16 late (the eight scan head registers
+164.6 ps, and eight of the northwest stage's +75 to +79 ps).

The previous record's reading that the flow's clock balance aims 39 ps
above sign-off's mean was wrong: the flow measures late arrivals at SS, and
sign-off the midpoint of early and late, which the SDC's derates of 0.95 and
1.05 put at the late arrival over 1.05 (701.8 / 1.05 = 668.4 ps against
sign-off's 663.3 ps). Offsets in the flow read 5% above sign-off's; the
misses came from routing.

So the ECO round now balances the port registers again on the routed
extraction (``flow/tcl/port_balance.tcl``, ``eco_port_clock_balance``), and a
group more than twice the tolerance late is fed from the nearest tile clock
pin through a chain of delay buffers (``port_clock_late_reach``); the tiles'
clock pins run about 200 ps ahead of the top's registers, and their east
corners lie 120 to 140 um from the scan head registers. On top-14e's tree
database, as a trial in a session of its own, that chain took the scan head
registers from +140.2 ps to within the window; the tree stage now runs it
too.

ECO round on top-14e's route (top-14f)
======================================

``flow/eco_route.sh`` (``eco.tcl``, then ``detail_route.tcl`` with
``flow/shehnai_desc/eco_route_iterations``, rounds 0 to 6) on top-14e's
``5_2_detail_route`` and its extraction.

Attempt 1 (commit 9ead7f3, no tile derate), 7 minutes to the unrouted
database: the port balance hung the scan head registers (+174.5 ps) on tile
10's clock pin through 14 delay buffers and eight of the northwest stage's
registers (+79 to +83 ps) on tile 6's through 10, and delayed 363, 242 and
166 early port registers in its first three rounds; 578 port registers then
lay within -19.6 to +24.4 ps of the mean (late arrivals, the new nets
without parasitics). ``repair_design`` inserted 949 buffers (1,111 slew
misses found); setup repair ended at -3.4 ps (one endpoint); hold repair
inserted 2,852 buffers and ended at +5.0 ps. 4,431 new or changed cells,
the wires of 3,669 nets removed (19,139 with the neighbours' nets in
top-14e's ECO). Its detailed route: round 0 in 32 minutes, 48,985
violations (67,007 in top-14e's ECO round); round 1, 8,638; in round 2,
after 1 h 25 min, the router stopped on two pins without an access point
(DRT-1231: the scan-enable pins of two descriptor-queue registers beside
new buffers), so ``eco_route.sh`` stripped their nets and started again.

Attempt 2 (commit ab63d6d, with the tile derate of 0.80 that the first
section derives): the same balance; hold repair found 1,140 endpoints and
inserted 5,950 buffers (2,852 without the derate), ending at +5.0 ps;
7,529 new or changed cells, 4,571 nets stripped. Its detailed route, at 8
threads, 21.9 GB at its peak::

    round 0   65,358 violations   36 min
    round 1   11,635              37 min
    round 2    9,486              13 min
    round 3    6,152              19 min
    round 4    5,068              19 min
    round 5    4,214
    round 6    3,825              (2,674 shorts)

The route ends after round 6 with 3,825 violations (top-14e's first route:
1,389 after round 3): 2,674 shorts, 533 end-of-line keep-outs, 268 metal
spacing, 247 cut spacing. Most lie at the south crossing (x = 356 to 421
um, y = 65 to 130 um: 1,582) and the northwest crossing (x = 97 to 162 um,
y = 259 to 356 um: 1,009), where the hold buffers on the tiles' outputs and
the stages' inputs went. ``accept_violations.sh`` takes the database on, as
the top's settings allow.

Final stage and GDS (``6_1_final``, ``6_2_gds``, 366 MB), the flow's own
report on the extraction of each corner::

    SS  setup -169.2 ps (TNS -5,898.6 ps)   hold -20.1 ps (TNS -73.0 ps)
    FF  setup  +96.2 ps                      hold -25.3 ps (TNS -405.5 ps)
    53,255 cells of its own (46,184 in top-14e)

The worst setup paths are the weight store's write enables
(``access_lane[7]`` into ``weight[151][9]``, -169.2 ps), which the repair's
view had met: their nets were stripped and routed again. ``runs/top-14f-route.png``
is the database's picture (``6_3_picture``).

Vt and leakage (``make vt-report``): 14.8% SLVT and 60.3% RVT of the top's
own cells, TT leakage 146.0 uW of its own and 3,106.0 uW with the tiles;
rows beside the macros filled 0.124.

A trial of the tree stage with the late-group step (top-15, the committed
flow from synthesis to global route on tile-10c's views, 5 threads): the
scan head registers were hung on tile 10's clock pin through 10 delay
buffers, and the 578 port registers lay within -18.0 to +36.3 ps of the mean
at SS (late arrivals), -13.5 to +32.3 ps at FF; setup after the tree -6.7 ps;
global route 782 overflow, SS setup -88.4 ps (top-14e: -140.8 ps), hold
-51.0 ps SS, -71.7 ps FF. The tree stage's hold repair still stops on the
scan link registers' scan enables (-153.4 ps; the links sit halfway to
their tiles on a late branch) and inserts only 58 buffers. Not routed.

Own checks on top-14f: the scan shift passes on all 9 chains of its routed
netlist (``tools/check_scan.py``, 951 s). Flat timing (func, SS and FF)
stops at its parasitics check: the ``clk`` net is only partly annotated,
since the ECO round's route left the ``clk`` port's M3 pin unconnected (the
extraction of ``clk`` has the two root buffers' inputs and no port node;
top-14e-pre's has the port). So flat timing of top-14f gives no slack.

Sign-off run on top-14f
-----------------------

``signoff run signoff/shehnai_desc.toml -j 4`` with every check but drc and
mutants (mutants pass on this commit's RTL in its CI dry run), and drc in a
run of its own beside it (``-j 1``). Results as far as the run had come when
this section was written (75 minutes in)::

    PASS  lock, size, design, structure, equiv (6 of 6), bench, coverage,
          gatesim, rtl, grid, crossings, macros, placement, power, corners
    N/A   frozen, rebuilt, antenna
    OPEN  lvs          113 shorts (one joins VDD and VSS to two signal
                       nets), and one open: the clk port's pin does not
                       reach clkbuf_0_clk/A
    FAIL  parasitics   clk partly annotated at SS, TT and FF (the same open)
    OPEN  electrical   433 pins over the 320 ps slew limit at SS (2,370 in
                       top-14e-pre; worst 868 ps), 92 at TT, 56 at FF; two
                       weight store outputs over 46.1 fF (49.4 fF)
    OPEN  slack        func SS setup -169.2 ps (the weight store's write
                       enables; 171 of 21,210 endpoints, -5.98 ns in all);
                       hold -20.1 ps SS, -18.3 ps TT, -25.3 ps FF (39
                       endpoints at FF, -0.39 ns in all; top-14e-pre: -53.0
                       ps, 719 endpoints); shift the same holds

Later in the same run::

    PASS  ir, exceptions, constrained, sdc
    OPEN  clocks       port skew 45.5 ps at SS against 44.4 ps:
                       scan_head[7] at 689.7 ps, mean 644.2 ps; 11 of 576
                       port registers over at SS (226 in top-14e-pre), the
                       other 15 items pass

So the ECO round's port balance took the port skew from 164.6 ps to
45.5 ps; the scan head registers, fed from tile 10's clock pin through 14
delay buffers, land 1.1 ps outside the window at SS. Their chain was sized
in the repair's view, where its new nets had no parasitics.

The run's end::

    PASS  goals
    N/A   faults (no [[fault]] listed)
    OPEN  routing      3 of 38 items pass: 4,146 markers over 33 rules
                       (2,941 shorts, 547 end-of-line keep-outs, 328 metal
                       spacing, 246 cut spacing, 58 end-of-line spacing, 26
                       cut shorts), and the clk port open
    FAIL  levels       the tile's sign-off run (tile-10c, second whole run)
                       says PASS, but rtl/channel_stage.v and
                       rtl/shehnai_desc.v changed since (the east stage's
                       pair join, commit 38e4dc4)
    OPEN  record       no row of the top in runs/signoff.csv
    SIGNOFF FAIL  20 passed; failed: parasitics, levels; open: routing,
                  lvs, slack, clocks, electrical, record; not run here:
                  mutants (passes in the CI dry run of c643893), drc (its
                  own run)

The tile's sign-off was started again on tile-10c's database with the
present RTL (``-j 8``), so that levels can read a run on the same files; it
had not ended at the time of writing.

The drc run beside it (``--only drc -j 1``) cut the GDS into 812 windows
and had finished 57 of them after 80 minutes, one at a time; at that rate
the deck needs about 20 hours at one job, or about 2.5 hours at eight. It
was stopped, so drc is not judged on top-14f.

The tile's sign-off on tile-10c's database with the present RTL
(``signoff run signoff/desc_tile.toml -j 8``, 47 minutes) ended SIGNOFF
PASS: 27 checks pass, and record finds its figures equal to
runs/signoff.csv. The top's levels check, run again alone on top-14f
(``--only levels``), then passes.
