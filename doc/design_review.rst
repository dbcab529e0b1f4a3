==========================
Shehnai-DESC design review
==========================

Before design work started, the plan was given with the requirements to
reviewers who had no part in writing it. They worked concrete cases through
it and recomputed its budgets, and reported only faults that they could
show. Each fault below was fixed in the plan before the RTL, and each names
the test or run that covers it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - serious
     - With 16x12 lanes, G·R, the gradient products and the derivative
       products, which multiply two 16-bit activations, would need two
       passes each and add about 24 cycles a slot, which misses the
       throughput limit.
     - The lanes are 16x16, with the broadcast weight or a tile-local value
       as the second operand.
     - The ``edges`` run at full-scale activations and gradients, and all
       runs bit-exact against the model.
   * - DR2
     - serious
     - The batch gap of 150 cycles left only 14 cycles for the fitting
       engine's turnaround, a figure the plan never stated.
     - ``T_fn = 64`` cycles is an interface figure, used in the batch formula
       and modeled by the testbench.
     - The ``workload`` run checks each batch against the formula, and the
       ``slowfit`` run checks its slope at ``T_fn = 400``.
   * - DR3
     - serious
     - Pass 1 waits on the single tanh unit. Layer 1, eight hidden values,
       sixteen layer-2 sums and the product with R need at least 32 cycles a
       slot, not 25.
     - Consecutive slots overlap, with a second set of hidden and G
       registers, and ``c1`` and ``c2`` come from a written cycle schedule.
     - The cycle schedule in the specification (``c1 = 25``,
       ``c2 = 53``), and the per-pass cycle counts of the ``workload`` run.
   * - DR4
     - serious
     - The stall gated all tile state, so a neighbor entry or gradient beat
       strobed in during a stall was lost.
     - The stall freezes only the compute pipeline. The neighbor queue and
       the accumulator load port take a strobe in any cycle.
     - The ``backpressure`` run, in which entries and gradient beats keep
       arriving, with gaps, while back-pressure stalls the engine.
   * - DR5
     - serious
     - A lockstep drain step made all tiles produce the same beat, while
       atoms leave in tile order. With a 16-entry queue the second step
       never issued, and a deep enough queue would cost 16,384 flops.
     - Each drain step selects one tile and one beat. A queue entry is
       reserved for each step, and a tile's output register is not reused
       before its result is taken.
     - The ``backpressure`` run, with random and long stretches of
       ``desc_ready`` and ``force_ready`` low, also during the drain.
   * - DR6
     - serious
     - ``rst_n`` alone, one cycle after the ``clk`` half had raised the
       acknowledge of a read, let ``reg_ack`` rise during the reset with a
       cleared word, or left a stale acknowledge that answered the next
       request.
     - Either reset holds both halves of the handshake idle, and each
       reset's minimum length is given in both clocks.
     - The ``reset_core``, ``reset_reg`` and ``reset_both`` runs, with each
       reset alone and both together at the minimum length, in every cycle
       of a register access, and an access in the first cycle after.
   * - DR7
     - minor
     - ``reg_rdata`` came from ``clk`` registers without being listed as a
       crossing, so a status read at a batch end could mix old and new bits.
     - A read hold register in ``clk``, loaded before the acknowledge rises
       and held until the request falls, listed as a qualified crossing.
     - The crossings check in sign-off, and back-to-back ``STATUS`` reads
       across a batch end in the ``regport`` run.
   * - DR8
     - minor
     - Dropping all writes while running would also drop the write that
       clears enable.
     - Only weight and constant writes are dropped while running.
     - The ``regport`` run, which clears enable in pass 2 and writes a
       weight and ``RC2`` while running.
   * - DR9
     - minor
     - Rounding a saturated 0x7FFFFF to 16 bits gave 0x8000, a negative
       value, in the RTL and in the model alike.
     - Each narrowing rounds half to even and then saturates.
     - The model checks and the ``edges`` run, at saturation of both signs
       and at rounding ties.
   * - DR10
     - minor
     - A ready flop with a synchronous reset stayed high at the edge where
       ``rst_n`` took effect, so a port in reset took a beat.
     - Ready outputs are cleared straight from the synchronizer output, and
       no port is released before the last tile leaves reset.
     - The ``reset_core`` and ``reset_both`` runs, which assert ``rst_n``
       while ``nbr_valid`` and ``grad_valid`` are high.
   * - DR11
     - serious
     - The right-hand column pair needs about 382 wires across column 4, but
       the strip under the notch was a 6 µm margin with room for about 300.
     - The strip under the notch is a full channel, so the notch edge lies
       two slot pitches up, and the wire count of each channel is
       stated for the chosen lane count.
     - Global route of the top without overflow, and the channel wire counts
       in its run record.
   * - DR12
     - serious
     - T12 and T15 faced the 6 µm notch margin, which then had to carry
       their 378 bus wires and the gradient bus in about 100 tracks.
     - T12 and T15 are placed FN and face the channel between columns 1 and 2,
       and the margin carries only the gradient bus.
     - The floorplan check of orientations and pin sides, and the top's
       global route.
   * - DR13
     - minor
     - A channel register on the far arm alone let T13 and T14 see the
       schedule one cycle after the tiles that share their strobes and
       merge.
     - All tiles see the same broadcast depth, and any channel register is
       placed on all tile paths.
     - All runs bit-exact for the sixteen tiles, since a tile at another
       depth would pair weights with the wrong step, and flat timing of the
       broadcast paths.
   * - DR14
     - minor
     - A 75 µm tile on an 87 µm pitch falls off the row and track grid, so
       copies would be moved by up to 0.19 µm.
     - Tile sides lie on the row and site grid, and the pitch is a multiple
       of 8.64 µm (1.728 µm across).
     - The floorplan check of tile origins against rows and tracks.

