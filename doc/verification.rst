Gallarate-MME verification
==========================

The top testbench (``tb/gmme_top_tb.sv``) drives ``gmme_top`` from two operand
sources, a result sink and a register-port requester, and checks every result
bit for bit against the reference model. It is written from the Gallarate-MME
interface and the plan's sections Arithmetic and Top, and it knows nothing of
the RTL inside the ports. One run is chosen with ``+test=NAME``, and each run
ends with ``BENCH PASS`` or, after one line per failed check, ``BENCH FAIL``.

Reference model
---------------

``model/gmme_model.py`` computes a block the way the engine does, with exact
Python integers: the int8 residue of every operand in each pass, the int32
tile sums, the reducer's r = sum mod m (also folded by bytes, as the plan does
it), the Garner digit and the partial below M, the signed mapping and
``float(int)``, which rounds to nearest even. Its self-check compares this path
with the exact integer product on random blocks and on K = 4,096 with every
operand at -2^53, every operand at 2^53 - 1, A at -2^53 against B at 2^53 - 1,
and mixed extremes. It also holds the tag check and realignment rules of the
interface as a beat-level ingress model, and checks the restart rule below
against it on 300 random restart positions.

``make model`` runs the self-check (about 30 s) and then ``model/gen_cases.py``,
which writes one case file per run into ``tests/cases``.

Operands
--------

The bench makes its own operands, so a case file carries only the blocks'
descriptors and their expected results. Each block has a 64-bit seed s. The A
operands come from one xorshift64* stream whose state starts at
splitmix64(2s), taken in the order k = 0 to K-1 and, inside each k, row 0 to 15.
The B operands come from a second stream started at splitmix64(2s + 1), in the
order k and then column 0 to 31. Both generators are written out in the model
and in the bench, and the case file holds A[15][K-1] and B[K-1][31] of every
block, which the bench compares with its own (a mismatch is a bench failure).

.. list-table::
   :header-rows: 1

   * - mode
     - operand from the 64-bit word w
   * - random
     - bits 63:10 of w as a signed 54-bit integer
   * - extreme
     - one of -2^53, 2^53 - 1, 0, 1, -1, picked by (w >> 32) mod 5
   * - min, max
     - every operand -2^53, or every operand 2^53 - 1
   * - small
     - bits 63:56 of w as int8
   * - zero
     - 0

Each block has one mode for A and one for B. A residue is normally the
symmetric one. In a wild block, bit p + 3 of the operand chooses, in pass p,
the other int8 of the same residue class where one exists (for example 100
instead of -91 for m = 191), so about a third of the beats leave the symmetric
range while the result stays the same.

Case files
----------

A case file is read with ``$readmemh`` as 64-bit words. Word 0 holds
0x474D4D45 and the block count. Four words per block follow: the seed, a
descriptor, and the two generator check words. The descriptor packs K
(bits 15:0), the A and B modes (19:16 and 23:20), the wild flag (24), an
injected fault (31:28), its pass (35:32) and beat (55:40), and in bit 56
whether the model's ingress gives the block a result. The 512 results of block
b start at word 64 + 512b, in row-major order.

.. list-table:: Faults that a block can carry
   :header-rows: 1

   * - fault
     - what the sources send
     - flag
   * - mod
     - one B beat with ``mod`` + 1
     - ``tag_mismatch``
   * - blk
     - one B beat with ``blk`` + 1
     - ``tag_mismatch``
   * - first
     - one B beat with ``first`` inverted
     - ``tag_mismatch``
   * - skip
     - pass p sent with modulus index p + 1 on both streams
     - ``order_error``

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - each result equals the model's FP64 bits, in row-major order
     - interface, Results (DR-1)
   * - ``res_first`` set on output 0 only, ``res_blk`` equal to the block number
     - interface, Results
   * - no result outside an expected block, none from a dropped block
     - interface, Tag check and Resets
   * - ``res_valid`` and the result held until the transfer
     - interface, Ports
   * - ``a_ready``, ``b_ready`` and ``res_valid`` low at every core edge at which
       the core logic is in reset, and ``cfg_ack`` likewise for the cfg domain
     - interface, Resets
   * - core-domain outputs change only at a ``core_clk`` rising edge, and
       ``cfg_ack`` and ``cfg_rdata`` only at a ``cfg_clk`` rising edge
     - interface, Resets
   * - ``cfg_ack`` high for one cycle, only with ``cfg_req`` high, never in two
       successive cycles, and ``cfg_rdata`` 0 without it
     - interface, Register port
   * - a cfg-domain request completes in the cycle after it starts, and a core
       request within 4 cfg_clk plus 4 core_clk cycles
     - interface, Register port
   * - ``STATUS`` at the end of the run: not busy, the expected flags and
       ``blocks_done`` since the last core reset
     - interface, Register port
   * - a watchdog ends the run with a failure after a fixed cycle count
     -

The bench takes the logic of a domain to be in reset from the second rising
edge after its pin falls to the fourth rising edge after it rises, which is the
synchronizer and the two flops that the interface describes. At every edge in
between, the port checks above apply.

After a core reset the bench predicts the first block from the positions of
its sources, by the rule of the interface. Each stream goes to its next block
start (its current beat if that is a start, else the next block), and while
d = (A block - B block) mod 4 is not 0, B moves one block on for d = 1 or 2 and
A for d = 3. For example A restarting at block 3 beat 1 and B at block 3 beat 0
gives block 4.

