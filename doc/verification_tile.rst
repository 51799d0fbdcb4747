Tile testbench
==============

The tile testbench (``tb/gmme_tile_tb.sv``) drives one ``gmme_tile`` as
``dut`` and checks every output against its own scoreboard. It computes the
expected residues itself, as (sum over the pass of A_i x B_j) mod m_p in
[0, m_p), with m_p taken from ``gmme_pkg::MODULUS`` by the pass's modulus
index, so it needs no data files. The bench plays the west and north
neighbours, the top's reset and the south consumer of the drain chain.

Inputs change at the falling edge of ``core_clk``. A tenth of a period later
the bench samples every output and works out what the coming rising edge
will do: which beat the tile takes, which residue crosses ``drain_out`` and
which crosses ``drain_in``. Every tile output must come from a register, so
every output is also compared before and after the inputs change, and any
difference is an error.

Stimulus
--------

A pass is K beats on A and B together, with ``first`` on beat 0 and ``last``
on beat K-1. A pass of one beat carries both. Operands are random int8
values, mixed with 0, 1, -1, 2, -2, 127, -127 and -128. In the extremes run
every lane is -128 or 127, in five patterns that give the largest positive
sum (2^26 at K = 4,096), the most negative one and mixed signs. Gaps in
``a_in_valid`` can fall anywhere in a pass, and in most runs the data and
tags carry random values while valid is low. Passes take the modulus
indices 0 to 15 in turn, except in the operands run, which draws them at
random.

The bench keeps the one rule that the top guarantees: a ``last`` beat is
sent only after every own residue of the previous pass has left on
``drain_out``. Only that beat waits. The next pass may start in the cycle
after ``last``, and in the back-to-back run it does.

For tile row r the north source sends 32r random bytes per pass (4C x r with
C = 8), and the scoreboard keeps them in arrival order. Each pass's north
traffic is drawn as early (offered from the start, before the tile has sums
of its own) or late (offered 20 to 600 cycles after that pass's ``last``),
with a gap rate of 0 to 85%. Row 0 receives no north traffic, as in the top.
``drain_out_ready`` runs in phases: always high, random, and low for 100 to
1,500 cycles.

Core resets last 4 to 8 cycles. A mid-pass reset lands on a random beat of a
pass, its last beat included, or just after the pass. A stalled-drain reset
is applied after ``drain_out_ready`` has been held low for 60 to 300 cycles
from the end of a pass, while the next pass is accumulating, so the shadow
bank still holds sums and the reducer is stalled. Up to three idle operand
cycles may come before a reset, so that it also meets closed operand gates.
Every reset cycle carries random operand beats, which the tile must ignore.
The cycle in which reset is released always carries beat 0 of a new pass,
and in rows 1 to 3 a north residue as well. After each reset the scoreboard
starts again from an empty chain.

``scan_en`` and ``scan_in`` are held at 0 in every run.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - check
   * - operand lanes
     - ``a_out_valid`` and ``b_out_valid`` equal the input valid of two
       cycles before, in every cycle. On a valid beat, ``first``, ``last`` and
       ``mod`` equal the input two cycles before. The data lanes carry the
       data of the last valid beat two cycles late, and 0 after a reset.
   * - residues
     - Every residue on ``drain_out`` is compared with the expected value at
       its place in the chain.
   * - drain order
     - In each pass tile row r sends exactly 32r north residues, in arrival
       order, then its own 32 in row-major order. A residue that appears
       before its source could have delivered it is an error.
   * - handshake
     - Transfers are counted at rising edges with valid and ready both high.
       A refused ``drain_out`` offer must stay valid with the same data.
       ``drain_in_ready`` must be high while fewer than two north residues
       are inside the tile.
   * - rate
     - At every edge with ``drain_out_ready`` high, a residue must cross
       ``drain_out`` once the next residue in chain order can have reached
       it. A north residue can leave two edges after it crossed
       ``drain_in``, and own residue k of a pass 8 + k edges after the
       pass's ``last`` beat was taken (the plan's pipeline). So when the
       own residues are ready before the pass's last north residue has
       passed, the first own residue must leave at the edge after it.
   * - offer
     - The next residue in chain order must be offered on ``drain_out``
       within 40 cycles of reaching the tile (or of the previous transfer),
       whether ``drain_out_ready`` is high or not. The RTL takes at most 7.
   * - completion
     - After the last expected residue ``drain_out_valid`` must stay low for
       300 cycles with ready high, so a duplicate or stale residue fails.
   * - reset
     - ``drain_out_valid`` is low in every cycle after a reset edge. No
       residue of a pass cut short, and none left in the shadow bank,
       appears after release.
   * - registered outputs
     - No output changes when the inputs change between clock edges.
   * - watchdog
     - A run fails after 6,000 cycles without any transfer, or at 400,000
       cycles.

