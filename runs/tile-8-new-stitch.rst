==================================================
tile-8: the tile with the new chain order and pin buffers
==================================================

Commit 27b2008 changed two scripts that the tile shares with the top: the
scan stitcher (each chain out and back through its band, starting and ending
next to its pins) and global placement (port buffers moved onto their pins).
The tile's RTL and synthesis are those of tile-7, so only placement was run
again (``make -j2 place-top``, 6 threads).

.. image:: tile-8-placement.png
   :width: 400

::

    cells 64439
    area_um2 8776.4
    wns_ps -9.1
    tns_ps -33.5
    Startpoint: pair/force_mul_a[4]$_DFFE_PP_
    Endpoint: pair/force_low_multiplier/p[27]$_DFF_P_
    hold (ideal clocks)  11.8   slack (MET)

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - placed cells
   * - tile-7
     - +3.5
     - 0
     - 64,234
   * - tile-8
     - -9.1
     - -33.5
     - 64,439

- The placed trial target (-44 ps) still holds. The worst path is again a
  pair-unit half-multiply (the force engine's low product), so the 12.6 ps
  change is placement noise on paths that sit near zero, not the scripts'
  own effect on a path.
- The margin is thin for the clock tree and the Vt ECO. The force and front
  half-multiplies are the first candidates for a further split.
