Gallarate-MME integration notes
===============================

``gmme_top`` is a hard block of 405.972 x 426.330 um on ASAP7. Its centre is a
4 x 4 grid of the hardened tile ``gmme_tile``, all in the same orientation.
The top's own logic (about 27,500 cells after synthesis) and the two SRAMs sit in strips
around the grid, in the order the data flows: operands enter on the west and
north edges, the tiles drain their residues south, and the results leave on
the south edge. The register port, clocks, resets and test pins are on the
east edge. These notes give the die owner what is needed to place the block,
feed its power and budget its ports. Port behaviour is specified in the
Gallarate-MME interface.

The figures below are from the floorplan on the tile's LEF (82.944 x 77.760
um). The flow derives every size below from that LEF, so they follow the
tile when it changes.

Floorplan
---------

The grid follows from the tile and the channel limit. A tile origin must sit
on a 0.576 um step in x (M3, M5 and M7 tracks) and a 0.192 um step in y (M4
and M6 tracks), so that the tile's pins and its free M6 bands land on the
top's tracks. The channels are the widest such steps within the
specification's 10 um:

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - tile
     - 82.944
     - 77.760
   * - channel
     - 17 x 0.576 = 9.792
     - 52 x 0.192 = 9.984
   * - tile pitch
     - 92.736
     - 87.744
   * - grid (4 tiles, 3 channels)
     - 361.152
     - 340.992
   * - grid origin
     - 24.768
     - 91.008
   * - die
     - 405.972
     - 457.110

The strips around the grid are:

.. list-table::
   :header-rows: 1

   * - strip
     - width (um)
     - content
   * - west
     - 24.768
     - A skid buffer, tag check and the A skew registers of each tile row
   * - north
     - 25.110
     - B skid buffer and B skew registers, sequencer in the north-west corner
   * - east
     - 20.052
     - register file, synchronizers, clock, reset and test pins
   * - south
     - 91.008
     - collector, reconstruction, the two SRAMs, converter and egress

The die is the grid plus the strips, rounded up to the cell site (0.054 um)
in x and the row (0.270 um) in y. The core is inset by 1.080 um on every
side.

Tile (r, c) has tile row r counted from the north and column c from the
west. Its origin is at x = 24.768 + 92.736 c and y = 91.008 + 87.744 (3 - r).
For example tile (0, 0) lies at (24.768, 354.240) and tile (3, 3) at
(302.976, 91.008). All 16 tiles are placed R0 and FIRM, which puts each east
A pin of tile (r, c) straight across the channel from the matching west pin
of tile (r, c+1), and each south B or drain pin above the matching north pin
of tile (r+1, c).

The SRAMs (``fakeram_256x128``, 16.72 x 84 um, pins on the west edge on M4)
stand upright in the south band, which is why it is 91 um tall. Their pins
must face east or west, because M4 runs east-west and the router reaches a
pin only along it: turned on their side, with the pins facing north, the
first SRAM pin had no access point at all. Bank 0 is mirrored (MY) at x =
158.400 um and bank 1 unturned (R0) at x = 235.584 um, so their pin edges
face each other across a 60 um gap under the centre of the grid, where the
reconstruction's SRAM stages are placed. Both are raised to y = 1.104 um,
which puts their pin centres on the M4 track grid.

Rows shorter than 14 um get no well taps, so the vertical channels carry
routing only. The horizontal channels keep their rows for repeaters, and a
soft placement blockage over the whole grid keeps the placer's own cells in
the strips.

Tile views
----------

The tile is used only through its views in ``build/gmme_tile/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - ``gmme_tile.lef``
   * - timing at SS, TT and FF
     - ``gmme_tile_SS.lib``, ``gmme_tile_TT.lib``, ``gmme_tile_FF.lib``
   * - layout
     - ``gmme_tile.gds``
   * - netlist and parasitics
     - ``gmme_tile.v``, ``gmme_tile.spef``
   * - constraints
     - ``gmme_tile_func.sdc``, ``gmme_tile_shift.sdc``
   * - pin order
     - ``gmme_tile.pins``
   * - mean clock arrival at the registers
     - ``gmme_tile_clock_SS.txt`` (and TT, FF)

All of them are written by ``make tile-views`` from the final, routed and
filled tile. Each Liberty file comes from a session with one corner loaded,
extracted parasitics and the clock propagated through the tile's tree, and
from the functional SDC without its driving cell and without its derates, so
every arc counts from the tile's clock pin, includes the tile's own insertion
delay at nominal delays, and takes the derates of the level that places it.

The model's setup and hold values are single numbers. Without the derates
they were 20 to 30 ps optimistic at SS against flat timing, so
``flow/tile/views.tcl`` puts the derates back and takes each of them again
from the derated timing of the tile alone (setup is
the period less the slack of a path launched at the pin, hold the negated
slack). Setup is taken at a 40 ps edge on the data inputs, which the model
states as each input's ``max_transition``, so that the top's repair keeps
its edges at the tile pins within it; hold is taken at an ideal edge. The
clock is taken at 55 ps, about what the H-tree delivers. The tile's outputs
are held to 30 ps at 4 fF by its SDC, which leaves 10 ps of the neighbour's
40 ps for the channel. The top's resizer holds a net to its driver's limit,
not to a tile input's, so the top's flow gives every tile input whose
estimated edge is over 32 ps a buffer of its own in the channel
(``flow/top/tile_inputs.tcl``).

