==============================================================
top-5 and top-6: one-hot register selects, chain ends at pins
==============================================================

``make place-top NUM_CORES=4`` on 9f65cb3 with the changes below, around the
tile of tile-8. The func figures come from a separate session on the placed
database with the func constraints (``scan_en`` and ``test_mode`` at 0) and
placement parasitics, as in top-4.

- Register access (``weight_store``, ``reg_port``). The port no longer keeps
  a ``clk`` copy of the address. It passes the captured address and the
  access start (``acc_load``) to the store, which decodes the address at that
  edge into one-hot selects: twenty rows, eight weights in a row, and one
  flop for each other register. The read word is an AND-OR under these
  selects, and each of the 160 write enables is a row select and a lane
  select. The read latency and the acknowledge timing are unchanged.
- Broadcast row (``sequencer``). ``issue_row`` leaves the sequencer one-hot,
  so the store's row read is an AND-OR of twenty rows as well.
- Chain ends (scan_stitch.tcl, with ``scan_ends_at_pins`` in the top's
  settings). Every chain starts and ends on the single top flop nearest its
  own ``scan_in`` and ``scan_out`` pin, taken out of the bands before they
  are cut. Synchronizer stages are never taken. The tile does not set the
  option and stitches as before.
- top-6 only: the neighbor feed pins and the register port pins trade
  channels on the west edge, so the feed enters at y = 2P, level with the
  hub's upper edge, and the register port at y = P.

The top synthesizes to 36,039 cells of its own (41,005 in top-4, size bar
42,000), because the two 160-way mux trees became AND-OR planes. The bench
(``signoff run signoff/shehnai_desc.toml --only lock,design,bench``) passes
14 of 14 items, atom_cycles 335.25.

::

    top-5  FUNC wns_ps -60.7 tns_ps -578.8, 83 failing endpoints
    Startpoint: u_weight_store.access_row[7]$_DFFE_PP_
    Endpoint: u_weight_store.acc_rdata[0]$_DFFE_PP_
      76.4 v access_row[7]/QN
     134.2 v load_slew2016/Y (BUFx16f)     (80.0, 254.6)
     292.9 v _47095_/Y (BUFx12f)           (257.5, 254.6)
     370.5 v _48513_/Y (AO21x2)            (277.7, 249.5)
     670.1 v _48514_/Y (OA211x2)           (36.6, 251.6)
     780.2 v _48611_/Y (AND4x2)            (168.6, 253.5)
     888.2 ^ _48612_/Y (AOI21x1)           (4.1, 266.5)
     827.6   data required time
     -60.7   slack (VIOLATED)

    top-6  FUNC wns_ps -101.8 tns_ps -208.4, 10 failing endpoints
    Startpoint: u_weight_store.access_row[16]$_DFFE_PP_
    Endpoint: u_weight_store.weight[135][9]$_DFFE_PP_
     154.8 ^ wire4305/Y (BUFx6f)           (149.8, 121.2)
     420.4 ^ wire1590/Y (BUFx16f)          (177.4, 123.7)
     554.0 ^ _43062_/Y (OR2x4)             (80.6, 120.2)
     676.5 ^ _43065_/Y (BUFx2)             (128.1, 88.6)
     886.3 ^ _43072_/Y (AOI21x1)           (217.2, 124.5)
     -101.8   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - start -> end
     - top-4
     - top-5
     - top-6
   * - address or selects -> ``u_weight_store.acc_rdata``
     - -123.0
     - -60.7
     - +0.8
   * - address or selects -> weight write enables
     - -4.8
     - -26.1
     - -101.8
   * - ``u_sequencer.issue_row`` -> ``u_weight_store.row_data``
     - -45.8
     - +11.5
     - +0.8
   * - ``nbr_ready``
     - -37.6
     - -1.1
     - +1.7
   * - chain ends -> ``scan_out``
     - -45.3
     - +131.9
     - +115.5
   * - ``scan_in`` -> first flop of a chain
     - -10.5
     - +275.2
     - +200.4
   * - ``nbr_data`` -> neighbor input buffer
     - -0.1
     - 0.0
     - +16.2
   * - whole top, func WNS (failing endpoints)
     - -123.0 (56)
     - -60.7 (83)
     - -101.8 (10)

- The chain ends are closed with more than 100 ps to spare. In top-5 they
  are register port and read flops at the west edge, in top-6 flops of the
  northwest channel stage, about one pitch from the test pins.
- The selects start from flops now, but the weight store itself lies in the
  channel between tile rows 1 and 2, from the west edge into the hub (x = 4
  to 290 um at y = 250 um), pulled there by the write data and the selects
  from the register port. The read path of top-5 crosses that channel twice
  in one cycle. In top-6 the register pins sit at y = P, the store moved
  into that channel instead, and one write enable crossed it three times.
  The store must be kept in the hub (top-7 and top-8).
- ``nbr_ready`` passes in both without a change of its own, but top-5 still
  runs from the synchronizer at the hub's upper edge down the hub and then
  west in the channel at y = P (about 480 um). In top-6 it runs straight
  west at y = 2P.
- The flow's own report (test controls free) gives -4,061 ps in top-5 and
  -1,972 ps in top-6, all on the free ``scan_en`` net, which no sign-off
  mode times at 888 ps.