Runs
----

Each run prints its settings and ends with ``BENCH PASS`` or ``BENCH FAIL``.
Cycles and times are those of the sign-off bench check (Verilator 5.046,
``+period_ns=1``) on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 27 5 44 9 8 7

   * - plusargs
     - row
     - traffic
     - finding
     - cycles
     - time (s)
   * - ``+test=basic +row=0 +seed=1``
     - 0
     - 400 short passes (K from 1 to 64), ready high, idle inputs held at 0
     -
     - 18,450
     - 0.28
   * - ``+test=operands +row=1 +seed=2``
     - 1
     - 24 passes up to K = 200, 35% gaps with random data and tags, random
       modulus order, random ready
     -
     - 4,045
     - 0.10
   * - ``+test=extremes +row=2 +seed=3``
     - 2
     - 16 passes of K = 4,096 with operands -128 and 127, modulus 0 to 15
     -
     - 65,882
     - 0.69
   * - ``+test=early +row=3 +seed=4``
     - 3
     - 24 passes, north traffic offered from the start, random ready
     - DR-3
     - 4,516
     - 0.13
   * - ``+test=late +row=1 +seed=5``
     - 1
     - 16 passes, every north segment late and gapped, long stalls
     - DR-3
     - 10,089
     - 0.08
   * - ``+test=late +row=3 +seed=6``
     - 3
     - as above for row 3
     - DR-3
     - 12,949
     - 0.17
   * - ``+test=gaps +row=2 +seed=7``
     - 2
     - 24 short passes, north gaps of 30 to 85%, operand gaps, random ready
     - DR-3
     - 9,420
     - 0.14
   * - ``+test=stalls +row=0 +seed=8``
     - 0
     - 16 passes, ready low for up to 1,500 cycles half of the time
     -
     - 8,941
     - 0.17
   * - ``+test=stalls +row=2 +seed=9``
     - 2
     - as above for row 2, early and late north traffic
     - DR-3
     - 21,682
     - 0.26
   * - ``+test=backtoback +row=1 +seed=10``
     - 1
     - 32 passes with no idle cycle between them, K from 1 to 320, so many
       ``last`` beats wait for the drain
     -
     - 3,938
     - 0.09
   * - ``+test=reset +row=0 +seed=11``
     - 0
     - ten segments ended by five mid-pass and four stalled-drain resets,
       then four bit-exact passes
     - DR-6
     - 2,516
     - 0.03
   * - ``+test=reset +row=3 +seed=12``
     - 3
     - as above for row 3, with north traffic cut off by each reset
     - DR-6
     - 3,572
     - 0.08

The twelve runs take about 2 s together (sign-off's ``rtl_simulation_s``
gives 1.6 s), and the sign-off bench check, which also builds the bench,
about 45 s.

Each run prints at how many ready edges the rate check applied and how
many of those were the first own residue right behind the north traffic.
That case comes 7 to 23 times in each run of rows 1 to 3 except
extremes, where the north residues of each pass have left long before the
own residues are ready, and never in row 0, which has no north traffic.

DR-3 is covered by the early, late, gaps and stalls runs of rows 1 to 3.
DR-6 is covered by the stalled-drain resets. Note that the present RTL
recovers from such a reset even without the reset term in the shadow
control gate, because the reducer is released by the same reset and the
gate then opens on its take. The bench shows that no stale residue leaves,
but it cannot single out that term.

