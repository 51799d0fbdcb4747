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
and mixed extremes, and on one block of wide operands with K = 1. It also holds
the tag check and realignment rules of the interface as a beat-level ingress
model, and checks the restart rule below against it on 300 random restart
positions. The ingress model discards both heads after a tag mismatch between
two block starts of the same ``blk``, and its self-check sends one block of
each short fault through it.

``make model`` runs the self-check (about 30 s) and then ``model/gen_cases.py``,
which writes one case file per run into ``tests/cases``. The listed block of
``extremes`` (below) comes from ``tb/listed_cases.py``, which hands its
operands to the same model, checks every sum against the exact product and
writes ``tests/cases/extremes_listed.hex``. ``make model`` runs it after
``model/gen_cases.py``.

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
   * - wide
     - bits 63:1 of w as a signed 63-bit integer
   * - listed
     - read from the case file, w unused

Each block has one mode for A and one for B. Wide operands lie outside the
54-bit range, but the interface still promises an exact result for any sum
whose magnitude is below M/2. We use them only where every sum stays below
that bound (about 2^124.2): wide x wide with K = 1, where every sum is a
single product below 2^124, and small x wide with K = 16, where every sum is
below 2^73.

In a listed block every result can be chosen on its own. The block has
K = 32, and row i of A holds 2^43 at k = 2i, 1 at k = 2i + 1 and 0
elsewhere, so result (i, j) is 2^43 B[2i][j] + B[2i+1][j]. Every magnitude
that the block needs (at most 2^96 + 2^43) splits into two 54-bit B
operands, an upper part and a lower part.

A residue is normally the symmetric one. In a wild block, bit p + 3 of the
operand chooses, in pass p, the other int8 of the same residue class where one
exists (for example 100 instead of -91 for m = 191), so about a third of the
beats leave the symmetric range while the result stays the same.

Case files
----------

A case file is read with ``$readmemh`` as 64-bit words. Word 0 holds
0x474D4D45 and the block count. Four words per block follow: the seed, a
descriptor, and the two generator check words. The descriptor packs K
(bits 15:0), the A and B modes (19:16 and 23:20, 7 for listed), the wild flag
(24), an injected fault (31:28), its pass (35:32) and beat (55:40), and in
bit 56 whether the model's ingress gives the block a result. The 512 results
of block b start at word 64 + 512b, in row-major order. The operands of the
listed blocks follow the last result, A and then B of each block, each in
the order of its generator (k by k, and inside each k row 0 to 15 or column
0 to 31).

A run may load a second case file, whose blocks follow those of the first.
Only ``extremes`` does this: it reads ``extremes.hex`` (blocks 0 to 9) and
then ``extremes_listed.hex`` (block 10).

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
   * - short A, short B
     - pass p of one stream sent as a single beat with ``first`` and ``last``
       set
     - ``tag_mismatch``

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
       the core logic is in reset, and ``cfg_ack`` low until the register file
       runs (edge counts below)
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

The bench models the reset path of the interface and counts rising edges of
the domain's clock after the pin changes. In the core domain the synchronizer
(two asynchronously cleared flops and two plain flops) is followed by two
levels of registered copies, so the logic is cleared at every edge from the
fifth after the pin falls to the sixth after it rises. The three core ports
must be low after every edge from the fourth after the fall to the fifth after
the rise, which is exactly where a transfer would meet cleared logic. In the
cfg domain the synchronizer acts alone. ``cfg_ack`` must be low after every
edge from the second after ``cfg_rst_n`` falls to the fourth after it rises,
because the register file runs only from the fifth and so cannot complete a
request before then. The pins change 0.2 to 2.9 ns after an edge of their own
clock, never inside a setup window, so the extra edge that the interface
allows for that case does not arise. Every reset is held for at least 8
cycles of its own clock, and a run fails if the bench holds one for less.

With ``test_mode`` high the core pin drives the synchronizer's output
directly, so the two levels of copies are all that is left. The core ports
must then be low after every edge from the second after the fall to the first
after the rise. The bench changes ``test_mode`` only while the pin and the
synchronizer output are both high, where the switch cannot move the reset.

