====================================
Shehnai-DESC interface specification
====================================

Shehnai-DESC has four streaming data interfaces on ``clk``, one register
port on ``reg_clk``, two resets and the scan pins. The streams follow the
valid and ready convention. The register port is a four-phase request and
acknowledge handshake.

Ports
=====

The budgets are input and output delays, counted from the mean clock
arrival at the port registers. All minimum delays are zero. No output
depends combinationally on an input.

Neighbor feed
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Edge
     - Budget
   * - ``nbr_valid``
     - 1
     - in
     - west
     - 400 ps on ``clk``
   * - ``nbr_ready``
     - 1
     - out
     - west
     - 400 ps on ``clk``
   * - ``nbr_data``
     - 64
     - in
     - west
     - 400 ps on ``clk``

Descriptor out
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Edge
     - Budget
   * - ``desc_valid``
     - 1
     - out
     - notch, lower edge
     - 311 ps on ``clk``
   * - ``desc_ready``
     - 1
     - in
     - notch, lower edge
     - 311 ps on ``clk``
   * - ``desc_data``
     - 128
     - out
     - notch, lower edge
     - 311 ps on ``clk``

Gradient in
-----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Edge
     - Budget
   * - ``grad_valid``
     - 1
     - in
     - notch, left edge
     - 311 ps on ``clk``
   * - ``grad_ready``
     - 1
     - out
     - notch, left edge
     - 311 ps on ``clk``
   * - ``grad_data``
     - 128
     - in
     - notch, left edge
     - 311 ps on ``clk``

Pair force out
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Edge
     - Budget
   * - ``force_valid``
     - 1
     - out
     - south
     - 444 ps on ``clk``
   * - ``force_ready``
     - 1
     - in
     - south
     - 444 ps on ``clk``
   * - ``force_data``
     - 128
     - out
     - south
     - 444 ps on ``clk``

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Edge
     - Budget
   * - ``reg_req``
     - 1
     - in
     - west
     - 2.0 ns on ``reg_clk``
   * - ``reg_write``
     - 1
     - in
     - west
     - 2.0 ns on ``reg_clk``
   * - ``reg_addr``
     - 16
     - in
     - west
     - 2.0 ns on ``reg_clk``
   * - ``reg_wdata``
     - 32
     - in
     - west
     - 2.0 ns on ``reg_clk``
   * - ``reg_ack``
     - 1
     - out
     - west
     - 2.0 ns on ``reg_clk``
   * - ``reg_rdata``
     - 32
     - out
     - west
     - 2.0 ns on ``reg_clk``

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     - notch, lower edge, at the elbow
     - core clock, 888 ps, 10 ns in shift
   * - ``rst_n``
     - 1
     - in
     - notch, lower edge, at the elbow
     - core reset, active low, asynchronous to both clocks
   * - ``reg_clk``
     - 1
     - in
     - west
     - register clock, 4.0 ns, 10 ns in shift
   * - ``reg_rst_n``
     - 1
     - in
     - west
     - register-port reset, active low, asynchronous to both clocks
   * - ``scan_en``
     - 1
     - in
     - west
     - scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - 1
     - in
     - west
     - scan test mode
   * - ``scan_in``
     - 9
     - in
     - west
     - chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``
   * - ``scan_out``
     - 9
     - out
     - west
     - chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``

In functional mode the scan ports of chains 0 to 7 have 444 ps on ``clk``
and those of chain 8 have 2.0 ns on ``reg_clk``. In shift mode all ports
have 2.0 ns of the 10 ns clock. The resets have no budget, because they
enter only reset synchronizers.

Tile ports
----------

The hardened tile ``desc_tile`` has all pins on its east edge, on M4 and M6
alternately, bus by bus in bit order. All inputs except ``clk`` are
registered at the tile edge, and ``res_valid`` and ``res_data`` leave from
registers. All budgets are 444 ps on ``clk``, input or output.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, registered in the hub
   * - ``bc_weight``
     - 96
     - in
     - weight row, eight 12-bit weights, or the constants in a constant word
   * - ``bc_bias``
     - 12
     - in
     - ``b2`` value for the operation
   * - ``bc_sched``
     - 16
     - in
     - schedule word
   * - ``bc_stall``
     - 1
     - in
     - 1 when the compute side ignores this word
   * - ``res_sel``
     - 1
     - in
     - read this tile's result
   * - ``ld_valid``
     - 1
     - in
     - load strobe for this tile
   * - ``ld_kind``
     - 1
     - in
     - 0 for a neighbor entry, 1 for a gradient beat
   * - ``ld_beat``
     - 3
     - in
     - gradient beat, the accumulator row to write
   * - ``ld_data``
     - 128
     - in
     - entry in bits [63:0], or gradient beat
   * - ``res_valid``
     - 1
     - out
     - one cycle per read select
   * - ``res_data``
     - 128
     - out
     - descriptor beat or force bits [87:0], zero while ``res_valid`` is low
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - scan controls
   * - ``scan_in``, ``scan_out``
     - 4 each
     - in, out
     - four scan chains

