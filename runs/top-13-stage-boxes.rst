======================================================================
top-13: channel stages off the tile pins; one west result bus
======================================================================

Runs of the top on the views of tile-10c, from the floorplan stage, each in
a development build with the synthesized netlist of top-12b (top-13a and
top-13b) or a new one (top-13c). The congestion figures bin the global
route's congestion report over fixed boxes: the southwest crossing
x = 97.2 to 162 um, y = 97.2 to 162 um; the east crossing x = 583.2 to
680.4 um, y = 97.2 to 162 um; the south crossing x = 356.4 to 421.2 um,
y = 64.8 to 129.6 um; the hub's left edge x = 259.2 to 291.6 um, y = 129.6
to 226.8 um. top-13b's figures (marked ~) are sums of its largest 32.4 um
bins, since its report was overwritten by top-13d in the same build folder.

Where top-12b overflowed
========================

The 12,086 overflow of top-12b sat at three crossings: the southwest
(5,132), the east (4,523)
and the south (1,795). Its detailed route left 12,041 of its 27,617
violations at the southwest crossing, most of them at x = 120 to 140 um,
y = 130 to 140 um: the broadcast pins of tiles 6 and 7, which start just
above the crossing, beside the stage's 391 flops, which were held in the
vertical channel at y = 109.6 to 149.6 um.

Stage boxes (top-13a, top-13b)
==============================

Each stage is now held in a box in um (``channel_stages`` in the top's
settings) instead of a stretch of its vertical channel. The southwest and
east stages stand in the horizontal channel on the hub side of their
crossing, the south stage in the hub above its crossing, so that no stage
flop stands beside the tile pins; the northwest and north stages keep their
place beside row 2. The weight store's box moves 8 um right, off the
channel along the hub's left edge.

top-13a: southwest box x = 135.4 to 185.4 um, east box x = 592.6 to
642.6 um. top-13b: both boxes 80 um long and a larger store box
(y = 1.1 to 1.9 pitches).

::

                           top-12b   top-13a   top-13b
    tree, SS setup (ps)       -1.1      -1.1     -28.9
    tree, SS hold (ps)         5.1       5.2       5.6
    cells                   46,858    45,882    45,459
    overflow (10 rounds)    12,086     6,786     7,354
      southwest crossing     5,132     3,651    ~3,340
      east crossing          4,523     1,324    ~1,140
      south crossing         1,795     1,614    ~1,610
      hub left edge            492        51       523
    route runtime (min)         44        47        34

top-13a (``[INFO GRT-0096] Final congestion report``)::

    M2    2477206   471783   19.04%   6 / 1 / 2323
    M3    2800970   602222   21.50%   2 / 4 / 2766
    M4    2339274   408763   17.47%   6 / 0 /  544
    M5    2133705   338302   15.86%   2 / 5 /  680
    M6    1609524   174838   10.86%   3 / 0 /  247
    M7    1410276   135654    9.62%   0 / 3 /  226
    Total                             19 / 13 / 6786

The east crossing lost two thirds of its overflow. At the southwest
crossing the overflow moved to the west end of the stage's box (x = 135 to
160 um in the horizontal channel, 100 to 150 in each 5 um bin) and to the
pins of tile 1 beside it, at capacity 0: the channel there carries the
stage's 262 broadcast and load outputs westward, its 129 result flops' input
and output, and the register port's 84 wires from the west pins. The larger
boxes of top-13b did not help, and its larger store box raised the hub's
left edge again. The south crossing hardly changed: the x = 389.0 um
channel carries the south stage's buses and, down to the south edge, the
130 force pins' wires.

Detailed route of top-13a
-------------------------

Three rounds were started at 8 threads, as for top-12b. The first two
rounds left far fewer violations than top-12b's::

                         top-12b    top-13a
    round 0              59,835     42,041
    round 1              31,191     17,487

