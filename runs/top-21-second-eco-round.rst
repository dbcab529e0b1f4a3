===================================================================
top-21: a second ECO round, and flat timing's partly annotated nets
===================================================================

top-21 is a second ECO round on top-19's ECO route (tile-10c's views), run in
a worktree at commit 374a25d (the tree of fb396fd) with the stages' commands
run directly: the round's repair and the hold mend in the previous session,
its detailed route (6 threads, 10:06 to 12:48, the router's rounds 0 to 6)
and its final stage (4 threads) in this one. Figures are the flow's own
reports unless a line says otherwise.

The second round
================

The round repaired on the extraction of top-19's routed database, so the
nets that top-19's round had made, which its repair had seen without wire
(EST-0027), were now extracted. From its log (``5_6_eco.log``)::

    repair_design   371 slew violations; 17 resized, 65 buffers on 356 nets
    repair_timing   setup WNS -73.8 to -38.3 ps in its own view (63 resized,
                    27 pin swaps); RSZ-0062, unable to repair all
    hold repair     151 endpoints at 0, 52 at 1 (test controls); 1 buffer,
                    RSZ-0064
    hold mend       51 of 52 data pins given 52 cells (43 BUFx2 SLVT,
                    6 HB1xp67, 3 BUFx2 RVT); 20 left below 5 ps
    placement       381 new or changed cells; wires of 408 nets removed

Its route left 1,098 violations after round 6 (736 shorts, 137 end-of-line
keep-outs, 107 metal spacing, 78 cut spacing); top-19's left 1,263 (816
shorts). GDS 362 MB, every LEF cell matched and no orphan cell
(``6_2_gds.log``).

.. image:: top-21-route.png
   :width: 600

Final report (``final_summary.txt``), against top-19's::

                      top-19            top-21
    SS setup WNS      -92.4 ps          -128.5 ps
    SS setup TNS      -6,369.8 ps       -1,208.7 ps
    SS hold WNS       +11.4 ps          +19.0 ps
    FF hold WNS       -28.1 ps          +3.6 ps
    cells             50,081            50,393

The worst setup path runs from the input nbr_data[43] through ``wire10911``, a
BUFx2 that this round's repair_design put on the input's routed wire: it
drives 39.8 fF with 198 ps of slew once routed, and the AO21x1 after it takes
215.7 ps. top-19's worst path (the weight store's write enables) ran through
BUFx2 and BUFx3 stages that top-19's own round had made: ``wire7738``,
``load_slew7437``, ``load_slew7419`` (BUFx2) and ``load_slew7418`` (BUFx3)
are absent from top-18's first route and present in top-19's final database
(read from both databases), and drove 31 to 51 fF with up to 336 ps of slew.

Sign-off on top-21 (``signoff run --only slack,clocks,electrical -j 2``,
worktree at 374a25d, 49 minutes)::

    slack       func SS setup -106.2 ps (nbr_data[43] into the load
                distributor's head register; 21 of 21,210 endpoints, -453.8
                ps in all), output setup -12.3 ps (force_valid), hold -9.3 ps
                FF (force_ready into the force queue's head registers; 8
                endpoints); shift the same hold; TT passes
    clocks      port skew 78.4 ps at SS against 44.4 ps (head_data[19] at
                828.6 ps, mean 750.3 ps), 68.5 ps TT, 62.6 ps FF; 71 of 576
                port registers over; clock-pin slew 80.1 ps at TT against 60
                ps (scan_link[4])
    electrical  263 pins over the 320 ps slew limit at SS (worst 519.6 ps),
                33 at TT, 18 at FF

top-19 in sign-off: setup -92.4 ps (210 endpoints), hold -28.1 ps FF (44
endpoints), port skew 78.9 ps, 299 slew pins at SS.

Changes after top-21
====================

- Commit ada754c: the ECO round keeps the cells that the level's settings name
  in ``eco_repair_dont_use`` out of its repair_design and setup repair, and
  frees them for the hold repair after it; the top names BUFx2 and BUFx3. The
  top runs two ECO rounds (``flow/shehnai_desc/eco_rounds``). The tile's ECO
  stages no longer list ``flow/tcl/port_balance.tcl``, which the tile's
  settings never source.