Every run also ends with ``BENCH PASS`` from random starts (Verilator
``+verilator+rand+reset+2``, seeds 3 and 7) and from all ones
(``+verilator+rand+reset+1``), with no assertion failed. The bench holds
``core_rst_n`` low from the first edge, so the tile's reset is never random
here. In the top it comes from a registered copy that is random until the
reset tree clears it, and the tile's assertion (a load into a full shadow
bank) failed there in the first four edges of 12 of 32 random starts. A copy
in which it also waits for a ``reset_seen`` flag, set in the first cycle with
``core_rst_n`` low, failed in none, and a copy of the tile whose shadow bank
never empties still failed that assertion at the next load in ``basic``. The
flag is in the RTL, and ``scan_en`` clears it, so that the assertion is off
from a scan shift until the next reset. The tile bench never raises
``scan_en``; the top bench's ``tag_starts`` run with ``+scan_shift`` does.

Coverage
--------

The sign-off coverage check merges the twelve runs and reaches 178 of 180
lines (98.9%) and 56 of 57 branches (98.2%) in the tile (runs/top_signoff_11).
The points left are the ``scan_en`` branch of the assertion's ``reset_seen``
flag (``rtl/gmme_tile.sv``, lines 259 and 260), because the tile bench never
shifts. Every other module is covered completely. The package's constant
functions other than ``byte_weight`` are excluded, because only the top's
elaboration evaluates them.

Seen to fail
------------

The bench was run on copies of the RTL with one fault each. Every fault
below failed at least one run, and all twelve runs pass on the RTL itself.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - fault
     - runs failed
     - first error
   * - own residues sent whenever the north buffer is empty (DR-3)
     - 6 of 12
     - north residue out of order or sent before it arrived
   * - 32r - 1 north residues forwarded per pass
     - 9 of 12
     - wrong north residue, or a residue not offered
   * - ``a_out_mod`` one cycle early
     - 12 of 12
     - tags on ``a_out``
   * - sign bit of the sum taken as +2^31 in the reducer
     - 12 of 12
     - wrong residue
   * - shadow bank read while the reducer is stalled
     - 10 of 12
     - wrong residue, or a residue not offered
   * - north buffer used as one entry while blocked
     - 4 of 12
     - ``drain_in_ready`` low with one north residue inside
   * - reducer advance without ``!out_valid``, so the pipeline stays empty
       while the drain forwards north traffic and refills in 4 cycles
     - 8 of 12
     - own residue 0 not sent at a ready edge

In the sign-off mutant check (default draw) the bench catches 30 of 30
mutants and 20 of 20 in control logic, with no survivor. Six more were
proved equivalent. Three were set aside by the check's rule and redrawn:
the reset value of a MAC's product register (all, 16) and the reset term of
the product clock gate (control, 92 and 109). Every beat writes that
register before the accumulator reads it, so no input sequence can show
them.

The reducer's stall term (``advance`` without ``!out_valid``) is not in
this draw. It is in the top's draw, where no top run can show it, and here
the rate check catches it (table above).

Assumptions
-----------

- Operand lanes must leave exactly two cycles after they entered, which is
  the plan's figure and within the specification's limit of three.
- The data lanes hold between valid beats and read 0 after a reset, because
  the operand banks are gated by valid and reset like every flop. Tags are
  compared on valid beats only.
- ``drain_in_ready`` is not checked in reset, and row 0 is never offered
  north traffic.
- ``drain_out_valid`` is low in reset, as no port offers a transfer while the
  logic behind it is in reset.

Not checked
-----------

The bench does not check ``scan_out``, which is stitched after placement,
and it does not run with ``scan_en`` high, so a fault on a clock gate's test
pin is left to the scan shift simulation (``make tile-scan-sim``). It never sends ``last`` while the
shadow bank may still hold sums, so the tile's assertion on that case is not
exercised, and a ``last`` that meets the take of the final shadow sum is not
produced. K never exceeds 4,096, so sums stay within 2^26 in magnitude.