The run was stopped early in round 2, 1 h 35 min in, to give its cores to
the next trial; it left no database.

One west result bus, force pins moved (top-13c)
===============================================

On top of top-13a:

- RTL (``rtl/shehnai_desc.v``): the southwest group's result bus is ORed
  with the northwest group's in a kept ``result_or2`` (``u_west_merge``),
  and the hub merges four buses instead of five. Each tile holds
  ``res_data`` at zero while its ``res_valid`` is low and one tile is
  selected at a time, so the function is unchanged; every register stays.
  Called for by top-13a's route: the lower channel across column 1 carried
  460 nets, the southwest group's 129-wire result bus among them, and its
  overflow sat at the west end of the stage box.
- The southwest stage's result flops are held in the vertical channel beside
  row 1 (y = 150 to 230 um), on their way to the merge, which is held in the
  channel below row 2 just east of the northwest crossing.
- The force pins move to the mouth of the channel at x = 2P, under the hub's
  left edge, which no tile's pins face (0 nets crossed it in top-13a),
  from the channel at x = 3P that tiles 2 and 3 face.
- The southwest feed box moves 8 um right, off the crossing that the force
  wires now pass.

The bench passes on the new RTL (``signoff run --only bench``, 14 of 14,
335.25 cycles per atom). Synthesis: 45,285 cells after the tree.

Tree: SS setup -60.6 ps, TNS -6,680 ps, hold +5.0 ps; FF hold +4.4 ps. The
setup misses are the ``force_ready`` input into the force queue's head
registers (444 ps of input delay, then 150 ps of wire to the queue), which
now sits further from the force pins.

Global route, 10 rounds, 69 minutes::

    M2    2477240   504258   20.36%   4 / 0 /  502
    M3    2800970   726001   25.92%   1 / 7 / 2551
    M4    2339274   399707   17.09%   4 / 1 /  209
    M5    2133705   356670   16.72%   1 / 3 /  886
    M6    1609524   161870   10.06%   2 / 0 /   91
    M7    1410276   136890    9.71%   0 / 3 /  346
    Total                             12 / 14 / 4585

::

                           top-13a   top-13c
    overflow                 6,786     4,585
      southwest crossing     3,651     2,958
      east crossing          1,324     1,284
      south crossing         1,614         0
      hub left edge             51        17
    lower channel, col 1       460       340 nets
    upper channel, col 1       447       447 nets
    west channel beside row 1  196       333 nets
    x = 389.0 beside row 0     333       203 nets

The south crossing is clear. At the southwest crossing the overflow moved up
into the vertical channel beside row 1 (985 and 867 in the bins at
y = 129.6 to 162 um): the result flops were held at y = 150 to 230 um,
beside the broadcast pins of tiles 6 and 7 (y = 131 to 167 um), and the
channel there now carries the far pair's bus down to the crossing and the
merged bus back up.

Scan links in the RTL (placed only)
===================================

Sign-off's equivalence and rtl checks of top-12b were open on one item:
"64 of 4304 macro inputs differ from the synthesised netlist:
u_tile9/scan_in[0] ...". The top's RTL tied the tiles' scan inputs to 0,
and placement stitched them into the top's chains; ``[[inserted]]`` names
only ports. The links through the tiles now stand in the top's RTL: each
clk chain enters through a head register beside its ``scan_in`` pin and
runs through the four chains of two facing tiles; placement stitches only
the top's own flops behind them (``flow/tcl/scan_stitch.tcl`` follows the
links from the head to the last free ``scan_out``). The head registers are
held beside the scan pins.

On the placed database of the top-13c floorplan with these links (a
development build, not routed):

- stitch: 8 clk chains of 1,050 to 1,052 stitched units each behind their
  tile links, and the reg_clk chain of 86;
- floorplan check: every check passes, chains 9, "8574 of 8574 scan
  elements on a chain";