Second review
=============

The revised plan, including the reset and stall changes above, was reviewed
again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR15
     - serious
     - The global stall also froze ``tile_out`` while the top still had to
       read forces from it, so the block could hang, or a force could be
       queued twice or missed.
     - The stall freezes only the compute-side write into ``tile_out``. Its
       read side keeps running and returns exactly one result for each
       select.
     - The ``backpressure`` run, with ``force_ready`` low and neighbor gaps
       in mid-drain, checking each force beat once and in order.
   * - DR16
     - serious
     - Resets asserted asynchronously drove synchronous-reset flops in logic
       that kept running, so a register write could update only part of a
       word, or ``reg_ack`` could go metastable in front of a running master.
     - Each reset is synchronized on assertion as well as release, through
       two plain flops in each clock it reaches. The synchronizer delay is
       added to the minimum reset lengths.
     - The three reset runs at the minimum length in every cycle of a
       register access, the crossings check, and the four-state run after
       reset.
   * - DR17
     - serious
     - After ``rst_n`` alone, gradient beats still held by the fitting
       engine loaded into the new batch and shifted all later atoms.
     - The specification and the integration notes require the fitting
       engine to be reset, and the neighbor feed to restart at slot 0,
       tile 0, with ``rst_n``.
     - The ``reset_core`` and ``reset_both`` runs, which restart the
       testbench's feed and fitting engine with ``rst_n`` and check the next
       batch bit-exact.
   * - DR18
     - serious
     - The batch gap assumed a fitting engine that takes an atom every 8
       cycles, while the plan stated only its 64-cycle latency. At a rate
       matched to the block's average, the batch would take about 633
       cycles per atom.
     - The specification states the engine's acceptance rate (back-to-back
       descriptor beats) as well as ``T_fn``, and what a slower engine
       costs.
     - The formula in the ``workload`` run, and the ``slowfit`` run with an
       engine that takes one atom every 24 cycles (15 x 16 cycles more a
       batch).

Architecture change after the first placement
=============================================

The channel stages changed the broadcast depth and the result latency, so
the change was worked through the same way as the plan: concrete cases
against the new depths and the sequencer's credits.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR19
     - serious
     - With the tile at 2.3 times its planned area, the far tiles sit about
       500 µm from the hub, and the first top placement missed by 1.5 ns on
       the result merge and on the broadcast, load and select paths to
       T4, T5, T8, T9, T13 and T14.
     - One channel stage register on every tile's ``bc_*``, ``res_sel`` and
       ``ld_*`` path (depth 4 for all tiles), and a group register per stage
       in front of the hub merge. The sequencer's gradient hold moves from
       pass-2 word 46 to 48 for the two extra result cycles.
     - The top placement run records, and every testbench run bit-exact for
       all sixteen tiles (a tile at another depth would pair weights with
       the wrong step).
   * - DR20
     - minor
     - With the result path two cycles longer, the last gradient beat could
       arrive after the held pass-2 word, and a tile would read a gradient
       row before it was loaded.
     - The hold word follows the result latency (``GRAD_WORD`` in the
       sequencer), and the tile reads its first gradient row only at word
       52.
     - The ``workload`` and ``slowfit`` runs, bit-exact at the batch length
       of the formula, and ``backpressure``.