The abstract obstructs M1 to M5 over the whole tile and M6 outside the free
bands. A third of the tile's M6 tracks are free, in horizontal bands that
repeat every 8.64 um, and the top routes east-west over the grid in those
bands and north-south on M7. The tile's supply pins are its M6 straps
between the bands.

Until the tile has written its LEF, the top runs on a stand-in abstract made
from the tile's floorplan (``build/gmme_top/abstract/gmme_tile.lef``), with
the same outline, pins and bands. Until it has written its Liberty, paths
into and out of the tiles are untimed at the top.

Power
-----

The top's grid has the kit's M1 and M2 rails in the rows of the strips and
channels, stacked straight up to M7. It carries no M5 or M6 of its own, so
the tiles' free M6 bands stay clear. Straps run over the whole die:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of each net (um)
     - joins
   * - M7
     - vertical
     - 0.544
     - 5.4
     - rails below, tile M6 pins, SRAM M6 straps
   * - M8
     - horizontal
     - 1.6
     - 6.25
     - M7
   * - M9
     - vertical
     - 1.6
     - 6.25
     - M8, block pins for VDD and VSS

The other net's strap lies halfway between, so on M8 and M9 a VDD and a VSS
strap alternate every 3.125 um, and on M7 every 2.7 um. The strips and the south
band have no M3 to M6 straps of their own, so their rails reach M7 only through
the stacks at the M7 straps, and the M7 pitch sets how far a rail carries current.
At twice this pitch the drop was 2.44% on VDD and 2.41% on VSS (runs/top_signoff_4),
worst at row ends next to the SRAMs that had a stack on one side only. The top routes
no signal above M7, so M8 and M9 are spent on power alone. Vias from M6 to M7 use a cut pitch of 0.078
um and from M8 to M9 0.114 um, which keeps pdngen's arrays within the kit's
cut spacing. The stacks from the M2 rails to the M7 straps pass through V6 at
pdngen's own 66 nm pitch, which breaks the deck's 45 nm V6 spacing, so the final
stage (``flow/top/finish.tcl``) redraws them at 78 nm inside the same metal
(runs/top_signoff_4). Over each SRAM a macro grid adds M5 straps across its M4 supply
pins, which run east-west, and M6 straps that join them to M7.

The top assumes a bump array that the die owner must confirm. Each rail has a
16 um square pad on a 50 um grid, and the VSS grid is offset from the VDD grid by
half a step in both directions. The array is laid over the whole die, and a pad that
would reach past the die's edge is left out:

.. list-table::
   :header-rows: 1

   * - net
     - pad centres (um, from the die origin)
     - pads
     - left out
   * - VDD
     - x = 25 + 50 i, y = 25 + 50 j, for i = 0 to 7 and j = 0 to 8
     - 72
     - the column at x = 425, beyond the die's 406.0 um
   * - VSS
     - x = 50 + 50 i, y = 50 + 50 j, for i = 0 to 6 and j = 0 to 7
     - 56
     - the column at x = 400 and the row at y = 450, whose pads would reach 408 um
       and 458 um against the die's 406.0 by 457.1 um

Every pad covers M8 and M9 straps of its own net, and the sign-off IR-drop analysis
feeds each net at points of its M9 straps under its pads (``scripts/bump_sources.py``
writes them into signoff/gmme_top.power.toml). The top's share of the specification's
3% static drop is 2%. The tiles' drop comes on top of it, and each SRAM is counted at
6 mW.

Ports
-----

Every budget counts from the mean clock arrival at the top's registers, with
a BUFx2_ASAP7_75t_L driving each input and 4 fF on each output. In the shift
mode (both clocks at 100 MHz, ``scan_en`` high) every port has 30% of the
period on each side.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - clock
     - budget, input and output
   * - A stream
     - ``a_*``
     - west
     - core_clk
     - 400 ps
   * - B stream
     - ``b_*``
     - north
     - core_clk
     - 400 ps
   * - results
     - ``res_*``
     - south
     - core_clk
     - 450 ps
   * - register port
     - ``cfg_*``
     - east
     - cfg_clk
     - 2.0 ns
   * - clocks and resets
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - east
     - 
     - resets asynchronous, bounded to one cycle of their domain
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - east
     - shift only
     - 30% of the shift period

The operand pins lie beside the tiles they feed. ``a_data`` bits 32r to
32r + 31 are on the west edge within the span of tile row r, and ``b_data``
bits 64c to 64c + 63 on the north edge above tile column c. The A stream's
control pins are on the west edge level with the north strip, and the B
stream's on the north edge above the west strip, next to the join and the
sequencer. The result pins are on the south edge east of the SRAMs. On the
east edge the scan ports of the tile chains lie beside their tile row, the
top's own chains (``scan_in`` and ``scan_out`` 128 to 143) in the span of the
south band, the register port in the span of the north strip, and
``core_clk`` with ``core_rst_n`` at the middle of the grid. Chain 143 is the
top's ``cfg_clk`` chain, and every other chain is on ``core_clk``.

Pins are on M4 on the east and west edges and on M5 on the north and south
edges. Signals route up to M7. M8 and M9 carry only power.