- scan shift (``tools/check_scan.py`` on the placed netlist with the routed
  tile netlist): chains of 16,414 and 16,415 flops on clk and 89 on
  reg_clk, 0 mismatches, "SCAN CHECK PASS: 9 chains of shehnai_desc (711 s)";
- ``signoff run --only equiv,rtl`` with ``files.odb`` set to that placed
  database: equiv 6 of 6 items (51 s), rtl 6 of 6 items (376 s), macros
  included;
- the bench on the new RTL: 14 of 14.

The routed top-13c does not carry these links; the next full run does.

Southwest merge order reversed, force queue held (top-13d)
==========================================================

On top of top-13c (without the scan links):

- RTL: the southwest stage takes tiles 6 and 7 as its near pair and tiles 0
  and 1 as its far pair (a permutation of the stage's tile ports in the top),
  so the far pair's bus runs up the vertical channel beside row 1 once, to
  the near pair's pins and the west merge, instead of down to the crossing
  and back up. The bench passes 14 of 14.
- The southwest result flops are held beside the near pair's result pins
  (y = 200 to 239 um), off the broadcast pins.
- The force queue's flops are held at the hub's lower left corner, over the
  force pins (x = 2.1 to 2.45 pitches, y = 1.0 to 1.2).

Tree: SS setup -12.0 ps (TNS -36.0 ps), hold +12.0 ps; FF hold +5.0 ps.
45,229 cells. Global route, 10 rounds, 26 minutes::

    M2    2478387   470207   18.97%   7 / 0 / 1901
    M3    2800970   644213   23.00%   1 / 5 /  759
    M4    2339274   434944   18.59%   4 / 0 /  798
    M5    2133705   376205   17.63%   1 / 4 /  316
    M6    1609524   195720   12.16%   3 / 1 /  667
    M7    1410276   129055    9.15%   1 / 2 /   84
    Total                             17 / 12 / 4525

::

                           top-13c   top-13d
    overflow                 4,585     4,525
      southwest crossing     2,958        62
      east crossing          1,284     1,307
      hub left edge             17     2,914
    west channel beside row 1  333       197 nets

The southwest crossing is clear, and the west channel beside row 1 carries
197 nets again. The overflow moved to the hub's left edge (x = 259 to
292 um, y = 130 to 227 um, mostly horizontal), where the force queue's
1,163 flops now stand between the store and the two west feed boxes, across
the hub's traffic into the west channels. The next trial holds the force
queue along the hub's lower edge, about 100 um from the force pins
(x = 2.5 to 2.85 pitches).

Detailed route and final stage of top-13c
=========================================

Three rounds (``flow/shehnai_desc/route_iterations`` holds 2), 8 threads,
1 h 58 min, peak 20.5 GB::

                         top-12b    top-13a    top-13c
    round 0              59,835     42,041     36,785
    round 1              31,191     17,487     13,411
    round 2              30,963    (stopped)   13,586
    left                 27,617                13,586

The violations left (shorts 4,791, end-of-line keep-outs 4,666, metal
spacing 1,542; M3 4,986, M4 3,428, M2 2,369) now gather at the hub's left
edge: 7,599 in x = 259.2 to 324 um, y = 162 to 259.2 um, where the weight store
is held, and 863 at the east mouth of the channel below row 2 beside the
north stage and the northwest feed box. The southwest crossing keeps 1,624
and the east crossing 923. The global route had shown almost no overflow at the store (17): its
trouble is the pin access of 2,177 held flops and their read multiplexers
packed at the placement density of 0.60, not the tracks across it.

No ECO round ran. Final stage, extracted at each corner::

    final SS: setup WNS -359.8 ps, TNS -82758.7 ps, hold WNS -45.8 ps, TNS -1778.4 ps
    final FF: setup WNS 32.5 ps, TNS 0.0 ps, hold WNS -63.4 ps, TNS -5085.0 ps

