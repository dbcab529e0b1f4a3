=========================================
top-3: channel stages, around the adopted tile
=========================================

``make -j2 place-top`` on commit c221547: the five channel stages and the
pipelined result merge of commit bbd00a8, the top's setup repair on
estimated parasitics, and the 119.61 um tile of tile-7 (die 777.6 x
518.4 um). The flow's own report keeps ``scan_en`` free; the func figure
below comes from a separate session on the placed database with the func
constraints (``scan_en`` and ``test_mode`` at 0), as sign-off times it.

.. image:: top-3-placement.png
   :width: 600

::

    flow report (test controls free)    cells 46904   area_um2 236182.1
                                        wns_ps -2762.1
    func                                FUNC wns_ps -197.7 tns_ps -5699.6
    scan_out[1] (output)                  417.00  614.69 -197.69 (VIOLATED)
    u_reg_port.read_hold[4]$_DFFE_PP_/D   838.12 1021.23 -183.11 (VIOLATED)
    u_channel_southwest.ld_data[55]$_DFF_P_/SI  813.82  873.08  -59.25 (VIOLATED)

- Every path between the hub and the tiles now meets. What fails is inside
  the hub or at the scan ports: the register read mux into ``read_hold``
  (the weights sit in the hub, the mux near the west edge) and the scan chain
  ends, which the stitcher left far from their west-edge pins.
- The flow figure of -2.76 ns is the free ``scan_en`` net, which no sign-off
  mode times at 888 ps.
- The next commit registers the read data in the weight store, registers the
  write permission, gives each hub unit its own reset copy, moves the port
  buffers onto their pins and orders the chains toward their pins. On the
  older tile views it took the func WNS from -283.3 ps to -77.0 ps; its run
  on this tile is top-4.
