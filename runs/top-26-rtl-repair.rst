======================================================================
top-26: three repairs of the top's RTL, shift constraints, a new layout
======================================================================

Three faults of the top's RTL were shown by failing cases, and the shift
constraints of both levels were found to stop the clock at every clock
gate. The RTL repairs are in commit c58fc4e, the constraints in 53b1ee2.
The block is laid out again from that RTL (top-26, on the tile rebuilt as
tile-11); this record gives the testbench runs, the checks on the new
constraints and how far the layout got.

Force reads across a batch end
==============================

The last slot's 16 force reads are issued while the next batch runs, and
they wait for force queue credit. With ``force_ready`` held low from slot
63's first beat for 2,000 cycles, the reads were still waiting when the next
batch reached its drain. Drain and read steps then met in one cycle, the
issued tile followed the drain and that force read was never issued. The
result merge tells descriptor beats from forces only by counting them (128,
then 1,024), so it pushed the next batch's first descriptor beats into the
force queue, where they left as forces. A stop with enable cleared and a
restart before the held beats had left did the same.

A drain step now waits until the merge has taken the last force of the
previous batch: the merge's result kind goes to the sequencer through a
register, and the drain is held while it says forces. Holding the drain
only while force reads were still to be issued would let a drain step go
out while the merge still counted forces in flight.

STATUS at a batch end
=====================

The sequencer drops ``busy`` at the batch end and raises ``batch_done`` at
the same edge, and the weight store steps the count one edge later, while
``STATUS`` took the live ``busy``. A read in that cycle returned stopped
with the old count (``0x00020004`` after two batches at a stop). The busy
and stopped bits of ``STATUS`` now follow ``busy`` one cycle late, so every
field changes at the count's edge. Write permission still follows the live
value.

reg_rdata across a reset
========================

The read word loaded on the acknowledge's rise at every ``reg_clk`` edge,
while ``reg_ack`` was masked by the synchronized resets from edge 2 of a
reset. At edge 2 the word loaded with the acknowledge hidden, and at edge 3
it loaded while the handshake was being cleared. The word and the
acknowledge now load together, only at an edge that finds both resets
released, and ``reg_ack`` is the acknowledge flop itself. It can still rise
after edge 1 or 2 of a reset, with its word, and is low after edge 3. The
testbench's reset checks judged ``reg_ack`` from edge 3 and now judge it
from edge 4, which is the rule that the interface specification states.

Testbench runs
==============

Three runs were added (``force_hold``; ``status_edge`` and ``rdata_reset``
share one run, since sign-off takes at most 12), and a monitor that
``reg_rdata`` changes only where ``reg_ack`` rises joined every run.
``signoff run signoff/shehnai_desc.toml --only bench``::

    present RTL    16 of 16 items passed, 44 s
    RTL before     11 of 16: force_hold (descriptor batch 1 atom 0 beat 0:
                   got ffd8feb9..., expected fff000d0...), status_edge
                   (status 00050004 at the end of batch 5, expected
                   00050001 or 00060004), reset_core, reset_reg and
                   reset_both (reg_rdata changed without a rising reg_ack)

``status_edge`` places one read per batch end in each ``clk`` cycle from 37
to 42 after slot 62 of tile 0 left, and fails unless the first read returns
the word from before the batch end and the last the word from after it.
``rdata_reset`` asserts ``reg_rst_n``, both resets or ``rst_n`` 7 to 16 ns
after a held weight read's request in 100 ps steps (273 cases).

