=====================================================================
top-28: the port reference picked on estimated wires, tile-12, top-28
=====================================================================

The build folder was gone again, so both levels start from synthesis. Flow
stages ran at commits 0b9cbe1 (top-27), 21c08c2 (tile-12) and 623e8be
(top-28), figures from the stages' own reports unless a line says otherwise.

Early views of the tile
=======================

``make views-tile-cts`` (commit 0b9cbe1) writes the tile's LEF, Liberty and
clock summary from its tree-stage database with wires estimated from the
placement, one corner a session (``flow/tcl/cts_views.tcl``). With
``EARLY_VIEW_DIR=build/desc_tile/cts_views EARLY_VIEW_TARGET=views-tile-cts``
on every make call, the top's stages up to detailed route take those views,
and extraction, the ECO rounds, the final stage and sign-off take the routed
tile's views. The top was so placed and routed while the tile was routed.
The clock summary of the tree-stage views: 7,681 registers, mean late
arrival 300.5 ps after the clock pin at SS (182.7 ps FF, 225.8 ps TT).
Whether the tree-stage LEF equals the routed tile's was not compared.

top-27: the port reference register
===================================

top-27 (tile-11's rebuild, 8 threads, and the top on its tree-stage views,
7 threads) reached the top's detailed route; both were stopped for what
follows. Its global route read SS setup -135.1 ps, TNS -28,291 ps, the worst
paths nbr_data into the load distributor's head registers, as in top-21 and
top-26. In the path the launch reference came at 954.0 ps and the capture
register at 773.5 ps; at the tree stage the same path had 836.4 and 743.6.

The SDC names, for every port budget, the register nearest the mean clock
arrival (``at_mean_arrival``), and picks it when it is read. Every stage read
the SDC before it had parasitics, so the register was picked on bare clock
nets; sign-off reads parasitics, SDC, then parasitics again. On top-27's
global-route database, with the global route's estimated wires in both
sessions (``report_checks`` in openroad, one thread)::

                           SDC before wires     SDC after wires
    reference register     force queue          descriptor queue
                           head_data[82], 948 ps  store[7][60], 874 ps
    setup WNS / TNS        -129.3 / -25,995 ps  -84.3 / -4,662 ps
    nbr_data[5] path       -129.3 ps            -54.7 ps
    worst paths            nbr_data inputs      weight store row_data
                                                (-84.2), nbr_ready output
                                                (-71.4), nbr_data (-54.7)

Commit 21c08c2 reads the SDC after the parasitics and the parasitics again
after it in the tree, global-route, ECO and final stages. The tree and
global-route stages read it first with ideal clocks (the tree builder and
the router take their clock nets from it) and again once the wires are
estimated. Not changed: the views stage, the project's check of the views
and the Vt report, which read the SDC before the parasitics.

The mean arrival of the top's registers on the same database rose 35 ps from
the placement estimate to the global route's (838.2 to 873.4 ps at SS), the
weight store's 2,178 registers 21 ps, the force queue's 48 ps and the
southwest stage's 57 ps (per-unit means, one openroad session).

The force queue's head registers
================================

At top-27's tree stage the late port register groups were hung on nets up
their branch through chains of delay buffers, and five of the force queue's
head register groups stayed +48 to +55 ps after the mean (latest port
register +54.8 ps). A trial of the stage with the chains printed showed why:
a chain was sized at 25 ps a stage where each stage took 44 to 66 ps, and it
was cut back once, by the stages that it overshot; the stages left were
spread again over the whole distance, so each drove a longer wire and took
longer, and three groups hung from a net 145 um away that led the mean by
only 61 ps. Commit 623e8be cuts a chain a stage a round, measuring after each
cut, and takes a net up the branch only where it leads the mean by 0.7 ps
for each um to the group. The same trial then put all twelve groups at +1.8
to +10.2 ps; the latest port registers are the northwest stage's load
registers at +40.7 ps, which are not moved (under twice the tolerance).

tile-12
=======

``make views-tile handoff-tile NUM_CORES=8`` at commit 21c08c2, 08:46 to
10:51. The tree stage came out byte for byte as tile-11's (the views stage
of the tree-stage views found its input unchanged). Global route: SS setup
-0.6 ps, hold +18.1 ps. Detailed route 31 minutes, no violations. ECO round 1:
81 new or changed cells (tile-11: 67), its route restarted twice on DRT-1231
(``array/row[13].d2[3]`` SE, then ``array/row[8].gg[6]`` D), the third
attempt clean; round 2 clean. ``final_summary.txt``::

    SS  setup_wns_ps 14.9  setup_tns_ps 0.0  hold_wns_ps 18.8  hold_tns_ps 0.0
    FF  setup_wns_ps 313.6 setup_tns_ps 0.0  hold_wns_ps 3.9   hold_tns_ps 0.0
    cells 68095, area_um2 9182.5