- Commit 98e296e: a late port register group out of reach of every tile clock
  pin is fed through delay buffers from a net higher up its own branch, the
  lowest whose driver lies within reach (150 um) and whose arrival is at
  least 25 ps before the mean; a chain's last stage stands at the group.
  The ECO round's balance run alone on top-21's final database (SS
  extraction, no wire on the new nets) hung ten force queue head register
  groups (+40.3 to +83.0 ps) on ``clkbuf_5_4_0_clk_regs``, two levels above
  their leaves, 75 um away, and one other group on ``clkbuf_5_3_0_clk_regs``:
  all within -6.7 to +10.6 ps of the mean in that view. No run has routed it.
- Commit 071ca43: the port balance ends with the register clock pins' slew:
  a pin over ``clock_pin_slew_limit`` (55 ps at SS at the top) gets a
  clock buffer of its own beside it. On top-21's final database it finds
  scan_link[4] alone (87.6 ps at SS; sign-off 80.1 ps at TT against 60 ps).
- Commit e35e77f: a branch tap must come at least 60 ps before the mean. The
  tree stage on top-18's placement (tile-10c's views, the flow copied from
  the working tree, 4 threads) with 25 ps fed the head registers from the net
  one level up their branch and left them +56 to +60 ps after the mean (a
  BUFx2 stage with its estimated wire took about 83 ps); with 60 ps they are
  fed from two levels up and land +0.2 to +4.8 ps from it, and the 578 port
  registers span -19.7 to +33.3 ps (-19.9 to +64.3 ps with 25). A third try,
  raising a group still late one net further up after measuring, left three
  of six groups late for a reason not found, and is not in the flow.

top-25b: that tree stage (e35e77f's flow) and the global route after it (6
threads), on top-18's placement with tile-10c's views. Tree stage: SS setup
-0.1 ps, hold +19.7 ps SS and +5.0 ps FF. Global route: 676 congested places
(top-18: 671), SS setup -86.0 ps, TNS -5,321 ps, FF hold -26.6 ps (top-18 at
global route: -76.6 ps SS setup); no repair there, since the route overflows.
Its worst setup paths: the weight store's write enables (access_row[1], an
SDFHx1 driving 21.7 fF with 283 ps of slew, then BUFx2 stages) and, -85.8 ps,
a register into the force queue's head_data[12], now clocked at the mean
(NAND2x1 and OA211x2 stages on 12.7 and 17.9 fF). Both wait for the ECO
round's repair. Not routed further.

Flat timing's partly annotated nets (DR25, DR26)
================================================

top-19's flat timing had put the tiles' registers 36.9 ps before the top's
(midway between early and late at SS), while the flow's tile balance read
them within -7.9 to +14.5 ps of the top's mean. Probe sessions on top-19's
final databases (SS, func; scripts outside the repository):

- The top with the tiles' views, as the flow and sign-off time it: the tiles'
  clock pins at 491.4 to 519.5 ps (late), the top's 8,429 registers at 797.3
  ps late.
- Flat, both netlists, every extraction read once: the first cells after
  each tile's clock pin at 490.4 to 517.9 ps (within 2 ps of the views
  session); the tiles' registers at 797.9 to 823.5 ps late, 809.6 ps in the
  mean, 707.7 ps early, 758.7 ps midway; the top's at 797.3, 703.8 and 750.6
  ps.
- The tile alone from its pin: 289.9 ps late and 249.2 ps early with an ideal
  edge (its clock summary), 308.0 and 265.8 ps with 80 ps of slew at the pin,
  which is what the pins see in the flat session (73 to 94 ps).
