=====================================================================
top-12: first full pass of the top; stage feeds out of the west channel
=====================================================================

Runs of the top on the views of tile-10c (the routed tile after its two ECO
rounds), from the RTL of commit 37408c1. top-12a ran in ``build/``; top-12b
and top-12c ran in development builds with the same tile views and
synthesized netlist, each from the floorplan stage. Cut counts come from a
small odb script that counts the nets whose pins lie on both sides of a cut
line within 6 um of a channel's centre (placed database, pin positions only).

Bounded global route (top-12a, commit 969bf67)
===============================================

The top's route was given a bound of 10 rip-up rounds (the default 50 had
reached round 32 in five hours on top-11b), and an overflowing route and a
route with router violations now go on to GDS for this pass
(``route_overflow_allowed``, ``route_violations_allowed`` in the top's
settings). Placement and tree as top-11b (SS setup +0.1 ps, hold +17.1 ps
after the tree). Global route, 35 minutes::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M2      2477533    516815   20.86%    4 /  1 /  3244
    M3      2800970    631136   22.53%    1 /  7 / 19404
    M5      2133705    355672   16.67%    1 /  6 /  4681
    Total                               15 / 20 / 30230

Repair on global-route parasitics started at -469.4 ps
(``u_result_merge.merge_data[107]``, paths through detours) and stopped at
-230.4 ps; the incremental route after it had not ended after 30 minutes,
and the run was stopped for top-12b.

Why the west channel overflows
------------------------------

Nets across the west channel (x = 129.8 um) by what they connect, on the
placed top-11b database::

    cut y = 189.4 um (beside row 1): 465 nets
       230  hub buffers -> the southwest stage's broadcast and load flops
       128  far-pair merge bus of the southwest stage
        59  load bus to tiles 6 and 7
    cut y = 100 um (beside row 0): 478 nets
       249  broadcast and load bus to tiles 0 and 1
       142  far-pair and merged result buses
        56  hub buffers -> stage flops below the cut

The hub drives each broadcast and load bit on one net to all five stages,
so the net's tree ran one trunk along the west channel from the southwest
stage to the northwest stage. A channel carries about 525 vertical tracks
per cut after the adjustment, so these cuts were at 88 to 97% before any
local wiring of the stage cells that sit in the same strip.

Stage feeds (top-12b, commit 258019d)
=====================================

Each far stage (southwest, northwest, east) gets its own buffer on each of
the hub's 254 shared broadcast and load nets, held at the hub corner that
faces the stage's horizontal channel, and the stages are held within 20 um
of their crossing instead of 40. Buffers change no logic. Cut counts on the
placed database::

    cut                         top-12a  top-12b
    west, y =  64.8               216      216
    west, y = 100                 478      414
    west, y = 150                 510      349
    west, y = 189.4               465      218
    west, y = 230                 350       94
    west, y = 319 (row 2)         415      415
    east, y = 100                 424      414
    x = 259.4, y = 319            389      389

The floorplan check passes on it. Tree: SS setup -1.1 ps, hold +5.1 ps;
FF hold +4.6 ps. Global route, 10 rounds, 44 minutes::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M2      2477827    482425   19.47%    4 /  1 /  1464
    M3      2800970    608310   21.72%    2 /  8 /  6720
    M5      2133705    342315   16.04%    1 /  6 /  2141
    M7      1410276    140192    9.94%    1 /  5 /   940
    Total                               15 / 22 / 12086

Overflow fell from 30,230 to 12,086. What is left sits at the stage
crossings: binned by 32.4 um, the top bins are x = 97 to 162 um and
x = 616 to 680 um at y = 97 to 162 um (the southwest and east stages, 1,000
to 1,400 each) and x = 356 to 421 um at y = 97 to 130 um (the south stage),
where the stages' 391 cells stand in the vertical channel beside the buses.
Before repair: SS setup -81.9 ps (``nbr_ready``, a port path), hold -40.6 ps
(``u_channel_southwest.group_data[119]``).

The horizontal channels now carry the feeds: 464 nets across column 1 at
y = 124.6 um and 442 at y = 254.2 um (53% and 51% of 873 tracks), against
the plan of about 200 wires (DR11); the east pair's channel across
column 4 carries 393 (45%).

