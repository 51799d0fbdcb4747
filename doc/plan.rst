Gallarate-MME plan
==================

Gallarate-MME is a matrix engine that emulates an FP64 matrix product with
int8 arithmetic. Upstream scales each row of A and each column of B by a power
of two to signed 54-bit integers and sends their residues modulo 16 fixed
moduli, one modulus per pass. A 4 x 4 grid of identical tiles multiplies and
accumulates the residues of one pass, each tile reduces its sums modulo the
pass's modulus, and the top folds every residue into a mixed-radix partial kept
in SRAM. After the 16th pass the partial is the exact integer sum, which the
top maps to a signed value and rounds to FP64. Downstream applies the scales.

The engine is built on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). One tile,
``gmme_tile``, is hardened and placed 16 times under the top, ``gmme_top``.
What is seen at the ports is specified in the Gallarate-MME interface. This
page is the specification of everything behind the ports.

Arithmetic
----------

The moduli, in pass order, are 256, 255, 253, 251, 247, 241, 239, 233, 229,
227, 223, 217, 199, 197, 193 and 191. They are pairwise coprime (256 = 2^8,
255 = 3 x 5 x 17, 253 = 11 x 23, 247 = 13 x 19, 217 = 7 x 31, the rest prime),
and their product M is about 2^125.23, a 126-bit number.

Operands are signed 54-bit integers, so a product of two is at most 2^106 in
magnitude, and a sum over K = 4,096 is at most 2^118. M/2 is about 2^124.2, so
every sum has a unique representative in [-M/2, M/2) with six bits to spare.

Within a pass every operand is an int8 residue. Products are int16 (at most
2^14 in magnitude, from -128 x -128) and sums are int32. At K = 4,096 a sum
stays within 2^26, so the accumulator cannot overflow for K below 2^17.

The tile reduces each sum to r = sum mod m in [0, m). For a signed 32-bit
sum with bytes b0 to b3 (b3 read as unsigned) and sign bit s, we fold:

    r = (b0 + b1 w1 + b2 w2 + b3 w3 - s w4) mod m,   w_j = 256^j mod m

which leaves a small number that one more fold and a conditional subtraction
bring into [0, m).

Reconstruction follows Garner's method. With M_p the product of the moduli
ahead of pass p and inv_p the inverse of M_p modulo m_p, pass p turns its
residue r into the digit

    v = ((r - X mod m_p) inv_p) mod m_p

and replaces the partial X by X + v M_p, starting from X = 0 (so pass 0 just
stores r, because M_0 = 1). After pass p the partial is the unique integer in
[0, M_0 ... M_p) with the right residues, so after pass 15 it is the sum
modulo M. Every constant (m_p, inv_p, M_p and the byte weights 256^j mod m_p)
is computed in the package by constant functions from the list of moduli, so
the moduli are typed in once. For example inv_15 = 115 and M_15 is a 118-bit
number.

X mod m_p is folded by bytes in the same way as in the tile: the 16 bytes of
X, each times 256^j mod m_p, add up to less than 2^20, and two more folds
bring that into [0, m_p).

The converter takes X in [0, M). If X is at least M/2 the value is X - M.
The magnitude (at most 125 bits) is normalized by a leading-zero count, and
the 53 bits below the leading one are rounded to nearest, ties to even, using
the guard bit and the OR of the bits below it. A zero sum gives +0.0.

The reference model (model/gmme_model.py) uses exact Python integers, and its
FP64 conversion is Python's float(int), which rounds to nearest even.

Tile
----

A tile is an output-stationary array of 4 x C multiply-accumulate cells, with
C = ``MAC_COLS``. MAC (i, j) of tile (r, c) computes output row 4r + i and
column Cc + j of the block.

Operands enter at the west (A, four int8 lanes) and north (B, C int8 lanes)
edges, are captured in input registers there, used by the MACs from those
registers, and leave from output registers at the east and south edges. Every
lane leaves exactly two cycles after it entered, tags and valid included, so
the operand latency is the same on every lane and within the specification's
three cycles.

Pass control rides on the A lanes. Each MAC registers its int16 product in
cycle 1 and accumulates in cycle 2. ``first`` starts a new sum, and ``last``
moves the final sums, with the pass's modulus index, into the shadow bank. The
next pass can start accumulating at once. The top holds each ``last`` until
the shadow bank of every tile is free, and the tile asserts that it is.

