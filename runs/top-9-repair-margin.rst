=======================================
top-9: setup repair with a 20 ps margin
=======================================

``make place-top NUM_CORES=4`` on 9f65cb3 with the changes of top-8 and a
margin for setup repair at the top: ``repair_timing -setup -setup_margin``
with ``setup_repair_margin`` at 20 ps (global_place.tcl and the top's
settings). In top-8 repair stopped as soon as the last endpoint reached zero,
and the neighbor inputs kept only 1.4 ps. The tile takes the timing-driven
branch of global_place.tcl, which this does not touch, so the tile was not
rebuilt and only the hash of its stage inputs was renewed. The func figures
come from a separate session on the placed database, as in top-4.

.. image:: top-9-placement.png
   :width: 600

::

    global placement repair   -237.3 ps, 147 endpoints -> +20.1 ps, 0
    flow report (test controls free)  cells 42057  area_um2 235834.1  wns_ps -1957.3
    func   FUNC wns_ps 17.6 tns_ps 0.0, 0 failing endpoints, hold +11.6 (ideal clocks)
    shift  SHIFT wns_ps 248.9 tns_ps 0.0, hold +11.6
    Startpoint: u_core_reset.stage2$_DFF_P_
    Endpoint: force_valid (output port clocked by clk)
      81.3 v u_core_reset.stage2$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     140.5 v rebuffer6097/Y (BUFx5_ASAP7_75t_L)
     220.0 v _37446_/Y (OR3x1_ASAP7_75t_R)
     242.2 ^ _37447_/Y (INVx2_ASAP7_75t_R)
     274.9 ^ load_slew774/Y (BUFx12f_ASAP7_75t_R)
     328.5 ^ wire773/Y (BUFx6f_ASAP7_75t_L)
     397.9 ^ output640/Y (BUFx2_ASAP7_75t_L)
     417.0   data required time (444 ps output budget)
      17.6   slack (MET)

.. list-table::
   :header-rows: 1

   * - start -> end
     - top-4
     - top-8
     - top-9
   * - selects -> ``u_weight_store.acc_rdata``
     - -123.0
     - +92.6
     - +92.6
   * - selects -> weight write enables
     - -4.8
     - +108.5
     - +108.5
   * - ``u_sequencer.issue_row`` -> ``u_weight_store.row_data``
     - -45.8
     - +177.1
     - +177.1
   * - ``nbr_ready``
     - -37.6
     - +37.1
     - +28.4
   * - chain ends -> ``scan_out``
     - -45.3
     - +113.2
     - +113.2
   * - ``scan_in`` -> first flop of a chain
     - -10.5
     - +200.4
     - +200.4
   * - ``nbr_data`` -> neighbor input buffer
     - -0.1
     - +1.4
     - +20.1
   * - whole top, func WNS (failing endpoints)
     - -123.0 (56)
     - +1.4 (0)
     - +17.6 (0)

- Repair resized 48 cells (21 in top-8), inserted 4 buffers and cloned one
  gate. The placed top has 3 cells more than top-8.
- The trial target of -44 ps is met with 62 ps to spare, and func is closed
  at placement with 17.6 ps. The worst paths are now the port paths from the
  core reset synchronizer (``force_valid``, ``nbr_ready``) and the neighbor
  inputs, which cross 355 um from the west pins to the input buffer in the
  hub.
- Not checked: routing congestion in the held box and in the channels, the
  clock tree, hold with real clocks, the clock-domain crossing check (it
  needs the routed netlist), and flat timing with the tile's clock
  insertion.