- The same flat session after reading the top's extraction again, as
  ``tools/flat_timing.tcl`` did after its constraints: the tiles' registers at
  762.3 ps late, 664.8 early, 713.6 midway (flat timing's figure), the top's
  unchanged, and report_parasitic_annotation then finds 3,743 partly
  annotated drivers, none before.

So the tiles' registers on top-19 lie 8.1 ps after the top's midway, and the
36.9 ps (and top-18's 65.4 ps) came from flat timing's second read. Every
flat timing figure of a routed top before commit 9d22145 was timed with the
nets across the tiles' pins partly annotated. A second read_spef on the tile
alone (no -path) left its first extraction in place (same mean, same
slack), so the fault lies in reading the top's file again over the copies'
stitched nets.

Commit 9d22145: flat timing reads every extraction again in the first read's
order and checks the annotation after each read. With tile 7's extraction
lacking its clk net, on top-19's routed data, it stops::

    FAIL parasitics (read): 1 loaded drivers (or more) have no parasitics, first clock_delay_27/Y
    FAIL parasitics (read): 1 drivers are partly annotated

The same bad input on the placed views is in ``make flat-timing-bad``, which
has not run since the change.

Flat timing of top-21 with the fix (``tools/flat_timing.tcl`` at 9d22145,
func, top-21's and tile-10c's final netlists and extractions; a first attempt
was ended by the out-of-memory handler beside the tile's ECO route), SS, 38
minutes::

    clock mean all:   759.6 ps over 131,325 registers
    clock mean top:   750.3 ps over   8,429 registers
    clock mean tiles: 760.2 ps over 122,896 registers
    all           setup WNS -120.3 ps, TNS -785.9 ps (nbr_data[43] into the
                  load distributor's head register)
                  hold  WNS +16.1 ps (inside tile 9)
    into tiles    setup -7.2 ps (open_pipe[0] to tile 9's reset register),
                  hold +124.0 ps
    out of tiles  setup +77.9 ps, hold +70.4 ps

FF, 26 minutes::

    clock mean top:   466.5 ps, tiles: 471.2 ps
    all           setup WNS +60.0 ps
                  hold  WNS -5.9 ps (force_ready into the force queue's
                  head_data[126], one endpoint)
    into tiles    hold +54.6 ps
    out of tiles  hold +26.0 ps

With every net annotated, hold across the tiles' pins is met at SS and FF
(top-19 with the fault: -43.2 ps and -41.9 ps out of the tiles), and the
tiles' registers come 9.9 ps (SS) and 4.7 ps (FF) after the top's. Shift mode
was not run on top-21.

The tile's views (DR27)
=======================

The tile that ``make signoff`` built (below) has the same netlist, GDS and
extractions as tile-10c, but its Liberty views differ: res_valid's
clock-to-output at SS reads 392.8 ps at 1.44 fF and 624.6 ps at 92.16 fF,
tile-10c's 365.1 and 596.9 ps. The views stage now writes the tile's clock
summary, which times the tile, before write_timing_model; tile-10c's views
were written before the summary existed. Probe sessions on the tile's final
database (SS, the views stage's SDC and extraction): writing the model after
any timing query (the summary, or a report_checks) gives 392.8 ps; the tile
timed with the load set before the extraction is read again gives 387.2 ps
at 1.44 fF and 640.2 ps at 92.16 fF, and 382.6 ps unloaded. So tile-10c's
views, which every top run through top-21 took, read that arc 22 to 43 ps
early, and the new views 5.6 ps late to 15.6 ps early.

``tools/check_views.tcl`` now makes that comparison for every output with a
clock-to-output table (133 on the tile), at the tables' first and last load
(1.44 and 92.16 fF), within 20 ps (``make check-views``, each corner;
``make check-views-bad``). Runs on the ``make signoff`` tile::

    SS view            266 pairs, 2 over: scan_out[2] -32.6 ps and
                       scan_out[1] -49.7 ps at 92.16 fF
    TT view            266 pairs, 2 over: scan_out[2] -25.0 ps and
                       scan_out[1] -47.1 ps at 92.16 fF
    FF view            266 pairs, 2 over: scan_out[2] -23.7 ps and
                       scan_out[1] -53.6 ps at 92.16 fF
    SS view 10% early  fails (res_valid -33.7 ps at 1.44 fF)
    tile-10c's SS view 150 of 266 pairs over, worst -79.3 ps

So the check fails on the present views too, at the heaviest load only.

``make signoff``
================

``make signoff NUM_CORES=8`` was started on the main build folder in a
worktree at 2c2fc72 and restarted at ada754c and 98e296e as those commits
landed. The tile's stages ran again from global placement (their scripts had
changed); its detailed route reproduced tile-10c's database exactly (the
extraction stage after it found its inputs unchanged). Its first ECO round's
route was ended by the out-of-memory handler in its round 1 (the router at
19.4 GB beside a flat timing session and a CI run), so that ``make signoff`` went on
to the tile's sign-off on tile-10c's older files; it was stopped and started
again at 98e296e. The tile then went through both ECO rounds (67 and 11
changed cells, each route to no violations after a DRT-1231 restart in the
first), its final stage (SS setup +6.9 ps, hold +16.1 ps SS and +4.2 ps FF,
68,084 cells, as tile-10c), GDS, views and hand-off files by 16:27. The
tile's sign-off and the top's stages were then started apart (the tile's
``signoff run -j 4`` and ``make views-top handoff-top NUM_CORES=12`` at
909ef45), so that the top need not wait for the tile's sign-off; the top's
first try at its placement was stopped when DR27 was found, and started
again on the same views. The tile's sign-off ended with SIGNOFF PASS (27
checks passed, 62 minutes, -j 4); the top's stages had reached global route
when this record was written.
