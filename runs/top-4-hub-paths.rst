==========================================
top-4: the hub's own paths, around the tile of tile-8
==========================================

``make -j2 place-top`` on commit 27b2008 (registered register read, reset
copies, port buffers on their pins, chains ordered toward their pins), with
the tile of tile-8. The top synthesizes to 41,005 cells of its own (size bar
42,000). The func figure comes from a separate session on the placed
database with the func constraints (``scan_en`` and ``test_mode`` at 0).

.. image:: top-4-placement.png
   :width: 600

::

    flow report (test controls free)    cells 47246   area_um2 236190.8
                                        wns_ps -2715.2
    func                                FUNC wns_ps -123.0 tns_ps -1313.7
    u_weight_store.acc_rdata[10]$_DFFE_PP_/D  837.43  960.46 -123.03 (VIOLATED)
    u_weight_store.row_data[1]$_DFF_P_/D      822.64  868.40  -45.76 (VIOLATED)
    scan_out[0] (output)                      417.00  462.34  -45.34 (VIOLATED)
    nbr_ready (output)                        461.00  498.61  -37.61 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - run
     - func WNS (ps)
     - func TNS (ns)
     - failing endpoints
   * - top-3 (c221547)
     - -197.7
     - -5.70
     - many (read mux, scan ends)
   * - top-4 (27b2008)
     - -123.0
     - -1.31
     - 56

- The trial target (-44 ps) is missed by 79 ps. The worst paths are the
  register read into the store's new read register: the address bit fans out
  across the 160 weights through about 500 ps of buffer tree. Next come one
  row-read bit, two chain ends at ``scan_out`` and ``nbr_ready``.
- Fixes not yet tried: several copies of the access address register, each
  serving part of the weights, or a registered one-hot row select; repeaters
  on the ``nbr_ready`` net; a chain order that keeps the southwest channel
  stage away from the chain ends.
- The flow figure of -2.7 ns is the free ``scan_en`` net, which no sign-off
  mode times at 888 ps.