``--only lock,design,bench,coverage,mutants`` on the present RTL and
testbench: at the top design, bench (16 of 16), coverage (99.85% of lines,
the sequencer's default arm the only line left, as before) and mutants pass
(18 minutes); the survivors are of the kinds listed in
``bench-mutants.rst`` (a clock-gate clock inversion, the pair unit's force
copy and three MAC-array load enables). At the tile the same four pass,
one survivor (``valid_4``'s reset value, listed there).

Shift constraints
=================

Both shift SDCs held ``scan_en`` at 1 on the port. OpenSTA passes no clock
edge through an ICGx1 whose SE pin is held at 1, so every register behind a
clock gate had no clock in shift mode, and most of the tile's flops sit
behind one. The constant now goes on the SE pins of the scan flops, the
gates' SE pins stay free with their gating checks, and ``scan_en`` has the
shift budget of the other test inputs. Early sign-off (``--early``, ideal
clocks) passes sdc, constrained and exceptions on the present tile's
placement and on the top's synthesized netlist.

Layout
======

The build folder of earlier sessions was gone, so both levels start from
synthesis. tile-11 is ``make views-tile handoff-tile NUM_CORES=8`` on the
present files (the tile's inputs are those of commit a0d31f5), 23:47 to
05:22. It came out as tile-10c: the same two ECO rounds (67 and 11 changed
cells), each ECO route restarted once after DRT-1231 on an untouched pin
(``array/row[8].gg[6]`` D, then ``results/res_data[32]`` SI) and ended with
no violations. From ``final_summary.txt``::

    SS  setup_wns_ps 6.9  setup_tns_ps 0.0  hold_wns_ps 16.1  hold_tns_ps 0.0
    FF  setup_wns_ps 309.4  setup_tns_ps 0.0  hold_wns_ps 4.2  hold_tns_ps 0.0
    cells 68084, area_um2 9181.7

``make check-views`` on its views fails as on the views of the previous
``make signoff`` tile, at 92.16 fF only: scan_out[1] -47.1 ps (TT) and
-53.6 ps (FF), scan_out[2] -25.0 and -23.7 ps; the other 264 pairs are
within 20 ps.

The tile's whole sign-off run under the new shift constraints
(``signoff run signoff/desc_tile.toml -j 4``) and the top's stages
(top-26: ``make views-top handoff-top NUM_CORES=12`` at commit 281c80f)
were started at 05:23, after tile-11's views.

In the tile's sign-off, slack passed 30 of 30 items. Shift mode now times
the registers behind the clock gates: its worst hold endpoints are
accumulator row registers (``accumulators/row[4].value[87]`` +16.1 ps at
SS, ``row[4].value[167]`` +4.2 ps at FF), and its worst setup check is a
clock gate's (``accumulators/row[7].gate``, +7.44 ns at SS). The run ended with SIGNOFF PASS
(27 checks passed, 96 minutes at -j 4, beside top-26's stages), gatesim
with the new testbench runs on the tile's netlists (20 of 20) among them::

    PASS  gatesim      20 of 20 items passed, 5648 s
    PASS  mutants      2 of 2 items passed, 5750 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS desc_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

top-26 from its stages' reports, against top-25b (the present tree stage
and global route on top-18's placement, the previous RTL and tile-10c's
views)::

                       top-26              top-25b
    synthesis          35,833 cells in the top module (5,227 um2)
    tree stage SS      setup -0.1 ps, hold +12.5 ps
    tree stage FF      setup +142.7 ps, hold +4.8 ps
    port registers     -11.0 to +39.2 ps   -19.7 to +33.3 ps, the force
                       of the mean, 145    queue's head registers +0.2 to
                       of 578 outside      +4.8 ps
                       20 ps
    global route       787 overflow,       676 congested places
                       668 congested places
    global route SS    setup -109.5 ps     setup -86.0 ps, hold +5.9 ps
                       (TNS -15,474 ps),
                       hold -23.9 ps
    global route FF    hold -29.8 ps       hold -26.6 ps
    cells              46,237 (7,487.2 um2 of cells) after the tree stage

The worst setup paths at global route are the weight store's write enables
(``access_row[1]`` to ``weight[15][11]``, -109.5 ps) and the ``nbr_data``
inputs into the input buffer's head registers (-90.7 ps), the same families
as in earlier tops; global route does no repair while it overflows. The force
queue's head registers are again the latest port registers (+39 ps), so the
branch taps that held them within 5 ps on top-18's placement did not on
this one; the cause was not looked for. The tree stage's hold repair put
1,858 buffers in. Its detailed route started at 06:18 at 12 threads and had
not ended when this was written, so the top has no routed database, and its
sign-off, flat timing in both modes and static drop from the bump grid were
not run. The feed points of its sign-off configuration were checked on its
power grid database: all 18 of each net lie on an M9 shape of their own
net and of no other.

.. image:: top-26-placement.png
   :width: 600

Not run here: the scan shift check, the reset-state check and the Vt report
on tile-11; gate-level bench runs (sign-off's gatesim) of the new RTL.