The worst setup paths are the store's own write paths
(``u_weight_store.access_row[19]`` to ``u_weight_store.weight[159][5]``,
with 463 ps of slew on a 28.5 fF detour and the capturing clock 94 ps
early), and the worst hold paths lie inside the store too. GDS was not
streamed in this development build (its tile folder held only the views).
top-13c does not carry the RTL's scan links or top-13d's changes, and no
sign-off run was made on it.

Force queue along the hub's lower edge, with the scan links (top-13e)
=====================================================================

top-13d's changes on top of the RTL's scan links (commit 38a2ac4), with the
force queue held along the hub's lower edge (x = 2.5 to 2.85 pitches,
y = 1.0 to 1.2), about 100 um from the force pins.

Tree: SS setup -196.8 ps (TNS -290.5 ps), hold +6.2 ps; FF hold +4.6 ps;
46,081 cells. The setup misses are the scan links' func paths from the head
registers beside the scan pins straight to each chain's first tile
(``scan_head[7]`` to ``u_tile4/scan_in[0]``: 665 ps of wire and buffers).
The tiles' scan inputs are timed in func, as every scan input is, so the
RTL now puts a link register on that way (next section).

Global route, 10 rounds, 21 minutes::

    M2    2478212   456786   18.43%   5 / 0 /  496
    M3    2800970   637828   22.77%   1 / 4 /  682
    M4    2339274   443646   18.97%   2 / 0 /  186
    M5    2133705   402223   18.85%   1 / 3 /  365
    M6    1609524   204377   12.70%   2 / 0 /  115
    M7    1410276   153612   10.89%   0 / 3 /  170
    Total                             11 / 10 / 2014

::

                           top-13c   top-13d   top-13e
    overflow                 4,585     4,525     2,014
      southwest crossing     2,958        62        56
      east crossing          1,284     1,307     1,250
      south crossing             0         0         0
      hub left edge             17     2,914       443

The east crossing now holds most of what is left (the east stage's box in
the channel below row 1 beside tiles 4 and 8, as the southwest stage's was
in top-13c), then the hub's left edge.

Link registers on the scan links (placed only)
==============================================

To take the scan links' func paths across the die off the tiles' scan
inputs, each clk chain gets a link register in the RTL after its head
register, held in the channel beside its first tile's scan pins (the
floorplan finds the pin from the register's fan-out), and the stitcher takes
a scan flop whose D the link drives as a link register (its SI joins the same
net). Left to global placement, the link registers had stood along the
channel below row 3, up to 670 um from their tiles.

On the placed database of top-13e's settings with the link registers (a
development build, not routed, no tree):

- stitch: every clk chain enters at its head and runs through 1 link
  register and 8 block chains; 8,518 scan elements stitched;
- floorplan check: every check passes, "8582 of 8582 scan elements on a
  chain";
- ``signoff run --only equiv,rtl`` with ``files.odb`` set to that placed
  database: equiv 6 of 6 items (47 s), rtl 6 of 6 items (434 s);
- scan shift on its netlist: chains of 16,415 and 16,416 flops on clk and 89
  on reg_clk, 0 mismatches, "SCAN CHECK PASS: 9 chains of shehnai_desc
  (748 s)";
- the bench on the RTL: 14 of 14.

The func timing of the head-to-link paths (up to about 915 um of wire, one
cycle) has not been read: this database has no clock tree.

Store spread and a lower placement density (top-13f, not adopted yet)
=====================================================================

top-13e with the weight store's box widened to x = 2.06 to 2.9 pitches and
the placement density lowered from 0.60 to 0.45 (settings only), aimed at
the store, where top-13c's detailed route left most of its violations
although its global route showed no overflow there.

