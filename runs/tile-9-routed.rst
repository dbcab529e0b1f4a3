====================================================
tile-9: desc_tile through clock tree, routing and GDS
====================================================

The placed tile of tile-8 was taken through the new stages (``make final-tile views-tile``,
8 threads): clock tree with setup and hold repair at SS and FF, global route on M2 to M6 with
repair, detailed route, fill, extraction per corner, GDS and views. Then ``signoff run
signoff/desc_tile.toml`` ran in full (6 cores, 68 minutes) on that database.

.. image:: tile-9-route.png
   :width: 500

Stages
======

- Clock tree. BUFx12 tree with clock wires estimated on M5. Eleven clock nets: the root with
  nine clock gates, 529 free flops, 5,616 flops behind the stall gate and eight accumulator rows
  of 192. Flop insertion at SS 292 to 372 ps, at FF 168 to 216 ps. Setup repair went from -25.0
  to +0.3 ps. Hold repair added 2,004 buffers (shift paths into SI and the ports' 0 ps minimum
  budget).
- Global route. No overflow. Usage M2 51.6%, M3 44.7%, M4 25.3%, M5 7.4%, M6 2.6%. Setup on
  global-route parasitics -38.2 ps before repair, -0.6 ps after.
- Detailed route. Seven iterations (19,316, 1,997, 1,275, 30, 1, 1, 0 violations), 69 minutes,
  peak 19.9 GB. A first attempt was stopped by the kernel's out-of-memory killer while other jobs
  shared the machine. 306,905 um of wire.
- Extraction with OpenRCX: SS setup WNS -12.3 ps (TNS -69.0 ps), FF hold -0.5 ps. 68,019 cells,
  9,177 um2.
- Views. One session a corner, SDC without driving cells. Clock tree path in the views at SS
  249 to 325 ps, at FF 151 to 185 ps.

Sign-off
========

::

    PASS  lock, design, bench, coverage, mutants, size
    PASS  placement, macros, grid, routing, antenna, power, ir, drc, lvs
    PASS  equiv, rtl, crossings, gatesim, corners, parasitics, clocks, sdc, constrained, exceptions
    OPEN  slack       setup/func/SS -12.3 ps, 15 of 15,369 endpoints
                      (ctrl/lane_index[0] -> array/lane[4].multiplier/a_q[0])
                      hold -3.5 ps at FF, 1 endpoint (scan_in[0] -> ctrl/weight[85]/SI)
    OPEN  electrical  6 pins over the 320 ps slew limit (worst 341 ps, array/place5074/A)
    OPEN  structure   unread inputs bc_sched[14], bc_sched[15], test_mode (now listed under
                      [[allow]] with their reasons)
    OPEN  record      no row in runs/signoff.csv yet
    figures: power_mw 25.86 (leakage 0.227 at TT), ir_drop_pct 0.49, drc_violations 0,
             utilisation_pct 66.9, cell_area_um2 9,176.9, wire_length_um 306,905

The pending rows of every check that passed were removed. ``rtl`` notes that 237 of 23,424
compare points rest on 20,000 random cycles instead of a proof (the pass-2 multiplier's
product bits). ``drc`` ran the deck on 36 of the die's 144 windows, and lists 13,042 markers in
14 rules that stock blocks break too, which it does not judge.

Next
====

A route repair stage (``5_3_route_repair``, flow/tcl/route_repair.tcl) repairs setup, hold and
slew on the extracted tile and reroutes only the touched nets. Its first run reached +6.0 ps
setup and +5.0 ps hold before the incremental route, and stopped there on a congestion error
(the session had not set the routing layers); that is fixed in the script, and the stage has not
yet completed a run. ``make final-tile`` now reads its database.