The reducer takes the shadow sums one at a time in row-major order and sends
the residues south on an 8-bit drain chain. A residue carries no address, so
its place in the chain is its identity. Tile row r therefore forwards exactly
4C x r residues from the north in each pass before it sends its own 4C. This
puts every chain in tile-row order, north first, whatever the timing of the
north traffic. The ``tile_row`` input, tied by the top, gives r. Every drain
hop has a registered valid and ready with a two-entry buffer, so no
combinational path crosses a tile.

The tile's pipeline, counted from the cycle a beat is on ``a_in``:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - edge input registers
   * - 2
     - product registers, and the output registers at the east and south
       edges
   * - 3
     - accumulators, and on ``last`` the shadow bank
   * - 4 to 7
     - shadow read and the reducer's four stages (bit-weight fold of the
       low 20 bits, fold of the high 12, second fold below 7m, subtraction
       of the largest multiple of m)
   * - 8
     - the first residue of tile row 0 on ``drain_out``

The reducer fills its pipeline while the drain stage forwards north traffic,
so the drain sends at one residue a cycle while ``drain_out_ready`` is high:
when the tile's own residues are ready before the last north residue of the
pass has passed, the first own residue follows it in the next cycle, and the
rest follow one a cycle.

The shadow bank is read row-major without a 32-way multiplexer. Each row of
shadow registers shifts towards column 0 while that row is being drained, and
a 4:1 multiplexer picks the row. A forwarded residue takes two cycles a hop.

Clock gates are placed by valid on the operand registers and the product and
accumulator banks, and by load or drain on the shadow bank. Every enable
includes the synchronized reset, so that the synchronous reset reaches every
flop behind a closed gate.

Top
---

Data flows from the west and north edges through the grid to the south band.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ingress
     - two-entry skid buffers for A and B, join, tag check and realignment
   * - sequencer
     - pass and block tracking, hold of each pass's ``last``, error flags
   * - skew
     - delays A for tile row r by 2r cycles and B for tile column c by 2c
   * - collector
     - takes C residues from each chain in turn, one block row at a time
   * - reconstruction
     - SRAM read, fold, digit, constant product, 128-bit add, write back
   * - converter
     - normalization and rounding to FP64 of the magnitude and sign that
       the reconstruction gives in pass 15
   * - egress
     - result FIFO with credits back to the reconstruction issue stage
   * - registers
     - cfg_clk register file and its handshake to core_clk

The skew registers make the A and B beats of one k meet at tile (r, c) after
2(r + c) cycles, since each tile forwards with two cycles of latency.

The collector takes C residues from chain 0, then C from chains 1, 2 and 3.
That is one row of the block, so the residues reach the reconstruction in
row-major order, which is the order the results leave in. It counts 16C
residues per chain per pass, and it starts a pass only when the first segment
is waiting, so that an unbroken pass is issued without bubbles.

In steady state a pass takes max(K, 64C) cycles plus the drain latency, so a
block takes about 16 x (K + 40) cycles for K of at least 64C.

The sequencer holds a pass's ``last`` beat at the join while the previous
pass's record is still open, and the record closes one cycle after the
collector takes that pass's last residue, s = 64C - 1. Every residue of every
tile has then left its shadow bank, so every shadow bank is free before the
next ``last`` reaches it. An earlier point would need the tiles' internal
state, and residues further down a chain can be held up for any time by
``res_ready``, so no count or time bound would be safe.

The sequencer sits in the north-west corner and the collector in the south
band, more than 400 um apart, so the pass record crosses the die flop to flop.
The sequencer sends a registered push with the pass's modulus index and block
number, the collector keeps its own copy of the record, and its registered
done closes the sequencer's. The hold then costs two cycles, and the path
from the join to the collector's first residue 15 more, so a pass takes
64C + 17 cycles for K up to 64C. At K = 512 a block takes 16 x 529 = 8,464
cycles against the 16 x 552 = 8,832 of the specification.

Partial storage
~~~~~~~~~~~~~~~

Outputs are numbered s = 0 to 64C - 1 in row-major order. With
B = ceil(64C / 256) single-port SRAMs, output s lies in bank s mod B at address
s div B. B is 2 for C up to 8 and 3 for C = 9 and 10, and each bank holds at
most 256 words (checked at elaboration).