The repair after this route was started and its incremental route ran for
30 minutes without end, as on top-12a. The flow now skips repair on a
route that overflows (commit 42e9146): the stage writes its database as
routed. For top-12b the stage's database is the copy that the same script
had written before the repair (``5_1_global_route_overflow.odb``), which is
what the committed script writes; the stage was not run again from its
start to show that.

Stages along the horizontal channel (top-12c, not adopted)
==========================================================

A trial on top of top-12b held each stage along the horizontal channel
through its crossing (40 x 8.9 um) instead of along the vertical channel.
Tree: SS setup 0.0 ps, hold +6.0 ps. Global route, 10 rounds, 27 minutes::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M2      2477837    487808   19.69%   12 /  1 /  6632
    M3      2800970    627278   22.40%    1 /  8 /  4742
    M4      2339274    442106   18.90%    8 /  1 /  2614
    Total                               28 / 21 / 16730

Worse than top-12b: horizontal overflow took the place of vertical, and the
worst bin (x = 227 to 259 um, y = 227 to 259 um, 5,865) is where the north
stage's strip meets the northwest stage's feed buffers at the notch corner.
The trial was stopped there and its change was not committed.

Detailed route and final stage of top-12b (commit a94fb4f)
==========================================================

Detailed route from the overflowing global route, 11 threads. Its first
round, in an earlier start with 20 rounds at 7 threads, had covered 40% of
the die in 35 minutes with 27,414 violations, so that start was stopped and
the top's rounds now come from ``flow/shehnai_desc/route_iterations``. The
file holds 2, which the router takes as its last round number, so it ran
rounds 0, 1 and 2 (the comment in the file said two rounds when it ran; it now says three, which makes the stage rerun at the next make). 1 h 47 min,
peak 20.8 GB::

    [INFO DRT-0199]   Number of violations = 59835.
    [INFO DRT-0199]   Number of violations = 31191.
    [INFO DRT-0199]   Number of violations = 30963.
    accept_violations: 27617 router violations left in 5_2_detail_route

The report lists at most 10,000 of a kind: shorts and end-of-line keep-outs
reach that cap, then metal spacing 2,233, cut shorts 1,788, cut spacing
1,770, end-of-line spacing 1,611; by layer M3 7,665, M4 7,094, M5 3,622,
M2 3,070, M6 2,219. Binned by 32.4 um, the most lie at the southwest
stage's crossing (x = 97 to 162 um, y = 97 to 162 um, 12,041 together), at
the hub's left edge where the weight store is held (x = 259 to 292 um,
y = 162 to 227 um, 5,022) and at the east stage's crossing (3,113). Some
shorts are wires driven into a tile's obstruction at its pin edge
(``u_tile0`` against ``u_channel_southwest.g_four.far_pair[68]`` on M6).

No ECO round ran (``flow/shehnai_desc/eco_rounds`` holds 0)::

    eco_round: round 1 skipped (0 rounds in flow/shehnai_desc/eco_rounds); 5_4_eco.odb is a copy of 5_2_detail_route.odb

Final stage, extracted at each corner::

    final SS: setup WNS -87.5 ps, TNS -3232.7 ps, hold WNS -57.9 ps, TNS -4011.3 ps
    final FF: setup WNS 99.8 ps, TNS 0.0 ps, hold WNS -48.6 ps, TNS -4089.1 ps

The development build's top stages were copied into ``build/`` and
``make views-top`` there found every stage's inputs unchanged up to
``6_final.odb``, then streamed the GDS and wrote the views.

.. image:: top-12-route.png

The routed top of top-12b (``make final-top`` picture): the feeds cross
columns 1 and 4 in the horizontal channels, and the vertical channels at
x = 129.8, 259.4, 389.0 and 648.2 um carry the tiles' buses.

Sign-off run on top-12b
=======================

