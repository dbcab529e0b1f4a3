==============================
top-1: first top placement
==============================

The top (38,352 synthesized cells of its own, 4,818 um2, with ``desc_tile``
as a black box) was placed in the L-shaped die of 777.6 x 518.4 um on the
129.6 um slot pitch of tile-1, with the sixteen tiles in the plan's slots and
orientations. Every floorplan check passes (pitch, 11.88 um channels, slots,
orientations, pin sides, 9 chains). Timing-driven global placement stopped in
the placer's own repair (RSZ-2008 on the ``reg_write`` port buffer), so the
top uses plain placement followed by ``repair_design``.

.. image:: top-1-placement.png
   :width: 500

The first estimate was -2,874 ps, from a broadcast net driven by one inverter
across the die. With repair limited to 150 um wires it came to -1,497 ps
(TNS -848 ns). The remaining paths are the result merge and the broadcast,
load and select paths from the hub registers to the far tiles, which sit about
500 um from the hub because the tile is 2.3 times its planned size. One cycle
of 888 ps cannot carry them. The plan allows a channel register on every
tile's path, so the next step is a channel register on the broadcast, load and
select paths and a pipelined merge of the results, with the sequencer's
credits updated.