We take the end of a core reset to be the sixth edge after the pin rises,
after which the ports may be high again. The sources keep offering beats
through every reset, so a beat waits on each operand port in the first cycle
after that edge. In ``reset_edge`` a ``STATUS`` read also starts at the first
cfg_clk edge after it. The RTL takes both beats at the seventh edge, the first
that can take them. The bench only notes this edge, because the interface
does not say that the ports must rise at the sixth. A cfg reset ends at the
fourth cfg_clk edge after its pin rises, and ``cfg_reset`` drives each request
from the release on, so it is waiting when the register file starts.

After a core reset the bench predicts the first block from the positions of
its sources, by the rule of the interface. Each stream goes to its next block
start (its current beat if that is a start, else the next block), and while
d = (A block - B block) mod 4 is not 0, B moves one block on for d = 1 or 2 and
A for d = 3. For example A restarting at block 3 beat 1 and B at block 3 beat 0
gives block 4.

From a random start, as in gate-level and mutant simulation, ``a_ready`` and
``b_ready`` can be high at the first edges, before the power-on reset reaches
the logic. A handshake there is dropped by the reset, so the sources count no
transfer until the port checks start and offer the same beat again. Without
this rule most runs fail from a random start, because the bench takes the
first block to have started before the reset.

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
   * - ``result_bursts``
     - 2 (8)
     - ``res_ready`` low for 16 to 39 cycles and high for 1 to 12, so the
       result buffers fill and drain dozens of times a block, at varying read
       positions
     - interface, Results (nothing is lost while ``res_ready`` is low)
   * - ``extremes``
     - 11 (48, 8, 1, 256, 16 and 32): min x min, max x max, min x max, mixed
       extremes, zero x random, wide x wide, small x small, small x wide,
       extreme x random, random x random, listed
     - sums near ±K x 2^106, wide sums up to 2^124 in magnitude, wild residues,
       +0.0 results, results of either sign whose leading one lies in
       every 16-bit block of the magnitude, and every leading bit of blocks 2
       and 5 with the rounding cases around it (tables below)
     - interface, Results
   * - ``reset_skid``
     - 11 random (16)
     - five core resets, each followed by a bit-exact block: B held until A is
       two beats ahead, then a reset in mid-pass; a reset with A holding the
       last beat of a block and the first of the next and B only the last;
       A restarting one block ahead of B (d = 1); B one block ahead of A
       (d = 3); A held at a block start while B is two beats into the same
       block, so B seeks past the first beats of passes 1 to 15 and A then drops
       the block (d = 3)
     - DR-5, interface, Realignment
   * - ``reset_drain``
     - 5 random (32)
     - ``res_ready`` held low until the streams have stopped, so the drain
       chains are full, then a core reset with the sources restarting two
       blocks apart (d = 2), a ``STATUS`` read from the first cfg_clk edge
       after the pin rises, while the core is still in reset, and a
       bit-exact block
     - DR-6
   * - ``reset_edge``
     - 2 (8)
     - a core reset asserted 0.37 ns after an edge with both operand ports
       ready and a result waiting, and held for the minimum (8.2 cycles). The
       three ports must still be high after edges 1 to 3 and low after edge
       4. Beats are offered from the release on, and a ``STATUS`` read
       starts at the first cfg_clk edge after edge 6. At the end, with the
       operand ports idle, a core reset with ``test_mode`` high: the ports
       must be high after edge 1 and low after edge 2, and after the release
       low after edge 1 and high after edge 2
     - interface, Resets
   * - ``registers``
     - 2 (16)
     - reset values, ``SCRATCH``, writes to read-only and unmapped addresses,
       address bits 1:0, three back-to-back requests, ``STATUS`` during and
       after a block, and 25 writes of 1 to ``tag_mismatch`` swept from
       60 cycles before to 36 after a crafted mismatch
     - interface, Register port and Requests that meet
   * - ``tag_errors``
     - 8 (16): good, mod fault, good, skip fault, blk fault, good, mod fault
       on the first beat, good
     - flags read and cleared one at a time, no result from the faulty blocks;
       the last fault leaves a block start at the head of A, which is kept
       while B seeks to the next block
     - DR-5, interface, Tag check
   * - ``cfg_reset``
     - 3 (16, 64, 16), block 0 with a first fault
     - core held in reset: ``STATUS`` and ``CORE_STATE`` values, a cfg reset
       and a request from the first cycle after it; core running with
       ``tag_mismatch`` set: a cfg reset in mid-traffic and ``STATUS`` from the
       first cycle after it, ``SCRATCH`` back to 0, the block still bit-exact;
       a cfg reset during an open request, then a new request
     - DR-7, interface, Resets
   * - ``tag_starts``, with ``+scan_shift``
     - 7 (3): good, short A in pass 0, two good, short B in pass 0, two good
     - first a scan shift: ``test_mode`` high, both clocks at 10 ns,
       ``scan_en`` high for 450 cycles with random ``scan_in``, then the
       normal clocks, ``test_mode`` low and both resets. Then the blocks, where
       each short fault makes two block starts of the same ``blk`` that
       differ only in ``last``. Both are dropped, the flag is read and
       cleared after each, and the other five blocks are bit-exact
     - interface, Tag check, Realignment and Test

