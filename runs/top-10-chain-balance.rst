=====================================
top-10: scan chains balanced by length
=====================================

``make place-top check-floorplan NUM_CORES=4`` on the top-9 RTL and flow, with the chains cut by
flop count. Until this run the stitcher cut the y-sorted units of each clock into equal numbers,
and a tile's chain (about 1,920 flops) counted as one unit, so the chains on clk held 47,119,
1,057, 1,057, 1,057, 31,765, 1,057, 1,060 and 47,112 flops, as the scan shift simulation of the
top-9 netlist showed. The top's settings now give ``block_chain_length``, and the bands are cut
where the running flop count passes each eighth of the total. The tile's stages are unchanged:
its global placement was run again on the new scripts and gave the same database.

::

    scan stitch: chain 0 on clk, 11 units
    scan stitch: chain 1 on clk, 11 units
    scan stitch: chain 2 on clk, 3155 units
    scan stitch: chain 3 on clk, 1599 units
    scan stitch: chain 4 on clk, 521 units
    scan stitch: chain 5 on clk, 3099 units
    scan stitch: chain 6 on clk, 68 units
    scan stitch: chain 7 on clk, 10 units
    scan stitch: chain 8 on reg_clk, 86 units
    check_floorplan: all checks passed (9 chains, 8,566 of 8,566 scan elements on a chain)
    FUNC wns_ps 16.4 tns_ps 0.0

A unit here is a top flop or a tile chain, so chains of about ten units are eight tile chains
and a few top flops. The scan shift simulation was not run again on this netlist. Func timing
was judged in a separate session on the placed database, as in top-4: +16.4 ps, against +17.6 ps
in top-9.
