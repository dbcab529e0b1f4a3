=========================================================
top-7 and top-8: weight store held in the hub, feed pins
=========================================================

``make place-top NUM_CORES=4`` on 9f65cb3 with the changes of top-5 and one
more, around the tile of tile-8. The func figures come from a separate
session on the placed database, as in top-4.

- Held store (top_floorplan.tcl, ``hub_blocks`` in the top's settings). The
  floorplan places the weight store's 2,177 flops evenly over the box
  x = 2P to 2.5P, y = 1.2P to 1.8P, the west part of the hub, and holds them
  (FIRM) through the first global placement, as it does for the channel
  stages. Both now go through one procedure, ``hold_cells``. The cells are
  released before repair, as before.
- top-7 keeps the west pins of top-5 (feed at y = P, register port at
  y = 2P). top-8 takes the pins of top-6 (feed at y = 2P, register port at
  y = P).

The tile was not rebuilt. scan_stitch.tcl changed only behind a setting
that the tile does not set, so the tile's global placement stage keeps its
database, and only the hash of its inputs was renewed. The top synthesizes
to 36,039 cells of its own, as in top-5.

::

    global placement repair   top-7  -295.3 ps, 132 endpoints -> -15.4 ps, 31 (RSZ-0062)
                              top-8  -237.3 ps, 130 endpoints -> +0.6 ps, 0
    flow report (test controls free)  top-8 cells 42054  area_um2 235833.5  wns_ps -1957.3
    top-7  FUNC wns_ps -18.0 tns_ps -470.5, 31 failing endpoints
    top-8  FUNC wns_ps 1.4 tns_ps 0.0, 0 failing endpoints, hold +11.6 (ideal clocks)
    Startpoint: nbr_data[28] (input port clocked by clk)
    Endpoint: u_load_dist.u_nbr_in.head_data[28]$_DFFE_PP_
     400.0 ^ nbr_data[28] (in)             (0.0, 253.8)
     447.7 ^ input275/Y (BUFx2)            (0.1, 253.5)
     512.5 ^ wire6035/Y (BUFx16f)          (55.0, 253.5)
     582.3 ^ wire6034/Y (BUFx16f)          (139.9, 253.3)
     648.9 ^ wire6033/Y (BUFx12f)          (224.9, 252.7)
     764.0 ^ _40388_/Y (AO21x1)            (318.3, 251.9)
     830.6 ^ _56786_/Y (OA21x2)            (355.6, 249.5)
     832.1   data required time
       1.4   slack (MET)

.. list-table::
   :header-rows: 1

   * - start -> end
     - top-4
     - top-7
     - top-8
   * - selects -> ``u_weight_store.acc_rdata``
     - -123.0
     - +162.5
     - +92.6
   * - selects -> weight write enables
     - -4.8
     - +145.8
     - +108.5
   * - ``u_sequencer.issue_row`` -> ``u_weight_store.row_data``
     - -45.8
     - +240.0
     - +177.1
   * - ``nbr_ready``
     - -37.6
     - -11.5
     - +37.1
   * - chain ends -> ``scan_out``
     - -45.3
     - +114.6
     - +113.2
   * - ``scan_in`` -> first flop of a chain
     - -10.5
     - +200.7
     - +200.4
   * - ``nbr_data`` -> neighbor input buffer
     - -0.1
     - -18.0
     - +1.4
   * - hub broadcast -> channel stages
     - 
     - +400.0
     - +413.0
   * - whole top, func WNS (failing endpoints)
     - -123.0 (56)
     - -18.0 (31)
     - +1.4 (0)

- With the store held, its read and write paths stay inside a box of about
  65 by 78 um and keep 90 to 240 ps. The register port's ``clk`` half
  follows the store, and the address now crosses the die on the
  ``reg_clk`` to ``clk`` path, which has a delay bound of 888 ps and keeps
  249 ps of it.
- With the feed pins at y = P (top-7), ``nbr_ready`` and the neighbor
  inputs run between the pins and the input buffer, which the placer puts
  in the hub's upper half (y = 206 um), and miss by 12 and 18 ps. At y = 2P
  (top-8) both run straight west, and ``nbr_ready`` keeps 37 ps. top-8
  meets the trial target (-44 ps) and closes func at placement.
- The thinnest path of top-8 is the neighbor input into the input buffer's
  head register, which the placer puts in the hub, 355 um from its pins.
- top-8 leaves no margin for the clock tree and routing, because repair
  stops at zero slack (top-9).