Sign-off takes at most twelve bench runs, so the scan shift is not a run of
its own. It runs ahead of ``tag_starts`` when ``+scan_shift`` is given, and
the sources offer nothing until both resets after it. The port checks are off
from the shift until each reset has acted, because the interface defines no
output while the chains shift, nor after the shift until a reset.
``+test=tag_starts`` alone leaves the shift out.

The run fails at the watchdog, with both streams at block 1, if the ingress
pairs the two failing block starts again, and at once if an assertion of the
design fires during the shift or before the resets after it.

The converter normalizes in 16-bit blocks of the magnitude, so each block
takes its own arm of the coarse shift. ``model/gen_cases.py`` refuses to write the
case files unless ``extremes`` reaches every block with either sign and has
results in block 5 that round up and down. Its last two blocks were picked by
seed for this. Both have K = 1, so each result is a single product. In the
extreme x random block three B operands lie below 2^48, and the rows of +1
and -1 copy them into block 2 (leading one at bit 34, 46 or 47), while the
rows of -2^53 and 2^53 - 1 lift the one below 2^43 into block 5 (bit 87). In
the random x random block three B operands lie between 2^39 and 2^47, which
puts most of their columns into block 5 (bits 87 to 95). Results below 2^53
are exact, so block 2 has no rounding to cover.

Those seeded results reach only a few bits of blocks 2 and 5, and none of
them is a tie in block 5, so the listed block covers both blocks bit by bit.
For a leading one in block 2 the coarse stage shifts by 80 and drops nothing.
For one in block 5 it shifts by 32 and keeps bits 95 to 27, so bits 26 to 0
reach the rounding only through the coarse sticky bit. With the leading one
at bit L the round bit is bit g = L - 53. At L = 80 that is bit 27, and the
sticky bit then comes from the coarse stage alone. The block sends each
magnitude below with both signs (251 magnitudes in 502 results) and fills
its last 10 results with random magnitudes in blocks 2 and 5.
``tb/listed_cases.py`` refuses to write the file unless every leading bit of
both blocks occurs with either sign and block 5 has ties that round both
ways.

