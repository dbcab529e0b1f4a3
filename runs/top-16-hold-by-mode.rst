==================================================================
Top: pins on tracks, port connection check, hold by test mode
==================================================================

Runs of this record: top-14g (top-14f with its clk port routed again) and
top-16 (a new top run from the floorplan, on top-15's synthesis netlist and
tile-10c's views), at 8 threads unless said otherwise.

The clk port open of top-14f
============================

Sign-off's lvs and parasitics found top-14f's ``clk`` port pin unreached
by its wire (previous record). The clock root net kept its cells
(``delaybuf_0_clk/A``, ``clkbuf_0_clk/A``), but the ECO round's detailed
route rerouted it and stopped 1.4 um short of the M3 pin at x = 389.291
um, without any message. The first route had reached the pin. The router
had warned at both routes that the pin lies on no routing track
(DRT-0421, ``Term clk has no pins on routing grid``), as 270 other ports
did: the floorplan spread the pins evenly along the die edges without
regard to the tracks.

Changes (commit e781df8):

* ``flow/tcl/top_floorplan.tcl`` centres each edge pin on a track of its
  layer, fails if two pins of one layer fall on one track, and checks every
  pin once placed. On top-16's floorplan it printed ``pins: 563 ports, every
  pin on a track of its layer``; its detailed route log has no DRT-0421.
* ``flow/tcl/port_check.tcl`` (``open_ports``): a signal port whose net has
  cells but whose wire touches none of the port's pin shapes (a wire point
  or segment on the pin's layer inside a pin box, or a via at a point inside
  it on the pin's layer) is open. ``flow/tcl/detail_route.tcl`` calls it
  after every detailed route (first route and ECO routes, both levels),
  routes an open port's net once more, and fails the stage, keeping no
  database, if one stays open. Seen to fail on a bad input: on top-14f's
  final database it returns ``clk``; on top-14f's first route
  (``5_2_detail_route.odb``) it returns none.

top-14g: top-14f with the clk port routed again
------------------------------------------------

A repair script, run once on top-14f's ECO database (committed afterwards,
with an error added for a port that stays open, as
``flow/tcl/reroute_ports.tcl``; ``LEVEL=shehnai_desc ROUTE_FROM=5_6_eco_open
ROUTE_TO=5_6_eco``), removed the clk net's wire (the only open port) and ran
``detailed_route`` for two rounds (4 threads, about 45 minutes each; 3,835
violations after both, 3,825 before). Afterwards ``open_ports`` returned
none. ``flow/tcl/final.tcl`` and the GDS stream then ran with the Makefile's
commands (commit c643893's scripts), outside make, whose stage hashes of
that copied build were stale. The flow's final report::

    final SS: setup WNS -169.2 ps, TNS -5921.4 ps, hold WNS -26.0 ps, TNS -86.8 ps
    final FF: setup WNS  +95.3 ps, TNS 0.0 ps,     hold WNS -25.3 ps, TNS -416.1 ps

``make flat-timing`` on top-14g (``tools/flat_timing.tcl``, one sta session
a mode and corner, 3 threads; the tile's final netlist and parasitics for
every copy; the func SS session ran alone, the other three with ``make -k``
since make had stopped on the first failure)::

    func  SS  setup -169.2 ps (TNS -5,861 ps)  hold -26.5 ps (TNS -53.7 ps)
    func  FF  setup +109.7 ps                   hold -37.6 ps (TNS -1,191 ps)
    shift SS  setup +179.8 ps                   hold -23.7 ps (TNS -51.0 ps)
    shift FF  setup +502.2 ps                   hold -25.3 ps (TNS -382.6 ps)

Each session fails its slack check. The worst setup path is the weight
store's ``access_lane[7]`` into ``weight[151][9]/D``. The worst holds are
the ``desc_ready`` port into ``u_result_merge.desc_taken`` (func SS and FF,
shift SS) and a weight store scan link (``weight[40][7]`` into
``weight[40][6]/SI``, shift FF). Paths out of the tiles now meet hold
(+13.2 ps SS, +4.6 ps FF; -91.5 ps and -71.2 ps at the worst in
top-14e-pre), and paths into the tiles too (+76.1 ps SS, +26.2 ps FF).

Sign-off on top-14g, ``--only parasitics`` (one job, 37 minutes): PASS, 3 of
3 items (top-14f failed it on the clk open). A second run, ``--only
lvs,routing`` (two jobs), was ended by the out-of-memory handler after 30
minutes (its process had been given a raised OOM score, beside top-16's
detailed route and flat timing): lvs and routing were not judged on top-14g.
``make flat-timing`` stops at the first session that fails, so the last
three sessions above ran with ``make -k``; ``make signoff`` now runs its flat
timing step with ``-k`` too, so that every session reports and the step
still fails on any.

Hold by test mode
=================

On top-15 the tree stage's hold repair stopped after 58 buffers: with
``scan_en`` free it worked on the path from the ``scan_en`` port into the
scan enables of the scan link registers (-153 ps), which the tree stage had
hung late on tile 10's clock pin. Neither sign-off mode times that path
(func holds ``scan_en`` at 0, shift at 1). The tiles' early derate of 0.80
(``macro_hold_derate``) was applied only in the ECO round, whose repair then
put 5,950 hold buffers into the routed crossings of top-14f.

Changes (commit e781df8, 5bb6786): ``flow/tcl/hold_repair.tcl``
(``repair_hold_modes``) runs hold repair with ``scan_en`` and ``test_mode``
held at 0, then at 1, as the sign-off modes hold them (the top's settings:
``hold_repair_by_mode``), with the tiles' early derate in every stage's
hold repair (after the tree, at global route when the route does not
overflow, in the ECO round), the SDC's 0.95 (``sdc_early_derate``) put back
after it. The tile's settings set neither, so its stages repair as before.

A trial (commit e781df8) that also repaired setup and hold at the top's
global route although it overflows, with the incremental route's rounds
bounded to 10 and started ahead of the repair, had not finished ten setup
moves 28 minutes into the repair (657 congested places; repair began at
SS -91.0 ps) and was stopped. Commit 5bb6786 keeps the stage without
repair while the route overflows.

top-16 to global route
----------------------

Synthesis as top-15 (same RTL and settings); floorplan to tree from commit
e781df8 (their scripts and inputs equal those of 5bb6786 but for a setting
that they do not read), global route from 5bb6786.

Tree stage (``reports/cts_summary.txt``)::

    hold repair: test controls at 0: 1,160 endpoints, 3,010 hold buffers
    hold repair: test controls at 1: no hold violations found
    cts SS: setup WNS +0.2 ps, hold WNS +19.8 ps
    cts FF: setup WNS +145.5 ps, hold WNS +5.0 ps
    cells 47,327 (46,167 in top-15), area 7,497.2 um2

Global route: 657 congested places after 10 rounds (782 in top-15), total
overflow 769 (M2 597), wire length 1,423,689 um::

    SS setup_wns_ps -91.0 setup_tns_ps -10634.3 hold_wns_ps -59.0 hold_tns_ps -2034.3
    FF setup_wns_ps 105.7 setup_tns_ps 0.0      hold_wns_ps -75.1 hold_tns_ps -9880.8

(top-15: SS -88.4 / -51.0, FF hold -71.7 ps.) Hold TNS at SS fell from
-3,674 ps to -2,034 ps; the worst holds are now inside the weight store.

top-16 detailed route
---------------------

``flow/shehnai_desc/route_iterations`` (four rounds), 8 threads, 2 h 14 min,
peak 21.7 GB: 30,822, 9,991, 9,425 and 1,602 violations after rounds 0 to 3
(top-14e: 30,009, 9,705, 9,054, 1,389). Left: 826 shorts, 336 end-of-line
keep-outs, 204 metal spacing, 99 cut spacing, 65 rechecks, 63 end-of-line
spacing, 9 cut shorts. Most lie in the hub's upper left (x = 194 to 324 um,
y = 194 to 259 um: 653) and at the east crossing (x = 583 to 648 um, y = 65
to 130 um: 197). The port check printed ``detailed route: every port's pin
reached by its wire``, and the log has no DRT-0421. The extraction followed.