Change called for by the top's global route
===========================================

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR21
     - serious
     - Each channel stage ORed its four tiles' 128-bit result buses in one
       place, so every tile's bus ran along the vertical channel to the
       stage beside the broadcast and load bus. The top's first global
       route overflowed by 325,258 gcells, nearly all vertical, in the
       channels where facing tiles meet (run top-11a).
     - The stage builds the OR in channel order: the far pair is merged
       beside its pins and that bus is merged with the near pair beside
       theirs (``result_or2``, ``result_or3``, kept through synthesis), and
       the west and east stages sit in the channel that their tiles face.
       Timing and depth are unchanged.
     - Every testbench run bit-exact for all sixteen tiles; the cut counts
       and the global route in run top-11b. The route still overflows
       (286,267 before rip-up), so DR11 and DR12 stay open.
   * - DR22
     - serious
     - The hub drove each of its 254 broadcast and load bits on one net to
       all five channel stages, and each net's tree ran a trunk along the
       west channel between the southwest and northwest stages: 230 of the
       465 nets across that channel beside row 1 (run top-12a), whose
       bounded global route left 30,230 of overflow.
     - The flow gives each far stage its own buffer on those nets, held at
       the hub corner that faces the stage's horizontal channel, and holds
       the stages within 20 um of their crossing. No logic changes. The
       feeds now cross columns 1 and 4 in the horizontal channels, with 393
       to 464 nets against the plan of about 200, which DR11 records.
     - Cut counts and global route in run top-12b (218 nets at that cut,
       12,086 of overflow); sign-off's equivalence check of the routed
       top-12b, which proved all 293 outputs and 8,502 registers and is
       open only on the tiles' scan inputs that the top's stitching rewires.
   * - DR23
     - serious
     - With every stage's flops held in the vertical channel at its
       crossing, the southwest crossing held 5,132 of top-12b's 12,086
       global-route overflow and 12,041 of its 27,617 router violations,
       at the broadcast pins of tiles 6 and 7 beside the stage's 391 flops.
       The lower channel across column 1 carried 464 nets, the southwest
       group's 129-wire result bus among them, and the channel that tiles
       2 and 3 face carried the 130 force wires beside the south stage's
       buses.
     - Each stage is held in a box off its tiles' pins: the southwest and
       east stages in the horizontal channel on the hub side of their
       crossing, the south stage in the hub above it. The southwest group's
       result bus is ORed with the northwest group's beside the northwest
       stage (RTL: ``u_west_merge``, no register changes), and the force
       pins leave at the mouth of the channel under the hub's left edge,
       which no tile's pins face.
     - Global route of runs top-13a, top-13c and top-13e (6,786, 4,585 and
       2,014 of overflow; the south crossing clear in top-13c, the southwest
       crossing in top-13d and top-13e, once the southwest stage merges
       tiles 0 and 1 first); the bench on the new RTL (14 of 14); sign-off's
       equivalence and rtl checks on placed databases (6 of 6), not yet on a
       routed top. The overflow left at the east crossing is open (DR11).
   * - DR24
     - serious
     - The east stage merged its upper pair (tiles 8 and 9) first and ORed
       that bus with the lower pair beside the lower pair's pins. A tile's
       result pins lie on the upper third of its edge, so the lower pair's
       sit at the mouth of their channel, right under the stage: that mouth
       carried the upper pair's bus down and the merged bus back up beside
       the broadcast and load bus, and held 1,295 of top-14a's 3,530
       global-route overflow.
     - ``channel_stage`` takes ``PAIR_JOIN``: each pair is merged beside its
       own pins and the two pair buses are joined at the stage. The east
       stage, which stands between its pairs, uses it; the others keep the
       chain. No register changes.
     - The bench on the new RTL (14 of 14), coverage and mutants;
       sign-off's equivalence and rtl checks on top-14b's tree database (6
       of 6 each); global route of top-14b (83 of overflow left at that
       crossing).