.. list-table:: Magnitudes of the listed block, with the round bit g = L - 53
   :header-rows: 1

   * - leading bit L
     - magnitude
     - rounding
   * - 32 to 47
     - 2^L, 2^L + 1, 2^(L+1) - 1, and 2^L with the bits of 0x5A5A_5A5A_5A5A
       below it
     - exact
   * - 80 to 95
     - 2^L
     - exact
   * - 80 to 95
     - 2^(L+1) - 1
     - up, to 2^(L+1)
   * - 80 to 95
     - 2^L + 2^g, a tie with an even mantissa
     - down
   * - 80 to 95
     - 2^L + 3 x 2^g, a tie with an odd mantissa
     - up
   * - 80 to 95
     - 2^L + 2^g + 1
     - up, with only bit 0 set below the round bit
   * - 80 to 95
     - 2^L + 2^g - 1
     - down
   * - 80 to 95
     - 2^L + 2^g + 2^26
     - up, with only bit 26 set below the round bit
   * - 81 to 95
     - 2^L + 2^g + 2^27
     - up, with only bit 27 set below the round bit (the lowest bit that
       the coarse stage keeps)
   * - 80 to 95
     - 2^(L+1) - 2^g, all ones to the round bit
     - up, the carry runs through the whole fraction into the exponent
   * - 80 to 95
     - 2^(L+1) - 3 x 2^g, all ones but the last mantissa bit, at a tie
     - down
   * - 80, 88 and 95
     - 2^L + (2^8j - 1) x 2^(g+1) + 2^g + 1, for j = 1 to 6
     - up, the carry stops at 8-bit block j of the fraction
   * - neighbours
     - 2^32 - 1, 2^48, 2^53 - 1 and 2^96
     - exact
   * - neighbours
     - 2^53 + 1 and 2^96 + 2^43 (ties, even)
     - down
   * - neighbours
     - 2^53 + 3, 2^54 - 1, 2^80 - 1 and 2^80 - 2^26
     - up

.. list-table:: Nonzero results of ``extremes`` by the leading 16-bit block of the exact sum
   :header-rows: 1

   * - block
     - magnitude
     - positive
     - negative
     - exact
     - rounded up
     - rounded down
   * - 0
     - 1 to 2^16
     - 140
     - 136
     - 276
     - 0
     - 0
   * - 1
     - 2^16 to 2^32
     - 127
     - 118
     - 245
     - 0
     - 0
   * - 2
     - 2^32 to 2^48
     - 75
     - 77
     - 152
     - 0
     - 0
   * - 3
     - 2^48 to 2^64
     - 139
     - 152
     - 228
     - 31
     - 32
   * - 4
     - 2^64 to 2^80
     - 266
     - 242
     - 0
     - 249
     - 259
   * - 5
     - 2^80 to 2^96
     - 199
     - 198
     - 37
     - 245
     - 115
   * - 6
     - 2^96 to 2^112
     - 1,597
     - 1,046
     - 689
     - 932
     - 1,022
   * - 7
     - 2^112 and above
     - 256
     - 256
     - 0
     - 264
     - 248

Without the last two seeded blocks, a converter whose coarse stage never
takes the 16-bit step for a magnitude from 2^32 to 2^64 passed all eleven
runs, and ``extremes`` now fails at the first block-2 result. A converter
that always takes that step from 2^64 to 2^96 already failed in ``stalls``,
whose K = 1 block has eight results in block 5, and now fails in
``extremes`` as well.