Schedule word
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - operation: 0 no operation, 1 pass-1 word, 2 pass-2 word, 3 clear, 4
       load ``W1`` or ``b1``, 5 constants, 6 drain step, 7 unused
   * - [8:3]
     - phase, or the argument (the beat of a drain step, 0 for ``W1`` and 1
       for ``b1``)
   * - [13:9]
     - stage valid mask
   * - [15:14]
     - zero

A constant word carries ``RC2`` in ``bc_weight[31:0]``, ``RIN`` in [47:32]
and ``INVW`` in [63:48]. In a weight row, lane ``j`` (bits
``[12*j + 11 : 12*j]``) carries ``WEIGHT[8*row + j]``. A clear zeroes the
accumulator file and the valid bits of the tile pipeline.

Streams
=======

Transfer rule
-------------

A beat moves at a rising edge of ``clk`` at which valid and ready are both
high. Once a sender raises valid, it keeps valid high and the data unchanged
until the beat moves. The block keeps this rule on ``desc_*`` and
``force_*`` and expects it on ``nbr_*`` and ``grad_*``. A receiver may
change ready in any cycle.

.. list-table::
   :header-rows: 1

   * - Stream
     - Beats per batch
     - Order
   * - ``nbr_*``
     - 2 x 1,024
     - pass 1 then pass 2, each slot-major and tile-minor (beat
       ``16*s + t`` is slot ``s`` of tile ``t``)
   * - ``desc_*``
     - 128
     - atom (tile) 0 to 15, beats 0 to 7 of each atom
   * - ``grad_*``
     - 128
     - atom 0 to 15, beats 0 to 7 of each atom
   * - ``force_*``
     - 1,024
     - the feed order of a pass, pad slots included

Flow control
------------

* ``nbr_ready`` is high whenever the input buffer has room, and the block
  then takes one entry per cycle. Each tile queues at most two entries and
  the input buffer two more, so the feed runs ahead of the tiles by 34
  entries and then waits. Entries of pass 2, and of the next batch, are
  taken as soon as there is room.
* ``grad_ready`` opens for atom ``t`` 5 cycles after the top issues the
  last drain step of tile ``t``, which is before that atom's last
  descriptor beat can leave. Once open for an atom, ``grad_ready`` stays
  high until that atom's eighth beat is taken. It closes after the 128th
  beat of the batch and opens again at the next batch's drain. A gradient
  beat offered outside this window waits.
* ``desc_valid`` and ``force_valid`` come from the head registers of the
  output queues (17 and 9 entries).

Neighbor entry
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [15:0]
     - ``dx``
     - DISP, s16 with 11 fraction bits (Å)
   * - [31:16]
     - ``dy``
     - DISP
   * - [47:32]
     - ``dz``
     - DISP
   * - [62:48]
     - neighbor index
     - 15-bit unsigned, copied to the force beat
   * - [63]
     - pad
     - 1 for an empty slot

Descriptor and gradient beats
-----------------------------

The 64 values of an atom are numbered ``e = 4*m + c``, with embedding row
``m`` (0 to 15) and environment column ``c`` (0 to 3). Beat ``b`` (0 to 7)
carries ``e = 8*b`` to ``8*b + 7``, and value ``e = 8*b + j`` sits in bits
``[16*j + 15 : 16*j]``. A beat therefore holds rows ``2*b`` and
``2*b + 1`` of the 16x4 matrix.

.. list-table::
   :header-rows: 1

   * - Stream
     - Value format
   * - ``desc_data``
     - DESC, s16 with 8 fraction bits
   * - ``grad_data``
     - ACT, s16 with 12 fraction bits, the derivative of the energy with
       respect to the descriptor value in the same position

Force beat
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [23:0]
     - ``Fx``
     - ACC, s24 with 12 fraction bits
   * - [47:24]
     - ``Fy``
     - ACC
   * - [71:48]
     - ``Fz``
     - ACC
   * - [86:72]
     - neighbor index
     - copied from the entry
   * - [87]
     - pad
     - copied from the entry
   * - [91:88]
     - tile
     - 0 to 15
   * - [97:92]
     - slot
     - 0 to 63
   * - [127:98]
     - zero
     -