The read for output s is issued when its residue arrives, and the write
follows exactly L cycles later. L is odd for two banks, and in general not a
multiple of B, so that in an unbroken run every write meets the other bank
than the read issued in the same cycle. Across a pass boundary the read of
s = 0 meets the write of s = 64C - L, so a run without stalls also needs
L - 64C not to be a multiple of B. For B = 2 both rules say L is odd, and
for B = 3 they give L = 10 at C = 9 and L = 11 at C = 10. The write has
priority, so a read that would meet a write on its bank waits. A bubble in
the middle of a pass then costs cycles but never data. The same output returns only after at least 64C
cycles, which is more than L, so there is no read-after-write hazard. Pass 0
reads nothing and pass 15 writes nothing and feeds the converter.

Reconstruction pipeline
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - logic depth (ps)
   * - 0
     - issue: SRAM read of bank s mod B at address s div B
     - SRAM inputs
   * - 1
     - read data registered, bank selected, forced to 0 in pass 0, fold
       weights of the pass looked up and registered
     - 390
   * - 2
     - fold: 15 bytes of X and the residue, each times its per-pass 8-bit
       weight, summed to six rows, and X compared with SIGN_REST in 16-bit
       blocks
     - 480
   * - 3
     - sum: six rows to two and a 20-bit add, block comparisons combined
     - 430
   * - 4
     - reduce: upper nibbles replaced by their value modulo m_p, four rows
       added to a 10-bit sum
     - 460
   * - 5
     - digit: one more table and a choice among three candidates give v,
       and in pass 15 the sign of the result
     - 430
   * - 6
     - product: X + v M_p in carry-save form, less M + 1 for a negative
       result
     - 400
   * - 7
     - low add, bits 0 to 63
     - 530
   * - 8
     - high add, bits 64 to 127 with the low carry, inverted for a negative
       result
     - 540
   * - 9
     - SRAM write (passes 0 to 14) or converter input (pass 15)
     - SRAM inputs

So L = 9 with two banks. The depths are those of each stage's logic mapped
for speed at SS, without wires, and stage 1 includes the SRAM's own 240 ps.
They leave about 400 ps of every cycle for the scan flop, setup, uncertainty,
wires and the slower cells that synthesis picks where a path has room.

The fold weights already include inv_p, because
v = (r inv_p - X inv_p) mod m_p, so the digit needs no multiplier. Only 118
bits of a partial are stored, because every stored partial is below M_15.
The weights of the next pass are read from their 16-entry table in stage 1,
which has time to spare behind the SRAM, and the fold starts from a register.
In a single stage the table and its fanout took about a quarter of the fold.

Pass 15 also gives the sign of the result, so that the converter receives a
magnitude. The final X is X_14 + v M_15, where X_14 is the partial read in
pass 15, and M/2 = 95 M_15 + M_15/2. X is therefore at least M/2 exactly when
v > 95, or v = 95 and X_14 is at least SIGN_REST = M_15/2. Both constants
come from the package functions. The comparison of X_14 with SIGN_REST is
done block by block in stage 2 and combined in stage 3, and stage 5 checks v.
For a negative result the product stage adds the constant ~M as a tenth
row, so the adds give X - M - 1 modulo 2^128, and stage 8 inverts it to
M - X. For example X = M/2 (the value -M/2) has v = 95 and X_14 = M_15/2,
so it is negative with magnitude M/2. The SRAM never sees these values,
because pass 15 writes nothing.

The 128-bit add is split at bit 64. The low half's carry and the high half's
two rows are registered, so the product stays in carry-save form and each add
stage holds a 64-bit Kogge-Stone adder.

With three banks (C = 9 and 10) the write distance is the first value from 9
up that is neither a multiple of B nor congruent to 64C modulo B, which is
L = 10 for C = 9 and L = 11 for C = 10. One or two registers after stage 8
then only hold the partial, and no pass boundary stalls. Elaboration checks
that L is not a multiple of B, that L - 64C is not a multiple of B, and that L
is below 64C.

The converter takes three stages. The first normalizes by 64, 32 and 16 bits,
and the second by 8, 4, 2 and 1 with a sticky bit. Each stage takes its shift
decisions from ORs of 16-bit blocks or nibbles of its input, computed in
parallel, so that only the multiplexers are in series. The second stage also
registers which 8-bit blocks of the fraction are all ones. The third rounds
to nearest even into the register in front of the result FIFO, and the
carry passes from block to block on those flags, not along the fraction.

A credit is out for 16 cycles from issue to the cycle after its result leaves
the port: the issue register, L = 9, three converter stages, a FIFO slot, the
output register and the credit update. The FIFO therefore holds 16 results
(15 slots and the output register), and with three banks one or two more. A pass-15 residue is issued only against
a free credit, so nothing behind the issue stage ever stalls.