Runs
----

``core_clk`` runs at the period given by ``+period_ns`` and ``cfg_clk`` at
4.002 ns, so that the phase between the two drifts through a whole core period
every 500 cfg_clk cycles. Both resets are held at power-on while the sources
already offer beats. A block takes about 16 x 530 cycles for any K up to 512,
because the reconstruction takes one residue a cycle, so the runs other than
the workload use K of 1 to 64.

.. list-table::
   :header-rows: 1

   * - run
     - blocks (K)
     - what it does
     - covers
   * - ``workload``
     - 4 random (512)
     - streams four blocks back to back with ``res_ready`` high, reads
       ``STATUS`` (busy) during traffic, and prints ``FIGURE block_cycles``,
       the largest interval between the ``res_first`` transfers of successive
       blocks from block 1 on, and ``FIGURE block_k 512``
     - DR-1, DR-2, goal of 16 x (K + 40)
   * - ``stalls``
     - 4 (8, 1, 37, 64), wild and extreme operands, a pass of one beat
     - A and B valid gaps (30% and 40% of cycles) and random ``res_ready``
       stalls of up to 12 cycles
     - DR-1, the stream rules
   * - ``backpressure``
     - 3 random (64)
     - ``res_ready`` low for 2,400 of every 3,200 cycles, and at least one A
       beat held off for 200 cycles or more
     - DR-3
   * - ``extremes``
     - 5 (48 and 8): min x min, max x max, min x max, mixed extremes, zero x
       random
     - sums near ±K x 2^106, wild residues, +0.0 results
     - interface, Results
   * - ``reset_skid``
     - 9 random (16)
     - four core resets, each followed by a bit-exact block: B held until A is
       two beats ahead, then a reset in mid-pass; a reset with A holding the
       last beat of a block and the first of the next and B only the last;
       A restarting one block ahead of B (d = 1); B one block ahead of A (d = 3)
     - DR-5, interface, Realignment
   * - ``reset_drain``
     - 5 random (32)
     - ``res_ready`` held low until the streams have stopped, so the drain
       chains are full, then a core reset with the sources restarting two
       blocks apart (d = 2), a ``STATUS`` read from the first cycle after
       release, and a bit-exact block
     - DR-6
   * - ``reset_edge``
     - 2 (8)
     - a core reset asserted 0.37 ns after an edge with both operand ports ready
       and a result waiting: the three ports must still be high after the
       first edge and low after the second; beats and a ``STATUS`` read are
       offered from the first cycle after release
     - interface, Resets
   * - ``registers``
     - 2 (16)
     - reset values, ``SCRATCH``, writes to read-only and unmapped addresses,
       address bits 1:0, three back-to-back requests, ``STATUS`` during and
       after a block, and 25 writes of 1 to ``tag_mismatch`` swept from
       60 cycles before to 36 after a crafted mismatch
     - interface, Register port and Requests that meet
   * - ``tag_errors``
     - 6 (16): good, mod fault, good, skip fault, blk fault, good
     - flags read and cleared one at a time, no result from the faulty blocks
     - DR-5, interface, Tag check
   * - ``cfg_reset``
     - 3 (16, 64, 16), block 0 with a first fault
     - core held in reset: ``STATUS`` and ``CORE_STATE`` values, a cfg reset
       and a request from the first cycle after it; core running with
       ``tag_mismatch`` set: a cfg reset in mid-traffic and ``STATUS`` from the
       first cycle after it, ``SCRATCH`` back to 0, the block still bit-exact;
       a cfg reset during an open request, then a new request
     - DR-7, interface, Resets

The sweep in ``registers`` checks what can be seen at the ports: a mismatch
taken after the clear's acknowledge leaves the flag set, and one taken more
than 40 cycles before the request starts is cleared. In between either is
allowed, since the edge at which the write acts is not defined. The same-cycle
rule (a new error wins over the clear) is exercised there but cannot be told
apart from a write acting one cycle later.

Results
-------

All ten runs pass on the current RTL, with the kit's clock gate and a fakeram
model that replaces the word on a write. Together they take about 13 s in
Verilator (signoff's ``rtl_simulation_s``).

.. list-table::
   :header-rows: 1

   * - run
     - simulated core cycles
     - wall time
   * - ``workload``
     - 35,000
     - 1.7 s
   * - ``stalls``
     - 36,000
     - 1.2 s
   * - ``backpressure``
     - 29,000
     - 0.9 s
   * - ``extremes``
     - 43,000
     - 1.5 s
   * - ``reset_skid``
     - 44,000
     - 1.4 s
   * - ``reset_drain``
     - 19,000
     - 0.5 s
   * - ``reset_edge``
     - 17,000
     - 0.5 s
   * - ``registers``
     - 24,000
     - 0.8 s
   * - ``tag_errors``
     - 27,000
     - 0.9 s
   * - ``cfg_reset``
     - 18,000
     - 0.7 s

The workload measures 8,448 cycles a block at K = 512, which is 16 x 528
against the goal of 16 x (512 + 40) = 8,832.

Open points
-----------

The bench does not drive ``scan_en`` or ``test_mode``, covers only
``MAC_COLS`` = 8 and K up to 512 (K = 4,096 is covered by the model alone),
and never injects a fault at a block start. The interface leaves open whether
a failing beat that is itself a block start is kept for realignment, so no run
depends on it. ``STATUS.busy`` is checked only where a block is surely in
flight or surely done.