A slot that is padded, or whose squared distance is not below ``RC2``,
carries zero forces. The force is minus the gradient of the tile atom's
energy with respect to the displacement in the entry.

Register access
===============

Protocol
--------

Each access is one four-phase handshake in the ``reg_clk`` domain:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata`` stable.
#. The block raises ``reg_ack``, with ``reg_rdata`` valid.
#. The master lowers ``reg_req``. The request signals may change from then
   on.
#. The block lowers ``reg_ack``. The master may start the next access once
   it has seen ``reg_ack`` low.

``reg_addr`` is a word address. Every access is acknowledged, including
those to unused addresses and writes that are dropped. Counting the
``reg_clk`` edge that first samples a new ``reg_req`` level as edge 1,
``reg_ack`` falls after edge 4 and rises after edge 4 or 5, and the master
sees it one edge later. The rise takes the later edge for about half of the
phases of ``clk`` against ``reg_clk``, because the ``clk`` half needs 5
``clk`` edges to register the read word and raise its acknowledge. A
synchronizer that resolves late adds one edge.

A read returns the register as it was in the ``clk`` cycle before the access
took effect. For a write, ``reg_rdata`` carries the value that the register
held before the write, as a read would have returned it. ``reg_rdata``
changes only when ``reg_ack`` rises and holds until the next acknowledge.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - After ``rst_n``
     - Content
   * - 0x0000
     - ``CTRL``
     - [0]
     - read, write at any time
     - 0
     - enable
   * - 0x0001
     - ``STATUS``
     - [0]
     - read
     - 0
     - busy, a batch is in progress
   * -
     -
     - [1]
     - read, write 1 to clear
     - 0
     - a write was dropped (sticky)
   * -
     -
     - [2]
     - read
     - 1
     - stopped, enable clear and not busy
   * -
     -
     - [31:16]
     - read
     - 0
     - batches completed, modulo 2^16
   * - 0x0004
     - ``RC2``
     - [31:0]
     - read, write while stopped
     - kept
     - outer cutoff squared, u32 with 22 fraction bits
   * - 0x0005
     - ``RIN``
     - [15:0]
     - read, write while stopped
     - kept
     - inner cutoff, u16 with 11 fraction bits
   * - 0x0006
     - ``INVW``
     - [15:0]
     - read, write while stopped
     - kept
     - ``1/(r_c - r_s)``, u16 with 12 fraction bits
   * - 0x0100 + i
     - ``WEIGHT[i]``
     - [11:0]
     - read, write while stopped
     - kept
     - weight or bias ``i``, s12 with 9 fraction bits

``WEIGHT[i]`` for ``i`` from 0 to 159 holds ``W1[k]`` at ``i = k``,
``b1[k]`` at ``i = 8 + k``, ``W2[m][k]`` at ``i = 16 + 8*m + k`` and
``b2[m]`` at ``i = 144 + m``. A read returns the 12-bit value sign-extended
to 32 bits. Unused bits of the other registers read 0, and writes to them
are ignored. Any other address reads 0 and ignores writes without setting
the sticky bit.

The weights and constants have no reset. They are undefined after power-up
and keep their values through both resets, so they must be written once
after power-up, while the engine is stopped.

Access rules
------------

* The engine is stopped when ``CTRL.enable`` is clear and no batch is in
  progress, which ``STATUS[2]`` shows.
* A write to ``RC2``, ``RIN``, ``INVW`` or a weight while the engine is not
  stopped is acknowledged and dropped, and sets ``STATUS[1]``. The bit stays
  set until a write of 1 to it or ``rst_n``. Writes are taken from the
  ``clk`` cycle after ``STATUS[2]`` rises, so a write that reaches the
  store in the cycle in which a batch ends is dropped.
* ``CTRL`` can be written at any time. Setting enable while stopped starts a
  batch in the next ``clk`` cycle, which first sends the constants and the
  layer-1 weights to the tiles. Clearing enable takes effect at the end of
  the batch in progress.
* All registers can be read at any time, and a read has no side effect.
* ``STATUS[0]`` is high from the first word of a batch to the word at which
  the force of slot 63 lands in the tiles. Every field of ``STATUS`` changes
  at the same edge, one ``clk`` cycle after that word. Up to 25 force beats,
  the last of slot 62 and all 16 of slot 63, can still leave after
  ``STATUS`` shows the batch complete.