Whole sign-off run (``signoff run signoff/desc_tile.toml -j 4``, worktree at
21c08c2, 43 minutes beside the top's stages)::

    PASS  slack        30 of 30 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    figures: ... cell_area_um2=9182.5 setup_slack_ns=0.014877
    hold_slack_ns=0.003931 timed_endpoints=31013
    SIGNOFF PASS desc_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

The record check passed within its 2% against runs/signoff.csv, which still
holds tile-11's figures; the file was not renewed.

top-28
======

The present RTL with commits 21c08c2 and 623e8be: floorplan and placement as
top-27's (inputs unchanged), tree, global route and detailed route on
tile-12's tree-stage views at 7 threads, then extraction, two ECO rounds,
final stage, views and hand-off on tile-12's routed views at 10 threads
(``make handoff-top NUM_CORES=10`` with the early views named).

::

                        top-27 (SDC before wires)  top-28
    tree stage SS       setup -0.3, hold +6.8      setup -0.3, hold +15.1
    tree stage FF       hold -13.5                 hold +4.8
    port registers      -0.8 to +54.8 ps           +0.0 to +40.7 ps,
    after the tree      (128 outside 20 ps)        60 outside 20 ps
    global route        583 overflow, 540 places   611 overflow, 545 places
    global route SS     setup -135.1 (TNS -28,291) setup -55.6 (TNS -4,201),
                        hold -32.5                 hold -8.6
    global route FF     hold -37.8                 hold -25.9

416 of top-28's 545 congested places at global route belong to two nets,
each routed straight across a tile, where no horizontal layer is free
(capacity 0 in every gcell): ``net2842``, a scan link from the force queue's
``head_data[0]`` to the east stage's ``bc_bias[0]`` through repair buffers
standing in the vertical channels at y = 46 to 83 um either side of tile 2,
and ``net2778``, repair buffers at y = 199 um either side of tile 7 into the
southwest stage's ``group_data[0]``. Why the router did not take the
horizontal channel was not found.

Detailed route (8 rounds): 456 violations left (305 shorts, 94 LEF, 51
metal spacing), the fewest of any top so far (top-21's first route left
about 1,070). The ECO rounds then made it worse:

- Round 1 (2 h 36 min, the route restarted twice on DRT-1231 at the south
  stage's ``group_data[76]`` and ``group_data[94]`` D pins): port balance
  -18.6 to +41.9 ps of the mean, 293 of 578 outside 20 ps; repair_design 812
  buffers for 955 slew violations; setup repair from 374 endpoints to -7.9
  ps in its own view; hold repair from -89.2 ps (830 endpoints) with 1,622
  hold buffers; 3,890 new or changed cells; 1,943 violations left (1,319
  shorts).
- Round 2 (46 minutes): 253 new or changed cells (41 buffers for 299 slew
  violations, 89 hold buffers); 1,648 violations left (1,224 shorts, 317 LEF,
  99 metal spacing, 8 cut spacing).

Final stage (``final_summary.txt``, extracted)::

    SS  setup_wns_ps -121.9 setup_tns_ps -6424.8 hold_wns_ps -99.6 hold_tns_ps -320.5
    FF  setup_wns_ps 114.7  setup_tns_ps 0.0     hold_wns_ps -40.3 hold_tns_ps -130.4
    cells 50143, area_um2 7818.8

The worst setup paths run from the unnamed top-level registers ``_60732_``
and ``_60733_`` into the force queue's head registers (-121.9 to -97.8 ps),
and the worst holds from the force queue's ``fill[0]`` into ``_60734_``
(-99.6 ps SS, -40.3 ps FF). These registers' clocks rose 47 to 72 ps from
the placement estimate to the global route (per-unit means above); their
cause was not traced further. The hand-off was written (GDS 360 MB, views at
SS, TT and FF).

.. image:: top-28-route.png
   :width: 600

Not run on top-28 in this session: flat timing, the drc, lvs and gatesim
checks of sign-off, the scan shift and reset-state checks, the Vt report.
The sign-off figures that were run are in the next section.

Sign-off on top-28
==================

``signoff run signoff/shehnai_desc.toml --only slack,clocks,electrical,routing,ir,power -j 6``
(worktree at 623e8be, out ``build/signoff/top28``)::

    OPEN  slack       22 of 30: func setup -121.9 ps SS (130 endpoints,
                      _60733_ into the force queue's head_data[11]); output
                      setup -96.7 ps (open_pipe[2] to nbr_ready); hold
                      -99.6 ps SS, -63.7 ps TT, -40.3 ps FF in both modes
                      (force queue fill[0] into _60734_'s scan input);
                      shift setup met
    OPEN  electrical  7 of 13: 224 pins over the 320 ps slew limit at SS
                      (worst 456.3 ps, wire7579), 11 at TT, 4 at FF
    OPEN  clocks      14 of 16: port skew 102.4 ps SS, 54.9 ps TT against
                      44.4 ps (open_pipe[2]); clock-pin slew met
    PASS  power       4 of 4

    FAIL  ir          0 of 2: drop 12.29% VDD (86 mV at u_tile15, 324.2,
                      447.5 um), 18.69% VSS (131 mV at u_tile13, 65.0, 447.1
                      um) against 2.5%, fed at the 18 points a net of
                      power.sources on M9 (static, ideal supplies)
    OPEN  routing     4 of 34: cut shorts on V2, V3, V5 and V6, cut spacing
                      (65 on V6), end-of-line keep-outs (92 on M6) among the
                      items that fail
    SIGNOFF FAIL shehnai_desc: failed ir; open routing, slack, clocks,
    electrical (53 minutes at -j 6)

This is the first drop of any top measured from the assumed bump grid; the
earlier 1.28% (VDD) and 2.01% (VSS) of top-12b were fed over every M9 strap.
Both worst points lie in the top row of tiles beside the notch. Why the drop
is this high (the grid's straps, the feed points, the tiles' currents) was
not examined.
