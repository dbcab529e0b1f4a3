=======================================
top-2: the top around the tile-5 tile
=======================================

A clean clone of commit 3300c69 was taken through ``.ci/run`` (the CI dry run:
10 steps passed, 0 failed, in about 50 minutes on 4 threads, without the
mutants). Its top placement uses the 130.68 um tile of tile-5, so the slot
pitch is 138.24 um and the die 829.44 x 552.96 um.

.. image:: top-2-placement.png
   :width: 600

::

    cells 51116
    area_um2 279501.8
    wns_ps -2177.6
    tns_ps -9939494.7

- The causes are those of top-1, over longer distances: the result merge and
  the broadcast, load and select paths cross up to about 550 um in one cycle,
  and the placement stage only runs ``repair_design`` on wire estimates.
- The flow's own report also lists paths from the free ``scan_en`` (for
  example -199.2 ps into ``u_reg_port.cap_wdata[0]``), which no sign-off mode
  times at 888 ps.
- The top's placed trial target (-44 ps) is not met. The fix under way is a
  channel register on every tile's broadcast, load and select path and a
  pipelined result merge, with timing repair in the top's placement stage.