The ECO round (``5_4_eco``, ``flow/eco_route.sh``) was still running when
this record was written, so top-16 has no final figures here. Its first
attempt, from its log: the port balance delayed early port registers' leaf
nets in five rounds (307, 282, 221, 67 and 5 registers) and hung two late
groups of three on tile 6's clock pin (578 port
registers then within -19.6 to +35.4 ps of the mean, 8 outside 20 ps);
setup repair resized 153 cells; hold repair with the test controls at 0
found 1,364 endpoints from -132.2 ps (TNS -31,103 ps; the worst a tile's
output into the northwest stage's ``group_data``) and inserted 6,171 hold
buffers (top-14f: 5,950), and with them at 1 found none; 7,496 new or
changed cells, the wires of 4,668 nets removed. Its route stopped 4.5
minutes into round 0 on DRT-1231 (``skid_data[108]/SE`` without an access
point), and the second attempt, with that pin's nets stripped too, was
running. The repair printed EST-0027 (no estimated parasitics, wire load
models used) for the nets that it creates. Moving the tiles' hold repair to
the tree stage therefore did not lower the ECO's count: the routed clock
skew (the weight store's late clock above, and tiles 6, 7, 13 and 14 at 55
to 68 ps after the top's mean) sets it.

The weight store's late clock
-----------------------------

At global route the clock skew at FF is 189.2 ps: the result merge's
descriptor queue registers at 371.9 ps, the weight store's at 561.1 ps. The
tree stage's estimate (placement parasitics, clock wires at M5's
resistance) had the weight store 110 ps earlier. Read on top-15's global
route, the same leaf and branch nets in the weight store come out about
twice as long as their estimate: ``clknet_2_0_2_clk_regs`` 28.2 fF against
14.7 fF (guides over 157 um for a 70 um bounding box),
``clknet_6_10__leaf_clk_regs`` 41.9 fF against 30.1 fF, with stage delays
of 47 to 63 ps against 22 to 31 ps. The guides of those nets run mostly
on M4, the layer that the hub's signal wires crowd. In top-14f's final
database the weight store registers still came 156 ps after the descriptor
queue's at FF. Neighboring weight registers hang on branches that part at
the tree's first level.

Trial: the clock on M5 to M7 only. The global route stage ran again on
top-16's tree database with ``min_clock_routing_layer`` M5 (a copy of the
settings, not committed; 3 threads): 658 congested places, SS setup -135.6
ps (TNS -11,927 ps), hold -59.0 ps SS and -76.9 ps FF, and 209.9 ps of clock
skew at FF (the weight store at 564.8 ps). The layer range is not the cause;
not adopted. Next to try: balance the register leaves on the global route's
parasitics, as the port registers are balanced on the routed extraction,
or spread the weight store's registers.

Picture
=======

``runs/top-16-route.png``: top-16's first detailed route
(``5_2_detail_route.odb``), drawn by ``flow/tcl/save_picture.tcl`` with the
Makefile's picture command.

.. image:: top-16-route.png