Where requests meet
===================

Each case below gives the outcome at the pins, or states that the order is
free. Register accesses do not overlap, because the port serves one at a
time.

Weight write while running
--------------------------

The write is acknowledged normally, the stored value does not change and
``STATUS[1]`` is set. The batch in progress and later ones use the old
weights. When a write meets the end of the last batch after enable was
cleared, the outcome depends on the ``clk`` cycle in which the access takes
effect. Before the batch end the write is dropped, and after it the write
lands. Which of the two happens is free. A master that needs the write to
land waits until ``STATUS[2]`` reads 1, and can check ``STATUS[1]``
afterwards. A write that lands while the last force beats are still
leaving does not change them.

Enable cleared mid-batch
------------------------

The batch in progress completes. All its 128 descriptor beats and 1,024
force beats leave, and the block takes all its neighbor entries and gradient
beats. At the batch end ``STATUS[0]`` falls, ``STATUS[2]`` rises and the
count steps, and no new batch starts. The last force beats can leave
after that. If enable is set again before the batch end, the next batch
follows without a gap. A write that clears or sets enable in the cycle of
the batch end decides either this batch end or the next one, and which of
the two is free.

Status read at a batch end
--------------------------

``STATUS`` is captured in one ``clk`` cycle into the read hold register. A
read that meets the end of a batch returns either the word from before it
(busy, old count) or the word from after it (stopped or busy again, count
stepped), never a mix of the two. Which of the two it returns is free.

Loads during a stall
--------------------

The stall does not stop ``nbr_*`` or ``grad_*``. A neighbor entry or gradient
beat offered during a stall is taken whenever ready is high, and it is
kept. Neither ready depends on the stall. ``nbr_ready`` depends on room in
the input buffer and tile queues, and ``grad_ready`` on the gradient window
alone.

Back-pressure on the outputs
----------------------------

``desc_ready`` and ``force_ready`` may be held low for any number of cycles.
No beat is lost, repeated or reordered, and the beat on the port stays
unchanged until it moves.

* With ``desc_ready`` low, drain steps stop once the descriptor queue is
  full, and the drain resumes when entries are freed. The gradient phase and
  pass 2 are delayed by the time the port is held, as described for a slow
  fitting engine in the Shehnai-DESC specification, section Throughput.
* With ``force_ready`` low, pass 2 stops at the next force landing while
  force reads of the previous slot are still outstanding. The force beats in
  flight and in the queue are kept.

The input ports keep taking beats while there is room.

Requests across a reset
-----------------------

* A register request that the master still holds when a reset ends is
  served after it, whether or not it was served before. Writes are
  idempotent, but the second service sees the state after the reset. After
  ``rst_n``, a ``CTRL`` write sets enable again, and a weight write that was
  dropped while running now lands.
* A register write that the ``clk`` half had already issued when a reset
  asserts lands whole. One that had not been issued does not land before
  the reset ends. No write updates part of a word.
* Counting the first ``reg_clk`` edge that samples a reset low as edge 1,
  ``reg_ack`` can still rise after edge 1 or 2 of either reset, together
  with its read word, for an access that the ``clk`` half completed before
  the reset. Edge 3 clears the request half, so ``reg_ack`` is low after
  edge 3 and stays low until the port has left reset. ``reg_rdata`` changes
  only when ``reg_ack`` rises.
* A stream beat offered during ``rst_n`` is not taken from the third ``clk``
  edge on. Beats taken at edge 1 or 2, and beats held in the output queues,
  are discarded.

``rst_n`` alone
---------------

``rst_n`` abandons the batch in progress and clears enable, the sticky bit
and the batch count. After it, the block expects the first entry of a new
batch (pass 1, slot 0, tile 0) and, later, gradient beat 0 of atom 0 of that
batch. The neighbor feed and the fitting engine must restart with ``rst_n``.
An entry or gradient beat that either still held would load into the new
batch and shift all later atoms. ``nbr_ready`` rises after ``clk`` edge 6
of the release, and ``grad_ready`` opens at the first drain. Weights and
constants are kept, so setting enable is enough to resume.

``reg_rst_n`` alone
-------------------

The engine and the data ports carry on. ``CTRL``, ``STATUS``, the weights
and the constants are kept. The port accepts a new request from
``reg_clk`` edge 3 after the release.

Access right after a reset
--------------------------

A request raised in the first ``reg_clk`` cycle after a reset ends waits
until both halves of the port are running, and is then served once, with
correct data. Its acknowledge can come a few ``reg_clk`` cycles later than
that of an ordinary access.
