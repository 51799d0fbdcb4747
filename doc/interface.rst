Gallarate-MME interface
=======================

Gallarate-MME (``gmme_top``) multiplies a 16 x K block of A by a K x 32 block
of B, both given as residues of signed 54-bit integers, and returns the 512
exact sums rounded to FP64. This page gives what is seen at the ports and in
the registers. The arithmetic and the microarchitecture are in the Gallarate-MME
plan. Figures below are for ``MAC_COLS`` = 8 (C), which gives 64C = 512
outputs and 4C = 32 B columns. Where C matters the rule is written with C.

Ports
-----

Every input lands on a register or a two-entry skid buffer, and every output
leaves a register, so no combinational path runs from an input to an output.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``a_valid``, ``a_ready``
     - in, out
     - 1, 1
     - core_clk
     - A stream handshake
   * - ``a_data``
     - in
     - 128
     - core_clk
     - column k of A: 16 x int8, row i in bits 8i+7:8i
   * - ``a_mod``
     - in
     - 4
     - core_clk
     - modulus index of the pass (0 to 15)
   * - ``a_first``, ``a_last``
     - in
     - 1, 1
     - core_clk
     - first (k = 0) and last (k = K-1) beat of a pass
   * - ``a_blk``
     - in
     - 2
     - core_clk
     - block number, modulo 4
   * - ``b_valid``, ``b_ready``
     - in, out
     - 1, 1
     - core_clk
     - B stream handshake
   * - ``b_data``
     - in
     - 32C
     - core_clk
     - row k of B: 4C x int8, column j in bits 8j+7:8j
   * - ``b_mod``, ``b_first``, ``b_last``, ``b_blk``
     - in
     - 4, 1, 1, 2
     - core_clk
     - as for A
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - core_clk
     - result stream handshake
   * - ``res_data``
     - out
     - 64
     - core_clk
     - FP64 result (IEEE 754 binary64)
   * - ``res_first``
     - out
     - 1
     - core_clk
     - set on output 0 of a block
   * - ``res_blk``
     - out
     - 2
     - core_clk
     - block number of the A and B beats that made the result
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1, 1
     - cfg_clk
     - register request, write enable
   * - ``cfg_addr``
     - in
     - 12
     - cfg_clk
     - byte address, bits 1:0 ignored
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - request complete, high for one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``cfg_ack`` is high, otherwise 0
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - 
     - 1.0 GHz compute clock and its active-low reset
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - 1, 1
     - 
     - 250 MHz register clock, asynchronous to core_clk, and its reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - scan shift enable, reset-synchronizer bypass; both 0 in use
   * - ``scan_in``, ``scan_out``
     - in, out
     - S
     - 
     - scan chains, S = 16 x ``TILE_SCAN_CHAINS`` + ``TOP_SCAN_CHAINS``

A transfer on a stream happens at a rising edge of ``core_clk`` where valid
and ready are both high. Once valid is high, the source must hold it and the
data and tags until the transfer. Ready may change at any time and does not
wait for valid.

Operand streams
---------------

A block is 16 passes, one per modulus, sent in modulus order 0 to 15. A pass
is K beats on each stream, k = 0 to K-1, where beat k of A carries column k of
the residue matrix of A and beat k of B carries row k of that of B. The first
beat of a pass has ``first`` set, the last has ``last`` set, and a pass of one
beat has both. Every beat of a pass carries the pass's modulus index in
``mod``, and every beat of a block carries the block's number in ``blk``. The
source increments ``blk`` (modulo 4) from one block to the next. A block start
is a beat with ``first`` set and ``mod`` equal to 0.

A residue is any int8 value congruent to the operand modulo the pass's
modulus. Upstream sends symmetric residues (from -(m-1)/2 to (m-1)/2 for odd
m, and -128 to 127 for m = 256), but every int8 value gives the exact result
for its residue class.

The moduli, by index, are 256, 255, 253, 251, 247, 241, 239, 233, 229, 227,
223, 217, 199, 197, 193 and 191.

K can be any value from 1 to 4,096 and may differ from pass to pass, though a
block computes the product of one A and one B only if every pass has the same
K. Full throughput needs K of at least 64C. A block then takes about
16 x (K + 40) cycles, and the two streams are each accepted at one beat a
cycle apart from a short hold at the end of each pass.

The two streams are joined inside the block: a beat is taken into the array
only when both streams hold one. A source may therefore run ahead of the
other by up to two beats (the skid buffer), after which its ready falls.

Tag check
~~~~~~~~~