Findings of the top's timing runs
=================================

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR25
     - serious
     - The tree stage balanced each tile's clock pin with the Liberty's
       latest insertion against the top's registers, and no later stage
       balanced it again. After routing and the ECO round, top-18's tiles'
       registers came 65.4 ps before the top's (flat timing's clock means
       at SS, midway between early and late). Paths between the top and
       the tiles carried that skew, and flat timing, whose port reference
       is the register nearest the mean over every register (a tile
       register), read force_ready's hold 47 to 98 ps worse than the flow.
     - The tile's views stage writes its register count and mean clock
       arrival (``flow/tcl/clock_summary.tcl``); the tree stage and every
       ECO round delay early tiles' clock pins against the top's own
       registers with that mean (``balance_tile_clocks``). Flat timing
       states the clock means.
     - ECO round of top-19 (tiles -7.9 to +14.5 ps from the top's mean
       after it, in the flow's view). Flat timing of top-19 had put the
       tiles' registers 36.9 ps before the top's (top-18: 65.4 ps), but
       those means came from flat timing's own fault (DR26): with every
       extraction read once, the tiles' registers of top-19 lie 8.1 ps
       after the top's midway (758.7 against 750.6 ps at SS) and 12.3 ps
       after them late (809.6 against 797.3 ps), and the tiles' clock pins
       arrive within 2 ps of the flow's view (probe sessions on top-19's
       final database, runs/top-21-second-eco-round.rst). The skew of
       top-18 before the balance was not measured again.
   * - DR26
     - serious
     - Flat timing read the top's extraction a second time after the
       constraints, alone, so that port loads are timed. That left every
       net across a tile copy's pins partly annotated (3,743 drivers on
       top-19 at SS, the tiles' clock pins among them), and the annotation
       was checked only after the first read. The tiles' registers then
       came 45 ps earlier midway between early and late (713.6 against
       758.7 ps), and every path across the copies' pins was timed on
       those nets. Every flat timing figure of a routed top before commit
       9d22145 has that fault.
     - ``tools/flat_timing.tcl`` reads every extraction again, the top's
       and each copy's, in the first read's order, and checks the
       annotation after each read: a driver left partly annotated fails
       it.
     - Bad input: tile 7's extraction without its clk net, on top-19's
       routed data, fails with "1 drivers are partly annotated" (run by
       hand at 9d22145); the same case on the placed views is in
       ``make flat-timing-bad``, which has not run since. Flat timing of
       top-21 at 9d22145 (runs/top-21-second-eco-round.rst).
   * - DR27
     - serious
     - The tile's Liberty view depends on whether its session had timed
       the tile before write_timing_model. Written first, as tile-10c's
       views were (24 December), the clock-to-output of res_valid at SS
       reads 365.1 ps at 1.44 fF and 596.9 ps at 92.16 fF; timed first (the
       clock summary, since commit 5ee4fc9), 392.8 and 624.6 ps. The tile
       timed with each load set before its extraction is read again gives
       387.2 and 640.2 ps. Every top run through top-21 took tile-10c's
       views, 22 to 43 ps early on that arc.
     - The views stage times the tile (its clock summary) before it
       writes the model, which gives the closer view; the tile of the
       ``make signoff`` run of 27 December has such views.
       ``tools/check_views.tcl`` (``make check-views``, a step of
       ``make signoff``) compares every output's clock-to-output rise in
       each corner's view with the tile's own timing at the tables' first
       and last load, within 20 ps.
     - Probe sessions on that tile's final database (res_valid, SS;
       runs/top-21-second-eco-round.rst). ``make check-views-bad``: the
       slow view with its clock-to-output rises 10% early fails it (res_valid
       -33.7 ps), as tile-10c's slow view does (150 of 266 pairs over,
       worst -79.3 ps). On the new views it fails too, at 92.16 fF only:
       scan_out[1] and scan_out[2] read 32.6 and 49.7 ps early at SS, and
       25.0 and 47.1 ps at TT, and 23.7 and 53.6 ps at FF; open.