The reconstruction takes its synchronous reset straight from the port. The
tree to about 3,000 flops and 30 clock-gate enables is local to the south
band, and placed alone it arrives within 550 ps of its source flop, so the
path needs no copies of its own and enters and leaves reset on the same edge
as the rest of the core.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) clocks the tiles and the data path. ``cfg_clk``
(250 MHz, asynchronous) clocks the register file. In the shift mode both run
at 100 MHz with ``scan_en`` high.

The top distributes ``core_clk`` as a balanced tree to identical pin positions
on the 16 tiles, and balances its own registers to the tile's internal
latency. The budgets are:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - plan
   * - insertion delay inside a tile
     - 350 ps
     - 250 ps
   * - top pin to tile clock pin
     - 230 ps
     - 230 ps
   * - top pin to any register
     - 595 ps
     - 580 ps (230 + 350)
   * - skew inside a tile
     - 80 ps
     - 40 ps
   * - skew across tiles
     - 100 ps
     - 40 ps between neighbours

The SRAM clock pins hang on the register tree, not on a macro tree, so that
the SRAMs are clocked with the reconstruction registers around them.

The tile tree is built by hand. Buffers can stand only where there are rows,
which is in the horizontal channels and the strips, and the tiles' clock pins
sit on their north edges, so each row of tiles is fed along the channel above
it. A BUFx24 beside the port drives a trunk along the channel between tile rows
1 and 2, which is level with the port. The centre feeds the channels above rows
1 and 3, 87.7 um up and down, and each of those feeds its own row and the row
above; the nearer row gets one more buffer in place of the longer wire. In each
row two half-row buffers drive two tile pins each. Every path from the port
has the same number of buffers, and the 16 tile pins arrive within 6 ps of
each other at SS.

The top's own registers get the tree builder's trees, one for each region
(west, north and east strips, south band, and a few flops beside the tiles)
and within a region one for the free registers and one for the clock gates.
A clock gate whose registers lie in two regions is copied into the second, on
the same enable. Each of those roots is then delayed by buffers until its
registers' mean arrival meets the tile registers' mean, which is the arrival
at the tile pin plus the tile's own mean (204 ps at SS, from the tile's
views). The measured figures are in the run records.

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Inside the synchronizer two plain flops follow the two that
are cleared asynchronously, so assertion also reaches the logic on a clock
edge, and a reset that falls inside the setup window of a running register can
neither split a handshake nor cut a clock pulse short. Only plain flops after
the synchronizer drive the synchronous resets, the gating of the ports and the
clock-gate enables. The tiles receive the core reset already synchronized.

Core reset tree
~~~~~~~~~~~~~~~

The core reset reaches about 5,100 flops, every clock-gate enable, the 16 tile
reset pins and the ready flops of both operand ports, spread over the whole
406 x 457 um die. The synchronizer sits in the east strip, level with the
middle of the grid, while ``a_ready`` and ``b_ready`` leave the die at the
north-west corner, about 590 um of wire away. With the 400 ps output budget
and 30 ps of uncertainty, a gate at the pin leaves 570 ps for the flop, that
wire and the buffer tree of the whole fan-out. The placed design missed that
by 219 ps while one flop drove it all. The tile pins are no easier, because
the tile needs its reset 558 ps before the clock edge. We therefore distribute
the core reset as a registered tree of two levels, in which every hop crosses
at most about half the die in a cycle.

.. list-table::
   :header-rows: 1

   * - level
     - copy
     - drives
   * - 1
     - west
     - the ingress A and skew A copies, and the ``a_ready`` flop
   * - 1
     - north
     - the ingress B, skew B and sequencer copies, and the ``b_ready`` flop
   * - 1
     - one per tile row
     - the copies of the four tiles of the row
   * - 1
     - south
     - the collector, reconstruction and result-port copies, and the
       collector's ready flops
   * - 1
     - east
     - the copy of the core registers
   * - 2
     - one per unit
     - the synchronous resets and clock-gate enables of ingress A, ingress B,
       skew A, skew B, the sequencer (with the join and the realignment
       beside it), the collector, the reconstruction (``rst_n`` of
       ``gmme_recon``) and the core registers, the ``res_valid`` gate, and the
       ``core_rst_n`` pin of each tile