At the join, the A and B beats must agree in ``mod``, ``first``, ``last`` and
``blk``, and the joined beat must continue the block in order. In order means:

- after a core reset, a tag error or the last beat of pass 15, the next
  joined beat is a block start;
- after the last beat of pass p (p below 15), the next beat has ``first`` set
  and ``mod`` equal to p + 1;
- inside a pass, the beat has ``first`` clear and the pass's ``mod``;
- every beat of a block has the block's ``blk``.

A beat that fails the first rule sets ``STATUS.tag_mismatch``, and one that
fails the second sets ``STATUS.order_error``. A pair that fails the tag check
is not checked for order. In both cases the block in
flight is dropped, the failing beats are not used, and the streams are
realigned (below). A failing beat that is itself a block start is kept, and
its block starts afresh if realignment pairs it. The exception is a tag
mismatch between two block starts with the same ``blk`` (they differ only in
``last``): both beats are discarded, because realignment would pair them
again. The dropped block gives no result at all, because results leave only in
pass 15. A block whose last beat of pass 15 has joined is complete, and gives
all its results whatever fails after it. Passes of the dropped block that had already finished change nothing
that is seen.

Realignment
~~~~~~~~~~~

After a core reset and after each tag error, each stream discards beats on
its own up to its next block start, which it keeps. A head beat that is
itself a block start is kept, except after a tag mismatch between two block
starts with the same ``blk``, where both streams discard their head and seek
the next block start. Discarding takes one beat a cycle with ready high, and
the other stream is held at its block start meanwhile. When both streams hold
a block start, their ``blk`` numbers are compared. With
d = (``a_blk`` - ``b_blk``) modulo 4, d = 0 joins, d = 1 or 2 discards B up to
its next block start, and d = 3 discards A, and the comparison repeats.
Realignment itself flags nothing, but a ``blk`` difference found at a block
start outside realignment is a tag mismatch.

For example, a core reset finds the A skid buffer holding the last beat of
block n and the first beat of n+1, and the B buffer only the last beat of n.
After release A discards up to the start of n+2, and B keeps the start of n+1.
d = 1, so B discards block n+1, and both then start at block n+2.

Results
-------

Each block gives 64C results in row-major order: output s = 4C i + j for row i
(0 to 15) and column j (0 to 4C-1), with ``res_first`` set on s = 0 and
``res_blk`` equal to the block's number. Every result is the exact sum
Σ_k A[i][k] B[k][j], with A and B the signed integers whose residues were
sent, rounded to FP64 with round to nearest, ties to even. A zero sum gives
+0.0. The sums are exact for operands from -2^53 to 2^53 - 1 and K up to
4,096, and beyond that for any sum whose magnitude is below M/2, where M is
the product of the moduli (about 2^125.2).

Results of different blocks leave in block order. Downstream must abandon an
incomplete block when it sees a new ``res_first``, and should select the
scales by ``res_blk``. A block is cut short at the result port only by a core
reset.

``res_ready`` may stay low for any time. The block then stops taking operand
beats once its internal buffers are full, and loses nothing.

Register port
-------------