Tree: SS setup -200.5 ps (TNS -917.6 ps; the scan links' func paths, as in
top-13e, without the link registers), hold +16.1 ps; FF hold +5.0 ps;
46,073 cells. Global route, 10 rounds::

    M2    2477677   476216   19.22%   4 / 0 /  298
    M3    2800970   639205   22.82%   3 / 4 /  715
    M4    2339274   463806   19.83%   3 / 0 /   95
    M5    2133705   382174   17.91%   1 / 4 /  420
    M6    1609524   206504   12.83%   2 / 0 /   65
    M7    1410276   130724    9.27%   0 / 2 /  118
    Total                             13 / 10 / 1711

Southwest crossing 168, east crossing 1,277, hub's left edge 4, south
crossing 0. The settings were not taken into the committed flow: the run
ended too late in the session for a CI run of the change, and its effect
on the store's detailed route, which is what it is for, has not been seen.

Clock tree of the committed settings (top-13g)
==============================================

The placed database of the previous section (top-13e's settings with the
link registers, commit 5834302) through the clock tree, 4 threads: SS setup
-54.1 ps (TNS -3,320.3 ps), hold +15.4 ps; FF setup +106.4 ps, hold +4.1 ps;
46,876 cells. The scan links' func paths no longer appear among the worst.
The misses are ``force_ready`` into the force queue's head registers
(-54.1 ps; the queue now stands about 100 um from the force pins, and
top-13d, with the queue over the pins, had -12.0 ps), the register port's
captured write data and the store's access rows. Not routed.

ECO round on top-13c (stopped)
==============================

One ECO round was started on top-13c's routed database (6 threads; its
route bounded by ``flow/shehnai_desc/route_iterations``): ``repair_design``
inserted 836 buffers on 900 nets; setup repair went from -325.5 ps to about
-143 ps on the store's write paths and stopped ("Unable to repair all setup
violations"); hold repair found 360 endpoints and stopped at its cap of
1,000 hold buffers with -38 ps left on the store's own scan links
(``weight[...]/SI``). After its detailed placement the stage wrote nothing
more for 71 minutes and was stopped without a database. The next steps in
``flow/tcl/eco.tcl`` are its search for nets to strip, which tests every
instance's box against each changed cell's (about 2,000 changed cells times
47,000 instances, in Tcl), and the incremental global route, which on an
overflowing route has no bound on its rounds (top-12b); which of the two
held it was not seen. Both need attention before the top can take ECO
rounds: a spatial index for the search, and a route without overflow.

The search now bins the instances on a 10 um grid and tests each changed
cell only against its own and the neighbouring bins, and the incremental
route takes the level's bound on rip-up rounds (``global_route_rounds``).
The stage's repair and strip part (``flow/tcl/eco.tcl``, 6 threads) was run
again on top-13c's routed database and wrote its unrouted database in about
6 minutes: ``repair_design`` 836 buffers; setup repair from -325.5 ps to
-58.3 ps (``nbr_ready``; "Unable to repair all setup violations"); hold
repair from -63.4 ps (the store's scan links) to +5.0 ps with 1,000 buffers;
2,321 new or changed cells legalized without failure; wires of 14,303 nets
removed. The detailed route of that ECO was not run: top-13c predates the
scan links and is not the design to close.

Global route of the committed settings (top-13g)
------------------------------------------------

top-13g's tree through global route, 10 rounds, about 20 minutes::

    M2    2478200   460219   18.57%   6 / 1 /  791
    M3    2800970   644171   23.00%   2 / 3 / 1577
    M4    2339274   437915   18.72%   4 / 0 /  209
    M5    2133705   403103   18.89%   1 / 5 /  571
    M6    1609524   207972   12.92%   4 / 1 /  188
    M7    1410276   145759   10.34%   0 / 3 /  219
    Total                             17 / 13 / 3555

Southwest crossing 105, east crossing 1,301, hub's left edge 769, south
crossing 0, and a new bin of 460 at x = 97 to 130 um, y = 292 to 324 um
(the vertical channel beside the load pins of tiles 10 and 11). That is 1,541 more
than top-13e, from the same settings but for the link registers; what
caused it has not been read yet.