A copy of the converter whose coarse sticky bit is tied to 0 for a magnitude
from 2^80 to 2^96 (the ``3'b010`` arm of ``sticky``) passes all eleven runs
without the listed block, because no seeded result there needs a bit below
bit 27. With the listed block ``extremes`` fails 65 results, the first of
them 2^80 + 2^27 + 1, which rounds up only because bit 0 is set::

  FAIL extremes core cycle 92885: block 10 result 150 (row 4 column 22): got 44f0000000000000, expected 44f0000000000001

A copy that rounds every tie up already failed in ``stalls`` and
``extremes`` on ties in block 3.

The sweep in ``registers`` checks what can be seen at the ports: a mismatch
taken after the clear's acknowledge leaves the flag set, and one taken more
than 40 cycles before the request starts is cleared. In between either is
allowed, since the edge at which the write acts is not defined. The same-cycle
rule (a new error wins over the clear) is exercised there but cannot be told
apart from a write acting one cycle later.

Results
-------

All twelve runs pass on the RTL in the sign-off bench check, with the kit's
clock gate and a fakeram model that replaces the word on a write. Run one
after another on one thread they take about 14 s in Verilator (table below).
The ``extremes`` row was measured again after the listed block was added.
Sign-off's ``rtl_simulation_s`` then gave 12.9 s
(``signoff run signoff/gmme_top.toml --only lock,design,bench,coverage``),
with other jobs on the machine.

.. list-table::
   :header-rows: 1

   * - run
     - simulated core cycles
     - wall time
   * - ``workload``
     - 35,000
     - 1.3 s
   * - ``stalls``
     - 36,000
     - 1.3 s
   * - ``backpressure``
     - 29,000
     - 1.0 s
   * - ``result_bursts``
     - 21,000
     - 0.7 s
   * - ``extremes``
     - 93,000
     - 2.1 s
   * - ``reset_skid``
     - 53,000
     - 2.2 s
   * - ``reset_drain``
     - 19,000
     - 0.6 s
   * - ``reset_edge``
     - 17,000
     - 0.4 s
   * - ``registers``
     - 24,000
     - 0.7 s
   * - ``tag_errors``
     - 36,000
     - 0.9 s
   * - ``cfg_reset``
     - 18,000
     - 0.7 s
   * - ``tag_starts``, with ``+scan_shift``
     - 47,000
     - 1.2 s

The workload measures 8,464 cycles a block at K = 512, which is 16 x 529
against the goal of 16 x (512 + 40) = 8,832.

With the previous reset model (ports low from the second edge after the pin
falls) ``reset_skid``, ``reset_drain`` and ``reset_edge`` failed on this RTL
with lines such as::

  FAIL reset_edge core cycle 8109: a port still high after the second edge after the reset
  FAIL reset_edge core cycle 8109: a_ready high while the core is in reset

A copy of the RTL whose synchronizer ignores ``test_mode`` fails
``reset_edge`` with ``test mode: a port still high after edge 2 after the
reset``.

Three copies of the RTL show that the new checks still fail where the ports
break the interface. With ``a_ready`` reset by the unit copy, one edge late,
``reset_edge`` reports the port still high after edge 4 and ``reset_skid``
reports ``a_ready`` high in reset. With ``a_ready`` also reset by the
synchronizer output, so that it falls at edge 3 and rises on time,
``reset_edge`` reports that a port fell at edge 3. With ``b_ready`` reset by
the synchronizer output alone, one edge early at both ends, the three reset
runs fail at the first release with ``b_ready`` high in reset.

Random starts
~~~~~~~~~~~~~

Every run also ends with ``BENCH PASS`` from random starts (Verilator
``+verilator+rand+reset+2``, seeds 3 and 7) and from all ones
(``+verilator+rand+reset+1``) on the sign-off bench build, which keeps the
RTL's assertions. With seeds 3 and 7 no assertion fails. From all ones the
collector's and the egress assertions fail in the first cycles (below), and
the runs were made with ``+verilator+error+limit`` so that they go on.

Before the power-on reset reaches a unit its state is random, and so is its
copy of the reset, which is a plain flop of the reset tree. From all ones the
tile copies read high up to edge 4 and the state is cleared at edge 5. The
assertions in ``gmme_recon``, ``gmme_collector``, ``gmme_egress`` and
``gmme_tile`` were qualified by that copy alone and failed in those first
edges. In the first three each now also waits for a ``reset_seen`` flag, which
starts at 0, is set in the first cycle in which its reset is low and serves
the assertion alone. Synthesis reads the RTL without assertions and removes
the flag.

The same change to ``gmme_tile`` was first held back, since a fresh synthesis
of the changed tile gives a different netlist and the routed tile must stay
on the one that it was built from. It fired in every gate-level run of the
top from a random start (runs/top_signoff_1), and is now made: the routed
tile is kept, and its sign-off run on the changed RTL passes, the proof of the
final netlist against the RTL included (runs/tile_signoff_2). The table below
was taken before the change.

.. list-table:: ``reset_edge`` from 32 random starts (seeds 1 to 32) and from all ones
   :header-rows: 1

   * - assertion
     - before, random
     - before, all ones
     - with the flag, random
     - with the flag, all ones
   * - ``gmme_recon`` bank read and write
     - 8 starts, at edge 1
     - none
     - none
     - none
   * - ``gmme_tile`` load into a full shadow bank
     - 12 starts, edges 1 to 4
     - 41 failures in 16 tiles
     - none
     - none

The tile's row was measured on a copy with the flag, which the repository
does not hold yet. The collector's and the egress assertions failed twice and
once from all ones, and the collector's also from seed 7, before their flags
were added. Those two have not been run from random starts since.

The flag still lets each assertion fail after the first reset. A copy of
``gmme_recon`` that reads the other bank fails in ``workload`` as soon as
pass 1 is read, and a copy of ``gmme_tile`` whose shadow bank never empties
fails at the next load in the tile bench's ``basic`` run.

Coverage
~~~~~~~~

The sign-off coverage check merges the twelve runs. In runs/top_signoff_11 the top
reaches 616 of 644 lines (95.7%) and 288 of 291 branches (99.0%). Every
module is covered completely except the two below, whose points no run can
reach.

.. list-table::
   :header-rows: 1

   * - module
     - lines
     - branches
     - not reached
   * - ``gmme_pkg``
     - 0 of 26
     - 0 of 2
     - Constant functions, evaluated only at elaboration. The tile's
       configuration excludes them for this reason, and the top's has no
       such exclusion.
   * - ``gmme_recon_digit``
     - 4 of 6
     - 2 of 3
     - The third candidate (a folded sum of at least 2 m_p). For every
       modulus and every 20-bit fold total the reduced sum stays below
       2 m_p (at most 2 m_p - 5, for m = 193), so no input selects it.

``gmme_reset_sync`` had 3 of its 4 branches before the ``test_mode`` reset
was added to ``reset_edge``.

Gate-level checks
~~~~~~~~~~~~~~~~~

Two checks run on the netlists with cell models that Yosys writes from the
kit's Liberty at run time, and a latch model of the clock gate that has its
own small test (``tb/gmme_icg_tb.sv``).

The scan shift check (``scripts/scan_shift.py``, ``make tile-scan-sim`` and
``make top-scan-sim``) first traces every chain in the netlist: its length,
its clock, the scan enable of every flop and clock gate, and the inversions,
since ASAP7's scan flop has only QN. It then shifts a pseudo-random pattern
through every chain in Verilator and compares what leaves at ``scan_out``
with the pattern, delayed by the chain length and inverted where the chain
inverts. The tile's 8 chains (364 or 365 flops, 2,918 in all) and the top's
144 chains pass: 128 whole tile chains through the 16 gate-level tiles,
fifteen of the top's own on ``core_clk`` (380 or 381 flops) and one of 78 on
``cfg_clk``. The top bench drives both clocks from one 100 MHz waveform, so
that a chain stays in one clock domain is checked in the trace only. A cut
scan input in a tile chain and an inversion added to a top chain
(``tests/cases/scan_*.txt``) make the check fail.

The four-state check (``scripts/xsim_check.py``, ``make tile-xsim`` and
``make top-xsim``) runs the netlists in Icarus from all-unknown state,
applies the resets as the interface specifies and fails on any control
output that is unknown or floating after reset: 5 at the tile and 6 at the
top, with two register reads at the top (ID and STATUS). A case that keeps
reset from ever being applied (``tests/cases/xsim_no_reset.txt``) fails it.
The check does not look at the ports during reset, and it sends no operand
beats.

The four-state check runs on the netlists only, because Icarus (13.0) cannot
read the RTL. It stops at the package's unpacked parameter array of moduli::

  rtl/gmme_pkg.sv:25: sorry: unpacked array parameters are not supported yet.

``MODULUS`` is read by the package's constant functions, the tile's reducer
and the top's fold, so the RTL of neither level elaborates in Icarus. The
gate-level runs stand in for a four-state run on RTL. In the netlists every
constant derived from the moduli is already folded into logic.

Mutants
-------

The sign-off mutant check runs the bench on 30 mutants drawn over the whole
RTL and 20 more in control logic, and a mutant is caught when a run fails or
hangs. A survivor gets a better test where some legal input shows it. The
ones left are listed below with the reason that no input the interface allows
can show them. The figures are for the present RTL, whose converter and
reconstruction differ from those of the earlier record, so the draws differ
too.

.. list-table:: Caught mutants
   :header-rows: 1

   * - draw
     - all
     - control
   * - default, new reset model only
     - 28 of 30
     - 19 of 20 (1 more proved equivalent)
   * - default, this bench
     - 29 of 30
     - 19 of 20 (1 more proved equivalent)
   * - seed 1, before the cfg_ack window was widened
     - 25 of 30 (1 set aside)
     - 20 of 20 (3 more proved equivalent, 2 set aside)
   * - seed 1, this bench
     - 26 of 30 (1 set aside)
     - 20 of 20 (3 more proved equivalent, 2 set aside)
   * - default, with the listed block
     - 29 of 30
     - 19 of 20 (1 more proved equivalent)

In the seed 1 draw the check's own rule set aside and redrew three mutants
(all, 28, and control, 101 and 103). The default draw was run again after the
seeded cases for 16-bit blocks 2 and 5 and the ``test_mode`` reset were
added, and again before and after the listed block was added
(``signoff run signoff/gmme_top.toml --only mutants``). Each time it gave the
same figures and the same two survivors, 4 and 108, and both are equivalent
mutants: no input that the interface allows can tell either of them apart
from the RTL at the ports (table below). The seed 1 draw was not run again.

Two mutants of the present draws needed new tests:

- Converter, the arm of the coarse normalization that picks the 16-bit step
  for a magnitude from 2^64 to 2^96 compared with ``zero64`` inverted
  (default draw, 16). It then shifts every magnitude below 2^32 by a further
  16 bits, and for a magnitude from 2^64 to 2^96 it takes the step from bits
  16 to 31 instead of bits 80 to 95. Every earlier result had its leading
  one in 16-bit block 0, 3, 5, 6 or 7 of the magnitude, and none in block 1
  or 4. ``extremes`` now has a small x small block (K = 256), with 243
  results in block 1, and a small x wide block (K = 16), with 504 in block 4. The mutant fails at the first result of the
  small x small block.
- cfg reset synchronizer, the first flop stuck at 1 (seed 1, 25). The
  register file then runs from the fourth cfg_clk edge after the pin rises,
  one edge early. The bench's window for ``cfg_ack`` then ended at the third
  edge after the rise, so a request held from the release completed one
  cycle early and passed. ``cfg_ack`` must now also be low after the fourth
  edge, where the interface still has the register file in reset, and
  ``cfg_reset`` fails with ``cfg_ack high while the cfg domain is in
  reset``.

Three mutants of the earlier draws also needed new tests, and these tests
are kept:

- Ingress, ``b_start`` with bit 1 of the B head's ``mod`` stuck at 0. While
  B seeks, the first beats of passes 2 and 3 then look like block starts.
  The blk comparison hides this unless A holds the start of the block that B
  is in, so ``reset_skid`` resets with A held at the start of block 9 and B
  two beats into it, and ``tag_errors`` sends a mismatch on the first beat of
  block 6, where A keeps its block start. In both the mutant pairs A's pass 0
  with B's pass 2 and repeats the mismatch until the watchdog ends the run.
- Converter, a carry node of the negation M - X stuck at 1. It changed a
  negative result only when its magnitude modulo 2^124 is above M mod 2^124
  (about 2^122.5), which 54-bit operands never reach (4,096 x 2^106 = 2^118
  at most). The wide block in ``extremes`` has 80 such results.
- Egress, the load enable of slot 12 without ``push``. The slot under the
  write pointer then reloads the converter's held output every cycle, which
  overwrites the oldest result only when the buffers are full and both
  pointers are at slot 12. ``result_bursts`` fills the buffers at every read
  position.

.. list-table:: Survivors
   :header-rows: 1

   * - draw, number
     - change
     - why no legal input shows it
   * - default, 4
     - fold tree, level 5 counter 6, bit 4 of ``y & z`` stuck at 0
     - Equivalent. The mutant changes the counter's majority bit 4 only where
       x = 0 and y = z = 1 there, and bit 4 of x, y and z depends only on 18
       bits of the partial (bits 0 to 2 of byte 11 and bits 0 to 4 of bytes
       12 to 14). The partial read in pass p is below M_p, which the Garner
       recurrence guarantees (pass 0 reads 0), and no such partial reaches
       that combination. ``make top-fold-proof`` proves this on the RTL by
       k-induction in a few seconds: ``scripts/fold_proof.py`` writes a copy
       of the fold with that bit at 0 into the proof folder, and
       ``tb/gmme_fold_miter.sv`` compares it with ``gmme_recon_fold`` under
       sby, with the partial of every pass below M_p and the clock, reset
       and read valid left free. A timeout, an unknown result or a tool
       error fails it. ``make top-fold-proof-case`` repeats it with the bound
       M_(p+1) (``tests/cases/fold_bound_next_pass.txt``) and must find
       x = 0, y = z = 1 at that bit in pass 13. The smallest partial that
       reaches the bit is 11.8 M_13, so a bound of 2 M_p would still pass.
       Both run in CI.
   * - default, 108
     - tile (3,3) reducer, ``advance`` reduced to ``out_ready``
     - Equivalent at the ports. The reducer then stops with an empty
       pipeline while the drain forwards the 96 north residues, and refills
       in 4 cycles when the tile's own segment starts. Values and order do
       not change. The refill starts at the latest when residue 95 of chain 3
       leaves the tile, and the collector then takes 24 residues (3C) from
       chains 0 to 2 before it needs residue 96, the tile's first own one, so
       the refill is always hidden. We compared every output port of the
       mutant with the RTL at every core_clk and cfg_clk edge in all eleven
       runs, on the sign-off mutant netlist with ``+signoff_mutant=108`` and
       with no mutant, through a copy of the bench that prints the ports
       every cycle, and found no difference. The tile bench catches the
       same change in 8 of its 12 runs with its rate check.
   * - seed 1, 4
     - skew, B valid of column 3 held at 1 after stage 5
     - B valid only opens the clock gates of the B registers below it, which
       then reload the value they already hold, and ``b_out_valid`` of tile
       row 3 has no load.
   * - seed 1, 7
     - egress, a credit spent on every residue instead of pass 15 only
     - The 5-bit credit count (16 credits) wraps during passes 0 to 14 and
       comes back to the right value, because only whole passes of 512
       residues (a multiple of 32) reach the reconstruction between two
       pass-15 phases. A pass that has started always delivers all 512, and
       a core reset restores the count.
   * - seed 1, 21
     - ``blocks_done`` increment, bit 8 stuck at 0
     - Shows after 256 completed blocks, at least 2.1 million cycles (8,464 a
       block), far beyond the bench's 40 s.
   * - seed 1, 26
     - bank 1 SRAM write enable held at 1
     - A read then also writes the write stage's word to the address being
       read. The RAM returns the old word, and the same pass writes the right
       partial to that address L = 9 cycles later (pass 15 writes nothing, but
       the next block's pass 0 writes every word before any read).

For the skew, egress and SRAM survivors an earlier RTL was shown to carry the
same values at the ports at every edge with and without the mutant in all
runs. That comparison has not been repeated on the present RTL.

Open points
-----------

The bench does not drive ``scan_en``, drives ``test_mode`` only for one
core reset with the operand ports idle, and covers only ``MAC_COLS`` = 8 and
K up to 512 (K = 4,096 is covered by the model alone). Sums above 2^118 in
magnitude come only from the single wide block of one beat. Only 16-bit
blocks 2 and 5 are covered bit by bit, by the listed block. The leading bits
and ties of the other blocks come from seeded operands.

No run makes a read meet a write on its bank, so the hold at acceptance in
``gmme_recon`` is never taken: with ``bank_conflict`` tied to 0 all eleven
runs pass. In every run the collector's stream has no gap inside passes 1
to 14, and each pass starts 12 or more cycles after the one before ends,
which is beyond the write distance of 9. We know of no legal input that
takes the hold.

``STATUS.busy`` is checked only where a block is surely in flight or
surely done. ``blocks_done`` is read only at small counts, so its upper bits
are not checked.
