========================================================
top-17 and top-18: delay cells and the weight store tree
========================================================

Runs of the top (``shehnai_desc``) on tile-10c's views, from top-16's
placement (``3_2_detail_place.odb``, the synthesis of top-15), each in a
worktree of its own with the stages' commands run directly at a fixed
thread count (4 threads to global route, 8 from detailed route on).
Figures are the flow's own reports (``reports/*_summary.txt``,
``reports/*_clock_FF.rpt``) unless a line says otherwise.

top-16's ECO round, second attempt
==================================

top-16's ECO round had been cut off with its run's machine session. Its
second attempt was started again with the pin of the first attempt's
DRT-1231 (``u_load_dist.u_grad_in.skid_data[108]$_DFF_P_/SE``) among the
stripped nets: the repair gave the same 7,496 new or changed cells and
stripped 4,673 nets; the route's round 0 had reached 90% with 52,824
violations after 34 minutes when it was stopped for top-17's route (both
routes together do not fit in memory beside the sign-off drc run below).
top-16 has no final database.

top-17: the kit's delay cells in hold repair
============================================

Change (commit 5bf4a3f): ``flow/tcl/hold_repair.tcl`` frees the cells that
the level's settings list in ``hold_delay_cells`` for the hold repair only
and bars them again after it; the top lists the RVT delay cells
HB1xp67 to HB4xp67, which the platform's ``*xp*`` pattern bars. Of the
6,106 hold cells in top-16's database after its ECO repair (tree stage and
ECO round together, read on ``5_4_eco_unrouted.odb``), 3,883 drove another
hold cell: chains of BUFx2, about 20 ps each at FF. The same
commit lets the top's first detailed route run to round 8
(``flow/shehnai_desc/route_iterations``): top-16's round 3 alone took 18.6
minutes from 9,425 violations to 1,602.

Tree stage (top-16 in brackets): 1,287 hold cells, all HB4xp67, in the
stage's database (2,237, all BUFx2); 46,030 cells (47,327). SS setup +0.2
ps, hold +20.2 ps; FF hold -0.7 ps (+5.0 ps; the repair ended on
``scan_head[1]`` SI at -1.0 ps within its 5 ps margin, RSZ-0064).

Global route::

                          top-17              top-16
    congested places      662 (overflow 771)  657 (769)
    SS setup              -101.5 ps (TNS -12,257)  -91.0 (-10,634)
    SS hold               -56.7 ps (TNS -1,317)    -59.0 (-2,034)
    FF hold               -71.9 ps (TNS -5,485)    -75.1 (-9,881)
    clock skew at FF      201.4 ps            189.2 ps

The delay cells halved the hold cells and the FF hold TNS, but the skew,
which sets the hold repair, stayed. top-17's detailed route was stopped in
its round 0 for top-18, which carries the same change.

top-18: the weight store on a tree of its own
=============================================

At top-16's global route the weight store's registers were clocked up to
189 ps after the result merge's, and neighbouring weight registers 130 ps
apart (``weight[103][3]`` at 402.4 ps, ``weight[103][9]`` at 532.5 ps at
FF; their scan link was the worst hold path). The register tree spans the
whole die (the tiles' channel stages and port registers are its sinks too),
so its first split runs through the hub and the store's registers hang on
branches that part at the root. Read on top-17's global route, the capture
branch of ``weight[142][10]`` had three stages of 48 to 58 ps (others 20 to
27 ps) on long clock nets, one of them ``clknet_2_0_2_clk_regs``, whose
non-default rule the global router dropped to relieve congestion
(GRT-0273).

Change (commits a8272f1 and 0a5d71d): ``flow/tcl/clock_tree.tcl`` hangs the
registers of each unit in the settings' ``clock_subtree_units`` (the top:
``u_weight_store``) on one BUFx12 at their centroid before the tree is
built, so that the tree builder gives them a tree of their own below it.
On top-16's placement: 2,177 registers on ``clksub_u_weight_store`` at
(273.9, 193.9) um; its tree has 125 leaf buffers, a depth of 3 to 4 and an
average sink wire of 39.25 um; the tree builder's latency balance inserted
44 delay buffers (5 before), and the mean clock arrival of the top's
registers at SS rose from 702.6 to 797.8 ps (``clock balance:`` line of
the tree stage's log).

Tree stage: 1,487 hold cells (HB4xp67), 46,553 cells; SS setup 0.0 ps,
hold -0.8 ps; FF hold -18.0 ps (TNS -64.2 ps); clock skew at FF 79.3 ps.

Global route (top-17 in brackets)::

    congested places      671 (662)
    SS setup              -76.6 ps, TNS -7,202 (-101.5, -12,257)
    SS hold               -25.1 ps, TNS -1,161 (-56.7, -1,317)
    FF hold               -39.6 ps, TNS -5,799 (-71.9, -5,485)
    clock skew at FF      79.5 ps (201.4)

The skew that global routing added on top of the tree's estimate is gone
(79.3 ps after the tree, 79.5 ps at global route). The worst hold paths at
FF are now the force_ready port into the force queue's head registers
(-39.6 ps), ``u_weight_store.rc2`` into the broadcast registers (-38.7 ps)
and tile 11's outputs into the northwest stage (-34.1 ps). The worst setup
path is still the weight store's write enable (``access_row[1]`` into
``weight[9][1]``), which no repair has touched at this stage (the global
route stage does not repair while the route overflows).

Detailed route and ECO round of top-18
--------------------------------------

First detailed route (8 threads, rounds 0 to 8, 2 h 44 min): 31,442,
10,224, 9,741, 1,591, 1,020, 875, 798, 689 and 577 violations (top-16 after
round 3: 1,602). Of the 577 left, 360 are shorts, 88 metal spacing, 60
end-of-line keep-outs and 54 cut spacing; the most lie at the hub's upper
left corner (x = 255 to 265 um, y = 245 to 265 um: 82), the northwest
crossing (x = 130 um, y = 260 um: 31) and the east crossing (x = 600 to
610 um, y = 120 to 130 um: 74). Every port's pin is reached by its wire
(``flow/tcl/port_check.tcl``).

ECO round, repair on the route's extraction (``5_4_eco.log``):

- Port register balance: 578 port registers from -19.6 to +77.2 ps of the
  mean (793.3 ps at SS), 238 outside the 20 ps tolerance after three
  rounds of delay buffers on early leaf nets (265, 95 and 8 registers).
  The late ones are the force queue's head registers (leaf nets
  ``clknet_leaf_536`` to ``545``, +40 to +78 ps), which lie 208 to 234 um
  from the nearest tile clock pin, beyond the 150 um reach of the late-group
  step, and are left.
- repair_design: 885 buffers for 1,093 slew and 4 capacitance violations.
- Setup: from -115.0 ps (388 endpoints) to -6.4 ps (2 endpoints, the force
  queue's write pointer).
- Hold, test controls at 0: from -96.8 ps (808 endpoints, TNS -17.1 ns) to
  -47.0 ps (TNS -1.21 ns), stopped on the force queue's head registers
  (RSZ-0064), whose paths from force_ready have no setup slack for delay;
  at 1: 85 endpoints, the same worst.
- 2,594 new or changed cells (top-16: 7,496), 2,482 nets stripped for the
  route (top-16: 4,673).

The ECO round changed a third as many cells as top-16's. The worst hold
miss left is a clock balance item: the force queue's head registers are
clocked 40 to 78 ps after the mean, and the late-group step cannot reach a
tile clock pin from there. Read on the tree stage's database with
placement estimates: ``head_data[126]``'s leaf buffer
(``clkbuf_leaf_541_clk_regs``) sits about 108 ps after its parent, whose
net runs from the hub down to the head registers in the channel above the
force pins.

The route of the stripped nets (rounds 0 to 6, 1 h 50 min) went 31,514,
3,963, 3,208, 1,582, 1,292, 1,177 and 1,069 violations (top-14f's ECO
route: 3,825 after seven rounds). Of the 1,069, 694 are shorts, 148
end-of-line keep-outs and 106 metal spacing; most lie at the hub's left
edge beside the weight store (x = 270 um, y = 190 to 210 um: 210), the
hub's upper left corner (x = 260 um, y = 260 um: 79) and the northwest
crossing (x = 120 to 130 um, y = 260 to 280 um: 108). Every port's pin is
reached.

Final stage and GDS (``6_1_final``; GDS streamed with the Makefile's
stream commands, 361 MB, every LEF cell matched), the flow's own report on
the extraction of each corner::

    SS  setup -161.8 ps (TNS -10,038.2 ps)   hold -11.8 ps (TNS -21.0 ps)
    FF  setup  +12.5 ps                      hold -32.7 ps (TNS -321.7 ps)
    48,890 cells of its own (top-14f: 53,255)

Hold is near: the worst holds at FF are force_ready into the force queue's
head registers (-32.7 ps), the late branch above. Setup is not, and the
first report lines show why (``reports/final_setup_SS.rpt``)::

    -161.8  u_tile0 -> u_channel_southwest.group_data[124]
    -150.4  u_tile0 -> u_channel_southwest.group_data[114]
    -147.5  u_tile0 -> u_channel_southwest.group_data[106]
    -135.0  u_tile0 -> u_channel_southwest.group_data[109]
    -128.7  nbr_data[43] -> u_load_dist.u_nbr_in.head_data[43]
    -125.9  u_weight_store.access_lane[7] -> u_weight_store.weight[135][11]
    -123.1  u_weight_store.access_lane[7] -> u_weight_store.weight[151][9]
    -122.0  u_tile15 -> u_channel_north.group_data[114]

Five of these ten paths run through HB4xp67 hold cells, which are slow at
SS: on the worst, one HB4xp67 drives 16.1 fF of channel wire (the far
pair's merged result bus) with a 283.5 ps slew and 269.8 ps of delay, and
three more in series before the register take 132 to 144 ps each. The ECO
round's repair placed them on nets that had no wire load in its view
(EST-0027, above), and hold repair checks a cell's setup cost only as its
own delay at that load. So the delay cells halved the hold cells but cost
setup at SS where they landed on long wires; the weight store's write
enables (-125.9 ps) are the EST-0027 case of top-14f again. Not yet
tried: delay cells only where a net is short, or HB1xp67 alone, or hold
repair with a setup margin.

Flat timing of the hierarchy (``make -k -j2 flat-timing NUM_CORES=4`` on
top-18's and tile-10c's final netlists and extractions, every tile copy)::

    func  SS  setup -150.7 ps (TNS -8,228)   hold -110.1 ps (TNS -9,550)
    func  FF  setup  +61.5 ps                hold  -79.6 ps (TNS -7,588)
    shift SS  setup +202.2 ps                hold  -71.6 ps
    shift FF  setup +517.5 ps                hold  -56.6 ps
    out of the tiles: hold -65.0 ps SS, -53.4 ps FF (tile 15 into the
    north stage); into the tiles: hold +85.8 ps SS, +29.2 ps FF

The worst hold in every session is force_ready into the force queue's head
registers, 46.9 ps worse at FF than the flow's own report reads it (-32.7
ps) and at least 98.3 ps worse at SS (the flow's worst SS hold is -11.8
ps); why flat timing reads that port path so much worse was not read in
this run. The worst setup is the tile 0 result path through the delay cells
above. Hold out of the tiles, met in top-14g's flat timing (+13.2 ps SS,
+4.6 ps FF), now misses. Each session failed its slack check, as it must.

Vt and leakage (``make vt-report``): 15.5% SLVT and 57.5% RVT of the top's
own cells, TT leakage 140.0 uW of its own (top-14f: 14.8%, 60.3%, 146.0
uW); utilization beside the macros 0.121.

``runs/top-18-route.png`` is the final database's picture
(``flow/tcl/save_picture.tcl``).

.. image:: top-18-route.png

Congestion
==========

Of top-16's 657 congested places at global route, 416 lie on two nets
(208 each) that cross a tile where no horizontal layer is free (capacity
0): ``net2702`` between two wire buffers of the placement's repair at x =
255.0 and 133.6 um, y = 196 um, across tile 7 (a scan link from the hub to
``u_channel_southwest.group_data[0]``), and ``net2753`` between x = 263.2
and 384.6 um, y = 56 to 65 um, across tile 2. The detailed router takes
them round the tiles. The other congested places lie in slots (1, 0),
(4, 0), (1, 1) and (2, 2) (122, 82, 70 and 17 overflow), the channel
crossings beside the hub.

ECO round: estimates for the repair's new nets (tried, taken back)
==================================================================

Read on top-14g's final report: the path at -169.2 ps
(``access_lane[7]`` into ``weight[151][9]``) runs through BUFx2 stages that
the ECO round's repair_design had made (``wire7110`` 36.8 fF,
``load_slew7081`` 33.9 fF, ``load_slew7011`` 25.4 fF and 221.6 ps). The
round reads only the extraction, so the estimator has no source (EST-0027,
wire load models, four times in top-16's ECO log) and the nets that the
repair makes have no wire load at all while it sizes them.

Tried (commit 046ff64): ``flow/tcl/eco.tcl`` estimated placement parasitics
first and read the extraction over them. On top-16's route the worst setup
slack (-156.35 ps) and TNS (-22,203.18 ps) read the same with and without
the estimates, so every extracted net kept its SPEF, and a trial on the
tile's first route (``eco.tcl`` alone, 2 threads) ran without EST-0027 (53
hold buffers, 64 new or changed cells). On top-18 the round then stopped
twice: first at repair_design with EST-0104 (inconsistent parasitics
state: the port balance's edits had left nets with out-of-date
estimates), and, with the estimates and the extraction read again after the
balance, at repair_timing with GRT-0703 (no routing segment at a pin
position), after repair_design had inserted 904 buffers for 1,093 slew
violations. The change was taken back, and top-18's ECO round runs with the
extraction alone, as top-16's did. The missing estimates stay a listed
weakness.

Sign-off drc on top-14g
=======================

``signoff run signoff/shehnai_desc.toml --only drc -j 6`` on top-14g's
database and GDS (top-14f with its clk net routed again; 3,835 router
violations), beside the routes above: the deck ran to its end on its 812
windows (a fifth of the die's 4,056) in 11,674 s. The GDS matches the
database (``gds/wires``, ``gds/cells`` pass); 655 markers over 18 rules
(M6.AUX.3 284, V6.S.1-2-3 107, M7.S.1 64, M5.S.2 44, M4.S.2 32, the rest
20 or fewer each) are judged, and 442,490 markers in 21 rules that stock
blocks break too are not. Most judged markers lie at the south crossing
(x = 380 to 400 um, y = 90 to 110 um), the hub's left edge beside the
weight store (x = 270 um, y = 190 to 200 um) and the northwest crossing
(x = 120 to 140 um, y = 270 to 310 um), where the router left its
violations. Excerpt: ``runs/excerpts/top-14g-signoff-drc.txt``. This is
the first drc result on a top GDS.