``signoff run signoff/shehnai_desc.toml -j 7 --only`` every check but drc,
and drc in a run of its own (``-j 3``), both on ``build/`` after the copy.
Results of that run (SIGNOFF FAIL shehnai_desc: 7 passed; routing open
with the router's violations, e.g. 633 V2 and 605 V3 cut shorts; levels
failed only on its pending row, which was removed; record open;
and the drc run was still in its windows)::

    PASS  lock, size, design, bench (14 of 14), coverage, mutants
    FAIL  structure, antenna, gatesim, grid, placement, macros, power,
          parasitics, corners: each only "nothing fails under the pending
          row ...: remove the row"; those rows were removed
    OPEN  equiv, rtl  fail macros: 64 of 4304 macro inputs differ from the
          synthesised netlist: u_tile9/scan_in[0] ... (the top's scan
          stitching rewires the tiles' scan inputs)
    OPEN  crossings   fail other/rst_n: rst_n, reg_rst_n: matches no crossing
          that an earlier entry has not taken
    OPEN  lvs         fail shorts: 526 shorts: VDD to VSS to _00041_ ...
    OPEN  electrical  fail slew/func/SS: 2441 pins over; worst _44366_/A1
          0.883 ns (at most 0.32)
    OPEN  slack       setup/func/SS -0.087473 ns (274 of 21178 endpoints,
          weight store); output_setup/func/SS -0.004609 ns (nbr_ready);
          hold/func/SS -0.057888 ns, FF -0.048643 ns
          (u_tile1/res_data[119] to u_channel_southwest.group_data[119])

    FAIL  exceptions, constrained, sdc, ir: only their pending rows (removed;
          ir: VDD 1.28% (8.98 mV), VSS 2.01%, static with ideal supplies over the 45 M9
          pin shapes a net)
    OPEN  clocks      fail port_skew/func/SS/clk: 0.047822 ns (at most 0.0444),
          20 of 576 port registers over

The pending list now carries these figures.

``make vt-report`` part for the top on ``6_final.odb``: SLVT 14.7%, RVT
55.8%, LVT 29.6% of its own 46,858 cells; TT leakage 129.0 uW of its own
cells, 3,089.0 uW with the sixteen tiles at 185.0 uW each; utilization
beside the macros 0.117 (the check passes). This is the routed top's Vt
baseline, from a database that still misses timing.

Flat timing on the routed netlists
==================================

``make flat-func-SS flat-func-FF flat-shift-SS flat-shift-FF`` (both
levels' final netlists, every tile copy with the tile's extracted
parasitics). The first start stopped on its own guard of 1,000 unannotated
drivers: 9,535 of the 9,615 were the clock trees' dummy load cells
(``clkload*``), which drive nothing. The guard now counts only drivers with
a load (commit after a94fb4f). Then::

    flat func SS all setup: WNS -87.5 ps, TNS -3241.0 ps (weight store)
    flat func SS all hold: WNS -91.8 ps, TNS -10340.6 ps,
         u_tile0/results/res_valid -> u_channel_southwest.group_valid
    flat func SS into_tiles setup 63.2 ps, hold 102.7 ps
    flat func FF all setup: WNS 73.5 ps
    flat func FF all hold: WNS -65.6 ps, TNS -8532.9 ps,
         u_tile1/results/res_data[119] -> u_channel_southwest.group_data[119]

Both fail, as they should on this database. Flat hold at the southwest
stage's result flops is 34 ps (SS) and 17 ps (FF) worse than the top's
timing on the tile's views. ``make flat-timing-bad`` after the guard's change rejects every bad input
(missing tile netlist, unlinked tile, a copy without parasitics: "1000
loaded drivers (or more) have no parasitics", outputs without delays).

Scan shift on the routed top
============================

``tools/check_scan.py --level shehnai_desc`` on the netlist written from
top-12b's ``6_final.odb``, with the routed tile's netlist in every copy
(Verilator, 2 threads): the trace finds 9 chains (8 on ``clk`` through 6 to
9 tile chains each, 1 on ``reg_clk``), 131,398 flops; every chain shifts its
pattern through without a mismatch::

    shift: 17597 shift cycles, build 1310 s, run 44 s
    chain 0: length 17285, 313 bits compared, 0 mismatches: pass
    ...
    chain 8: length 89, 17509 bits compared, 0 mismatches: pass
    SCAN CHECK PASS: 9 chains of shehnai_desc (1419 s)

Diagnosis and next step
=======================

The remaining overflow and most router violations sit where the channel
stages' cells stand in the vertical channel beside the tiles' buses, and in
the weight store held at the hub's left edge. Holding the stages along the
horizontal channel moved the overflow rather than removing it (top-12c).
Next: spread each stage over both arms of its crossing, or split it so
that its flops sit nearer the tiles they feed; give the weight store more
room; repair hold at the southwest stage (its result flops' clock against
the tiles' launch); then route with more rounds and the ECO rounds on.