Every unit copy sits two registers after the synchronizer, so all core logic
enters and leaves reset at the same edge. No unit can then leave reset before
the units that feed it, and none is still in reset while a unit upstream sends
to it. The ports are aligned with the logic behind them one level earlier.
``a_ready`` and ``b_ready`` are the ready flops of the skid buffers, reset by
the regional copy that also feeds the buffer's own copy. A ready therefore
falls in the same cycle as its buffer's reset, is low exactly in the cycles
that end with the buffer cleared, and runs from one flop straight to its pin.
The collector's ready flops on the drain chains work the same way.
``res_valid`` is the reconstruction's output register gated by the result-port
copy, which switches with the reconstruction's own copy but has no other load.

.. list-table::
   :header-rows: 1

   * - step
     - edge after core_rst_n falls
     - edge after core_rst_n rises
   * - synchronizer output
     - 2
     - 4
   * - regional copies
     - 3
     - 5
   * - unit copies, ``a_ready``, ``b_ready`` and the ``res_valid`` gate
     - 4
     - 6
   * - first edge that clears the logic, or runs it again
     - 5
     - 7

Edges are core_clk rising edges, counted from the first one after the pin
changes. The tree adds two edges to what the synchronizer alone gives, and the
ports follow it. They change at edge 4 after assertion, and the first transfer
after a release can happen at edge 7. For example, a source that offers beats
throughout a reset can still transfer at edges 1 to 4, and those beats enter
the skid buffer and are dropped with it at edge 5.

Synthesis would merge copies of equal function into one flop, so each copy is
a process of its own marked ``keep``. The netlist holds 33 copies, 16 of them
on the tile pins. In test mode the pin bypasses the synchronizer but still
passes the two levels of the tree, whose flops are scan flops like any other.

The register file keeps a copy of the core reset state, synchronized into
cfg_clk. The core side sets it from a flop on the copy of the core registers,
so it reads 'running' only from the cycle after those registers have left
reset. It resets to 'in reset', and after a cfg reset a core access waits for the
copy to refresh. Its request is raised no earlier than the seventh cfg_clk
edge after ``cfg_rst_n`` rises, so that an access just after a cfg reset
neither waits on a core that is held nor gets the reset value from one that
runs.

Cross-tile timing
-----------------

A forwarded operand leaves one tile, crosses a channel and is captured by the
next tile within a cycle. The budgets count against the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - item
     - setup at SS
   * - launch flop to tile pin
     - 120 ps
   * - channel and receiving input buffer
     - 60 ps
   * - neighbour skew
     - 40 ps
   * - uncertainty
     - 30 ps
   * - setup
     - 20 ps
   * - left for the receiving tile's input logic
     - 730 ps

Hold is the risk. At FF a tile output changes about 25 ps after the clock,
against 8 ps of uncertainty, 40 ps of skew and the flop's hold time, so each
receiving input path carries about 40 ps of delay inside the tile. The tile's
constraints therefore set output -max 850 ps (launch within 150 ps of the
clock, 120 ps of it budgeted), input -max 220 ps (120 + 60 + 40), input -min
-40 ps and output -min 0 ps, so that the receiving tile owns hold and the two
sides add up to one cycle. Top-to-tile and tile-to-top paths use the same
budgets.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - region
     - content
     - first size
   * - tile
     - near-square, 57% utilization, M1 to M6
     - about 90 x 90 um
   * - grid
     - 4 x 4 tiles, channels at most 10 um
     - about 390 um square
   * - west strip
     - A ingress and A skew
     - 25 um
   * - north strip
     - B ingress, B skew, sequencer in the north-west corner
     - 25 um
   * - east strip
     - register file, synchronizers, clock and test pins
     - 20 um
   * - south band
     - collector, reconstruction, two SRAMs, converter, egress
     - 91 um

The first floorplan took the tile at about 90 um square. With the placed
cell area of 3,481 um2 (section Sizes) and 57% utilization the core is
6,091 um2, and the tile is 82.944 x 77.760 um. Its height is nine periods of
8.64 um, each holding one free M6 band, and its width is a multiple of
1.728 um so that sites and tracks stay on grid. With channels of 9.792 um
(x) and 9.984 um (y), the steps on which the tiles' pins and bands land on the
top's tracks, the grid is 361.2 x 341.0 um and the top 406.0 x 457.1 um
(Gallarate-MME integration notes, section Floorplan).