A request starts when ``cfg_req`` is high at a rising edge of ``cfg_clk`` and
no request is open. The requester holds ``cfg_req``, ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` until the edge at which ``cfg_ack`` is high,
which completes the request. A read's data is on ``cfg_rdata`` in that cycle.
``cfg_req`` may stay high into the next cycle, which then starts the next
request, so at most one request completes every two cycles. A request to a
cfg-domain register completes in the cycle after it starts. One to a core
register takes a handshake through two synchronizers each way and completes
within 4 cfg_clk cycles plus 4 core_clk cycles, or at once (cfg-domain
timing) while the core is seen in reset. At the rated clocks a core request
completes by the fifth cfg_clk edge after the edge at which it starts.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset value
     - contents
   * - 0x000
     - ``ID``
     - R
     - cfg
     - 0x474D_4D45
     - constant
   * - 0x004
     - ``CONFIG``
     - R
     - cfg
     - see contents
     - [7:0] C, [11:8] SRAM banks, [23:16] tile scan chains, [31:24] top scan chains
   * - 0x008
     - ``SCRATCH``
     - RW
     - cfg
     - 0
     - no effect on the engine
   * - 0x00C
     - ``CORE_STATE``
     - R
     - cfg
     - 1
     - [0] core domain in reset, as seen from cfg_clk
   * - 0x100
     - ``STATUS``
     - R, W1C
     - core
     - 0
     - [0] busy, [1] tag_mismatch, [2] order_error, [23:8] blocks_done, [31] 0

A read of any other address returns 0, and a write to it is acknowledged and
has no effect. Writes to read-only registers are likewise ignored.

``STATUS.busy`` is set while any beat of a block is inside the block (from
the join to the last result at the port), as seen two core_clk cycles
later. For a dropped block, busy stays set until the residues of its
finished passes have left the tiles, at most 2 x (64C + 17) cycles after the
error while ``res_ready`` is high. ``tag_mismatch`` and
``order_error`` are sticky and are cleared by writing 1 to them.
``blocks_done`` counts, modulo 65,536, the blocks whose last result has left
the result port. A block is counted at the core_clk edge after its last
result's transfer. A core reset clears ``STATUS``.

While the core domain is in reset, a read of ``STATUS`` returns 0x8000_0000
(bit 31 only exists in this value), and a write is acknowledged and dropped.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A write of 1 to a sticky flag in the same core_clk cycle as a new error of
  that kind leaves the flag set.
- A read of ``STATUS`` gives the value at one core_clk edge between the start
  and the completion of the request, and a write acts at one such edge.
  Which edge is not defined.
- A core reset during a core request completes it normally, with
  0x8000_0000 or 0, or, for a read whose data is captured in the same cycle as the
  reset clears ``STATUS``, with any mix of the old bits and zeros. A write
  that meets a core reset may or may not act, and the flags are cleared by
  the reset in either case.
- A cfg reset during an open request abandons it with no ``cfg_ack``. The core
  side finishes its half of the handshake on its own, and a new request
  waits until it has. A write abandoned by a cfg reset may or may not act.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain: two flops cleared asynchronously, then two plain flops,
so that both assertion and release reach the logic on a clock edge. Both
clocks must run during reset, and a reset must be held low for at least 8
cycles of its own clock. ``cfg_clk`` may stop outside a cfg reset while no
request is open, and the engine runs on. With ``test_mode`` high the synchronizers are
bypassed and the reset pins drive their output directly.

In the core domain the synchronized reset then passes two levels of
registered copies, one for each region of the die and one for each unit, so
that it reaches every unit in one cycle. Counting the rising edges of
core_clk after the pin changes (one more if it changes inside the setup
window of the first):

.. list-table::
   :header-rows: 1

   * - core_rst_n
     - ``a_ready``, ``b_ready`` and ``res_valid`` held low
     - the logic behind them
   * - falls
     - from edge 4
     - cleared at edge 5
   * - rises
     - ``a_ready`` and ``b_ready`` high again from edge 6, because the buffers
       are empty, so that a waiting beat transfers at edge 7
     - runs from edge 7

With ``test_mode`` high the ports are low from edge 2 after the fall, and
the logic is cleared at edge 3. After the rise ``a_ready`` and ``b_ready``
are high again from edge 2, and the logic runs from edge 3.

In the cfg domain the synchronizer's output acts directly: ``cfg_ack`` is held
low from the second rising edge of cfg_clk after ``cfg_rst_n`` falls, and the
register file runs from the fifth after it rises.

No port accepts or offers a transfer while the logic behind it is in reset:
``a_ready``, ``b_ready`` and ``res_valid`` are low while the core domain is in
reset, and ``cfg_ack`` is low while the cfg domain is.

A core reset alone drops every block in flight and every result not yet
accepted, clears the sequencer, the pipelines and ``STATUS``, and keeps the
registers. The operand streams are then realigned as above and the first
results are those of the first whole block, starting with ``res_first``. The
sources are not assumed to be reset, so a source may keep offering beats
throughout.

A cfg reset alone returns the registers to their reset values and lets the
engine run on undisturbed. No register access is needed for the engine to
run. The cfg domain's copy of the core reset state resets to 'in reset'.
After a cfg reset, a core request waits until that copy has been refreshed
through its synchronizer, and then completes normally or, if the core is in
reset, with the reset value. A core request is raised no earlier than the
seventh cfg_clk edge after ``cfg_rst_n`` rises, and a ``CORE_STATE`` read
that starts before that edge gives 1. Every core reset shows in
``CORE_STATE`` for at least two cfg_clk cycles. An
access in the first cycle after a cfg reset therefore never gets a reset
value from a core that is running, and never waits on a core that is held in
reset.

Test
----

With ``scan_en`` high both clocks run at up to 100 MHz and shift the chains
from ``scan_in`` to ``scan_out``. Each chain holds at most 400 flops and one
clock domain. Scan flops give their inverted output to the next flop, so a
chain inverts once for each flop. ``test_mode`` holds the reset synchronizers
in bypass for capture.