Inside the tile the MACs lie as they are addressed, four rows by C columns.
A lanes run west to east along the rows and B lanes north to south down the
columns. The input registers sit at the west and north edges, the output
registers at the east and south edges, and the reducer and the drain stage at
the south edge. Each east pin sits at the same offset and on the same layer as
its west partner, and likewise south and north, so that placed side by side
the tiles' pins face each other across the channel.

A third of the tile's M6 tracks are kept free as horizontal bands under
routing blockages, and the LEF abstract shows them open, because the top
routes its result spine and control east-west over the grid on M6 and
north-south on M7. The tile's power uses M1 and M2 rails with M5 and M6
straps, and its supply pins are on M6. The top adds M8 and M9 straps, joined
down through M7.

The SRAMs stand upright in the south band, pin edges facing each other across
the reconstruction's SRAM stages. Their pins are on M4, which runs east-west,
so the pin edge must face east or west. The band was first 60 um tall with the
SRAMs turned on their side and their pins facing north, and the router then
found no access to their pins; upright they need the band's 91 um.

Power
-----

The static IR-drop limit of 3% is shared between the levels, because their
drops add: 1% inside the tile and 2% in the top. The top is fed from bump
sites, each rail on a 50 um grid with 16 um pads, recorded in the integration
notes as an assumption for the die owner. Each SRAM is taken at 6 mW.

The tiles hold about 400,000 of the block's 430,000 cells, so they draw nearly
all of its current, and the top reads them only as LEF and timing models. The
top's static IR-drop analysis must therefore load every one of the 16 tile
instances with the tile's power from its workload run, at the tile's M6
supply pins, and a tile that draws no current fails the analysis. Only then
does the top's 2% cover the drop in its M7 to M9 grid under the full load.

Test
----

Every flop but the reset synchronizers has a synchronous reset, because the
kit's scan flop (SDFH, QN only) has no asynchronous one. Before placement a
script swaps each flop for the scan flop, and after global placement another
stitches chains by location in each clock domain, at most 400 flops each.
Because SDFH has only QN, each chain inverts once per flop. A tile has
``TILE_SCAN_CHAINS`` chains, and the top brings every tile chain and its own
``TOP_SCAN_CHAINS`` to ``scan_in`` and ``scan_out``. Clock gates are the kit's
ICG with SE on ``scan_en``. ``test_mode`` bypasses the reset synchronizers.

Sizes
-----

The architecture allows C from 6 to 10. C sets the outputs (64C), the MACs
per cycle (64C), the B beat (4C int8) and the SRAM count (B above). Full rate
needs K of at least 64C, because the reconstruction takes one residue a cycle
and a pass has 64C of them.

C was set from the first synthesis of both levels (flow/tile/synth.tcl and
flow/top/synth.tcl, ASAP7 at SS):

.. list-table::
   :header-rows: 1

   * - C
     - tile cells
     - top's own cells
     - total, 16 tiles and the top
     - against 450,000
   * - 8
     - 25,040 (2,918 flops)
     - 27,505 (5,104 flops)
     - 428,145
     - 4.9% under
   * - 9
     - 27,846 (3,255 flops)
     - about 28,000 (estimate, third SRAM and wider B lanes)
     - about 473,500
     - 5.2% over

C = 8 comes nearest, so ``MAC_COLS`` stays at 8. The C = 9 tile was
synthesized with the same script, and the C = 9 top was estimated from the
C = 8 top by its B lanes and SRAM count.

The tile is close to its estimate of 27,000 cells, and its placed area is
3,481 um2 of cells (0.139 um2 a cell) in a core of 6,091 um2 at 57%, so the
tile is 82.9 x 77.8 um rather than the 90 um of the first floorplan. The
top's own logic is not: it is 27,505 cells against the 18,000 of the first
plan, because the reconstruction path alone is about 19,900 cells (the fold
of 16 bytes by per-pass weights is about 6,600 and the carry-save product
about 4,400, and the synchronous resets of its wide data registers cost
about 2,400 AND gates). The planned size of the top's own logic is therefore
corrected to about 28,000 cells, and the planned total to about 430,000
cells plus two SRAMs. The locked ceiling of 36,000 cells for the top's own
logic still holds.

The tile holds 2,918 flops, which gives ``TILE_SCAN_CHAINS`` = 8 (about 350
flops a chain, 364 or 365 in the layout). The top's own 5,104 flops give 15
chains on core_clk and one on cfg_clk, so ``TOP_SCAN_CHAINS`` = 16.
