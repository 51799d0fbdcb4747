Gallarate-MME integration notes
===============================

``gmme_top`` is a hard block of 399.978 x 449.820 um on ASAP7. Its centre is a
4 x 4 grid of the hardened tile ``gmme_tile``, all in the same orientation.
The top's own logic (about 27,500 cells after synthesis) and the two SRAMs sit in strips
around the grid, in the order the data flows: operands enter on the west and
north edges, the tiles drain their residues south, and the results leave on
the south edge. The register port, clocks, resets and test pins are on the
east edge. These notes give the die owner what is needed to place the block,
feed its power and budget its ports. Port behaviour is specified in the
Gallarate-MME interface.

The figures below are from the floorplan on the tile's LEF (82.944 x 77.760
um), in the outline of release 1.3, which release 1.4 keeps (runs/top_signoff_11). Release 1.2
(405.972 x 457.110 um, runs/top_signoff_8) differs only in the strips, the outline and
hence the pins' positions (section Pin positions). The flow derives every size below from
that LEF, so they follow the tile when it changes.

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
     - 27.648
     - 87.360
   * - die
     - 399.978
     - 449.820

The strips around the grid are:

.. list-table::
   :header-rows: 1

   * - strip
     - width (um)
     - content
   * - west
     - 27.648
     - A skid buffer, tag check and the A skew registers of each tile row
   * - north
     - 21.468
     - B skid buffer and B skew registers, sequencer in the north-west corner
   * - east
     - 11.178
     - register file, synchronizers, clock, reset and test pins
   * - south
     - 87.360
     - collector, reconstruction, the two SRAMs, converter and egress

The die is the largest outline on the cell site (0.054 um) in x and the row
(0.270 um) in y within 400.0 x 450.0 um, eight by nine sites of the bump array
(section Power). The south band is as tall as the upright SRAMs with their pin
lift and halo need, and the east strip as wide as the ECO's keepout from the
core edge and its hold chains need. The west and north strips take the rest,
each well above what its cells need at 35% density (flow/top/settings/floorplan.tcl
gives each derivation, runs/top_outline_1 the figures). The core is inset by
1.080 um on every side.

Tile (r, c) has tile row r counted from the north and column c from the
west. Its origin is at x = 27.648 + 92.736 c and y = 87.360 + 87.744 (3 - r).
For example tile (0, 0) lies at (27.648, 350.592) and tile (3, 3) at
(305.856, 87.360). All 16 tiles are placed R0 and FIRM, which puts each east
A pin of tile (r, c) straight across the channel from the matching west pin
of tile (r, c+1), and each south B or drain pin above the matching north pin
of tile (r+1, c).

The SRAMs (``fakeram_256x128``, 16.72 x 84 um, pins on the west edge on M4)
stand upright in the south band, which is why it is 87.36 um tall. Their pins
must face east or west, because M4 runs east-west and the router reaches a
pin only along it: turned on their side, with the pins facing north, the
first SRAM pin had no access point at all. Bank 0 is mirrored (MY) at x =
161.280 um and bank 1 unturned (R0) at x = 238.464 um, so their pin edges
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
are held to 20 ps at 4 fF by its SDC, which leaves 20 ps of the neighbour's
40 ps for the channel; BUFx6f_ASAP7_75t_L port buffers, held against resizing,
give 15.1 ps at SS on the signed-off tile (runs/tile_signoff_9). The top's resizer holds a net to its driver's limit,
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
worst at row ends next to the SRAMs that had a stack on one side only. Both are estimates,
because they rest on the SRAMs' stated power (SRAM caveats below). The top routes
no signal above M7, so M8 and M9 are spent on power alone. Vias from M6 to M7 use a cut pitch of 0.078
um and from M8 to M9 0.114 um, which keeps pdngen's arrays within the kit's
cut spacing. The stacks from the M2 rails to the M7 straps pass through V6 at
pdngen's own 66 nm pitch, which breaks the deck's 45 nm V6 spacing, so the final
stage (``flow/top/finish.tcl``) redraws them at 78 nm inside the same metal
(runs/top_signoff_4). Over each SRAM a macro grid adds M5 straps across its M4 supply
pins, which run east-west, and M6 straps that join them to M7.

The top assumes a bump array that the die owner must confirm. Each rail has a
16 um square pad on a 50 um grid, and the VSS grid is offset from the VDD grid by
half a step in both directions. The die places the top 64 times, and every copy must
sit on that array for its feed points to meet the pads, so a copy takes its outline
rounded up to 50 um. The outline of 399.978 x 449.820 um takes exactly eight by nine
sites, 400 x 450 um (180,000 um2 a copy, 11.52 mm2 for 64 copies in eight rows of eight,
against 14.40 mm2 at release 1.2's 450 x 500 um). Copies are placed R0 at a pitch of
400 um in x and 450 um in y, each with its origin on a multiple of 50 um of the array's
origin, so that every copy sees the pads below. The array is laid over the whole top, and
a pad that would reach past its edge is left out:

.. list-table::
   :header-rows: 1

   * - net
     - pad centres (um, from the top's origin)
     - pads
     - left out
   * - VDD
     - x = 25 + 50 i, y = 25 + 50 j, for i = 0 to 7 and j = 0 to 8
     - 72
     - none within the outline; a narrower top than 383.0 um would lose the column
       at x = 375, a lower one than 433.0 um the row at y = 425
   * - VSS
     - x = 50 + 50 i, y = 50 + 50 j, for i = 0 to 6 and j = 0 to 7
     - 56
     - the column at x = 400 and the row at y = 450, whose pads would reach 408 um
       and 458 um against the top's 400.0 by 449.8 um; they fall on the next copy's
       first column and row

Every pad covers M8 and M9 straps of its own net, and the sign-off IR-drop analysis
feeds each net at points of its M9 straps under its pads (``scripts/bump_sources.py``
writes them into signoff/gmme_top.power.toml). The top's share of the specification's
3% static drop is 2%. The tiles' drop comes on top of it, and each SRAM is counted at
6 mW, which is an estimate. On release 1.4 sign-off reads 0.982% on VDD, worst inside tile
(3, 2), and 1.036% on VSS, worst at a clock buffer of the reconstruction in the south band
below the first row of VSS pads at y = 50 um (runs/top_signoff_11, with maps of both
rails).

Ports
-----

Every budget counts from the mean clock arrival at the top's registers, with
a BUFx2_ASAP7_75t_L driving each input and 4 fF on each output. The hand-off
SDCs give that arrival as the clock pin of the register nearest it at SS, TT
and FF (Gallarate-MME hand-off views, section Constraints). In the shift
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

Pin positions
-------------

``make top-pins`` lists each group of pins from the view folder's LEF
(``scripts/pin_edges.py``): its edge, layer, count, span along the edge in um from the
block's origin (y on the west and east edges, x on the north and south edges) and the
pitch between neighbours. A bus split over several places is listed once for each run of
pins. Release 1.3 (runs/top_signoff_10), with release 1.2's span beside it
(``PINS_AGAINST`` naming its LEF):

.. code-block:: text

    group              edge   layer  pins   span, um             pitch, um             release 1.2, um
    a_data[96:127]     west   M4       32   162.060 - 165.036    0.096                 165.708 - 168.684
    a_data[64:95]      west   M4       32   223.404 - 226.380    0.096                 227.052 - 230.028
    a_data[32:63]      west   M4       32   262.860 - 265.836    0.096                 266.508 - 269.484
    a_data[0:31]       west   M4       32   350.604 - 353.580    0.096                 354.252 - 357.228
    a_blk              west   M4        2   428.364 - 429.228    0.864                 432.684 - 432.780
    a_first            west   M4        1   428.460                                    432.588
    a_last             west   M4        1   428.556                                    432.492
    a_mod              west   M4        4   428.652 - 428.940    0.096                 432.108 - 432.396
    a_ready            west   M4        1   429.036                                    432.012
    a_valid            west   M4        1   429.132                                    432.876
    b_blk              north  M5        2    26.700 -  27.276    0.576                  23.820 -  24.396
    b_ready            north  M5        1    26.796                                     23.916
    b_mod              north  M5        4    26.892 -  27.564    0.192 (least 0.096)    24.012 -  24.684
    b_first            north  M5        1    27.084                                     24.204
    b_valid            north  M5        1    27.180                                     24.300
    b_last             north  M5        1    27.468                                     24.588
    b_data[0:63]       north  M5       64   104.460 - 110.508    0.096                 101.580 - 107.628
    b_data[64:127]     north  M5       64   197.004 - 203.052    0.096                 194.316 - 200.364
    b_data[128:191]    north  M5       64   213.132 - 219.180    0.096                 210.252 - 216.300
    b_data[192:255]    north  M5       64   305.868 - 311.916    0.096                 302.988 - 309.036
    scan_in[128:143]   east   M4       16     5.100 -   6.540    0.096                   5.100 -   6.540
    scan_en            east   M4        1    85.644                                     89.292
    test_mode          east   M4        1    85.740                                     89.388
    scan_out[96:143]   east   M4       48    85.836 -  90.348    0.096                  89.484 -  93.996
    scan_in[96:127]    east   M4       32   162.060 - 165.036    0.096                 165.708 - 168.684
    scan_out[64:95]    east   M4       32   175.116 - 178.092    0.096                 178.764 - 181.740
    scan_in[64:95]     east   M4       32   249.804 - 252.780    0.096                 253.452 - 256.428
    core_rst_n         east   M4        1   255.948                                    259.596
    core_clk           east   M4        1   256.044                                    259.692
    scan_out[32:63]    east   M4       32   262.860 - 265.836    0.096                 266.508 - 269.484
    scan_in[32:63]     east   M4       32   337.548 - 340.524    0.096                 341.196 - 344.172
    scan_out[0:31]     east   M4       32   350.604 - 353.580    0.096                 354.252 - 357.228
    scan_in[0:31]      east   M4       32   425.292 - 428.268    0.096                 428.940 - 431.916
    cfg_wdata          east   M4       32   428.364 - 435.756    0.192 (least 0.096)   432.012 - 439.404
    cfg_rdata          east   M4       32   428.460 - 435.468    0.192 (least 0.096)   432.108 - 439.116
    cfg_addr           east   M4       12   429.612 - 436.044    0.288 (least 0.096)   433.260 - 439.692
    cfg_req            east   M4        1   430.476                                    434.124
    cfg_rst_n          east   M4        1   430.572                                    434.220
    cfg_clk            east   M4        1   430.860                                    434.508
    cfg_we             east   M4        1   434.316                                    437.964
    cfg_ack            east   M4        1   435.852                                    439.500
    res_data           south  M5       64   257.388 - 263.820    0.096                 254.508 - 260.940
    res_ready          south  M5        1   260.556                                    257.676
    res_blk[1]         south  M5        1   260.652                                    257.772
    res_first          south  M5        1   262.572                                    259.692
    res_valid          south  M5        1   262.764                                    259.884
    res_blk[0]         south  M5        1   263.916                                    261.036

Against release 1.2 every pin keeps its edge and layer. The pins beside the tiles and the
register port move with the grid's origin, the west and east pins 3.648 um lower and the
north and south pins 2.880 um further east. The top's own scan inputs stay at the south
end of the east edge. The A stream's control pins stay within 0.9 um of each other, level
with the north strip, in a new order, with ``a_blk`` at both ends of the group. The register
port's buses interleave with each other (pitch 0.192 um), and ``res_data`` spans the
result's control pins, as the pin placer put them.

Clock
-----

The block has two clocks, which are asynchronous to each other and never balanced
against each other. Both pins are on M4 on the east edge:

.. list-table::
   :header-rows: 1

   * - pin
     - place
     - clocks
   * - ``core_clk``
     - east edge, within 2 um of the middle of the grid (y = 257.856 um), in the
       channel between tile rows 1 and 2, beside ``core_rst_n``
     - the 16 tiles, the top's data path and the two SRAMs (1.0 GHz)
   * - ``cfg_clk``
     - east edge, in the span of the north strip, with ``cfg_rst_n`` and the register
       port
     - the register file and the cfg side of the synchronizers (250 MHz)
   * - tile ``core_clk``
     - north edge of each tile, 39.516 um from its west edge, on M5
       (``gmme_tile.lef``)
     - the tile's own tree

The tiles' clock pins all lie at the same place in their tile, so the 16 pins form a
regular 4 x 4 grid. They are fed by an H-tree that the flow builds by hand on SLVT
BUFx24 buffers. A root buffer 4 um inside the pin drives a trunk west along the middle
channel to the centre of the grid, with a repeater at most every 100 um. Buffers can
stand only where there are rows, that is in the horizontal channels and the strips, so
each tile row is fed along the channel (or, for row 0, the north strip) 5 um above its
tiles' clock pins. From the centre the tree goes 87.7 um up to the channel above row 1
and 87.7 um down to the channel above row 3, and each of those feeds its own row and the
row above it. The row beside the buffer gets one buffer more, which stands in for the
longer wire to the other row. In each row two BUFx12 half-row buffers drive two tile pins
each. The trunk and H-tree nets have four times the layer's spacing on M4 to M7, and the
half-row nets four times on M4, where they run along the channels: at the default rule the
wires beside them took up to two thirds of their capacitance, which delayed the lower half
and slowed the edge at some tile pins (runs/top_clock_balance_1, runs/top_signoff_9).

The top's own registers get trees of their own, one for each region: the west, north and
east strips, the south band, and each horizontal channel, where the tiles' reset copies
stand. In each region the clock gates hang on one root and the free registers on another,
so that the two can be balanced apart. Each root stands at the centroid of its sinks and
is fed from the centre of the grid along the channels, with a repeater at every channel
it crosses and at most every 100 um (the east strip is fed straight from the root buffer
at the pin). A clock gate whose registers lie in more than one region is copied into each
further region, on the same enable, because one tree behind it would cross the die (the
ingress join gate, for example, has registers in both the west and the north strip).
Behind each root and each gate, OpenROAD's tree builder builds the tree, with
sink clusters of at most 16 registers and 30 um. On nets that it leaves unclustered, leaf
buffers (BUFx6f) split the registers into groups of at most 16 sinks, 45 um of width plus
height and 12 fF of pin load, and clock wires over 120 um are buffered. Each SRAM clock
pin gets a buffer beside the nearest leaf of a free-register tree, on that leaf's input,
so the SRAMs are clocked with the registers around them.

The trees are then balanced at SS on placement estimates, in two steps. Inside each group,
every leaf but the latest gets BUFx4f delay buffers until its registers reach the latest
leaf's mean within 6 ps. Each group's root then gets up to 24 buffers ahead of it, until
the group's mean arrival meets the tiles' mean arrival, which is the arrival at the tile
pins plus the tile's own mean (222.8 ps at SS for the signed-off tile of
runs/tile_signoff_9, in ``gmme_tile_clock_SS.txt``). ``cfg_clk`` gets the tree builder's tree straight from its pin.
No run records its insertion delay.

Insertion delay is counted from the block's pin to the clock pin of a register, on the
late analysis, with the SDC's 5% derate and its BUFx2 driving cell on the pin. At the top a
tile register counts as the arrival at its tile pin plus the tile's own insertion delay
from the tile's Liberty model, so skew across tiles is the spread of the 16 pin arrivals.
The tile rows are the signed-off tile's; the top rows come from the last routed top
(runs/top_route_5, on the older tile of runs/tile_route_4). In ps:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
     - command and run
   * - tile pin to its latest register
     - 350
     - 274.1
     - 161.7
     - ``scripts/clock_tree.tcl``, the tile of runs/tile_signoff_9
   * - skew inside a tile
     - 80
     - 31.3
     - 18.8
     - ``scripts/clock_tree.tcl``, the tile of runs/tile_signoff_9
   * - top pin to the 16 tile pins
     -
     - 259.2 to 276.8
     -
     - ``make top-clock-check``, runs/top_route_5
   * - skew across tiles
     - 100
     - 17.6
     - 14.4
     - ``make top-clock-check``, runs/top_route_5
   * - top pin to the tile registers
     -
     - 472.8 to 527.9
     - up to 364.3 (207.9 + 156.4)
     - ``make top-clock-check``, runs/top_route_5
   * - top pin to the top's own registers
     -
     - 454.0 to 581.6 (mean 512.7)
     - up to 416.2
     - ``make top-clock-check``, runs/top_route_5
   * - insertion, top pin to every register
     - 595
     - 581.6
     - 416.2
     - ``make top-clock-check``, runs/top_route_5

The latest register of that top is ``u_ingress.b_head[130]`` in the north strip. Its
trees had no leaf balance, so the top's own registers spread over 127.7 ps, and sign-off
found that register 65.4 ps after the mean of the port registers at SS, against 50 ps
(runs/top_signoff_4). The leaf buffers and the leaf balance above were added after that
run.

The signed-off top (runs/top_signoff_11) has the leaf balance of runs/top_route_6 and an
ECO clock round on the routed database. The round first times each register group (the
tree from one root ``core_clk_GROUP`` of the tree stage) on the extraction against the
tiles' registers, and adds ``BUFx12`` links of about 19.5 ps ahead of a group's root or
takes out links of its balance chain, at most three a group, within the group's setup at
SS and the hold that the hold rounds can mend (runs/top_clock_balance_1). It then delays
the clock of any port register that the extraction still puts more than 40 ps ahead of
the mean (none in runs/top_signoff_8 to runs/top_signoff_11; five in runs/top_signoff_7,
before the groups were balanced). Its figures from ``make top-clock-check`` on the final database and its
extraction, late with the 5% derate:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - FF
   * - top's own registers
     - 490.6 to 589.7 (mean 526.0)
     - 335.2 to 404.7
   * - tile clock pins
     - 272.4 to 285.1
     - 206.2 to 214.8
   * - insertion, top pin to every register
     - 589.7, against 595
     - 404.7
   * - skew across tiles
     - 12.8
     - 8.7

Sign-off found every port register within 50 ps of the mean arrival at SS. The figures
in the table further up are those of the earlier top of runs/top_route_5.

The block's timing model carries the insertion delay in every arc, because its clocks
are propagated through the built trees. The die's tree must therefore deliver
``core_clk`` to each of the 64 pins early by about the mean arrival at the top's
registers, or the die must hold its data for it (Gallarate-MME hand-off views, section
The top's timing model).

Resets
------

Each clock domain has an active-low reset pin, ``core_rst_n`` for core_clk and
``cfg_rst_n`` for cfg_clk. Either may be asserted at any time. Each passes a synchronizer
in its own domain (``gmme_reset_sync``), made of two flops that the pin clears
asynchronously and two plain flops behind them. The first two release on a clock edge, and
the plain flops make assertion reach the logic on an edge as well, so that a reset falling
inside a running register's setup window can neither split a handshake nor cut a clock
pulse short (Gallarate-MME design review, DR-11). Only the output of the plain flops feeds
resets, port gating and clock-gate enables. Both clocks must run while a reset is held,
and each reset must be held low for at least 8 cycles of its own clock.

The synchronizers' first two flops are the only ones cleared asynchronously. Every other
flop has a synchronous reset, because the kit's scan flop has no asynchronous clear, and
every clock-gate enable includes the reset so that the gated registers see it. In the core
domain the synchronized reset passes two levels of registered copies, so that every hop
crosses at most about half the die in a cycle and all core logic enters and leaves reset
at the same edge:

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - drives
   * - 1
     - west, north, south and east, and one per tile row
     - the unit copies of the region, the ``a_ready`` and ``b_ready`` flops, the
       collector's ready flops
   * - 2
     - ingress A, skew A, ingress B, skew B, sequencer, collector, reconstruction,
       result port, core registers, and one per tile
     - the synchronous resets and clock-gate enables of each unit, the ``res_valid``
       gate and each tile's ``core_rst_n`` pin

The netlist keeps all 33 copies apart (16 of them on the tile pins), since synthesis
would otherwise merge copies of equal function into one flop that drives the whole die.
The tiles have no synchronizer of their own. A tile's ``core_rst_n`` comes from its copy
in the channel beside it and acts as a synchronous reset inside the tile. In the cfg
domain the synchronizer's output goes straight to the register file. The edges at which
each port falls and the logic is cleared and released are given in the Gallarate-MME
interface, section Resets.

After reset the blocks are in this state:

.. list-table::
   :header-rows: 1

   * - block
     - after a core reset
   * - ingress
     - skid buffers empty, each stream discarding up to its next block start before the
       join (Gallarate-MME interface, section Realignment)
   * - sequencer and skew registers
     - idle, every register cleared
   * - tiles
     - products, accumulators, shadow registers, reducers and drain cleared
   * - collector, reconstruction and egress
     - cleared, no result pending and every credit free. The egress slots' data
       registers and the SRAM contents are not cleared, because each is written before it
       is read.
   * - core registers
     - ``STATUS`` 0
   * - register file
     - kept. A cfg reset alone returns it to its reset values (``SCRATCH`` 0,
       ``CORE_STATE`` 1) and leaves the engine running.

With ``test_mode`` high both synchronizers are bypassed and each pin drives its
synchronizer's output directly. The core pin then reaches the logic through the two
levels of copies only, so the three core ports fall at the second core_clk edge after the
pin and the logic is cleared at the third, and the register file takes ``cfg_rst_n``
directly. This lets a tester control the resets from the pins in capture, where the copies
are scan flops like any other. ``test_mode`` is a plain multiplexer select, so it should
change only while the reset pin and its synchronizer's output are both high, where it
cannot move the reset. It is held low in use.

Scan
----

The block has 144 scan chains, each between ``scan_in[k]`` and ``scan_out[k]`` and each on
one clock. Ports 0 to 127 carry the tile chains, which the RTL wires through the hardened
tiles. The eight chains of tile (r, c) are on ports 8(4r + c) to 8(4r + c) + 7, as the tile
itself orders them, and the top adds no flop to them. Ports 128 to 142 carry the top's own
core_clk flops and port 143 its cfg_clk flops. The chain lengths are those that the
stitcher writes into ``scan_chains.rpt`` of each level, and the same lengths were traced on
the netlist of runs/top_route_5:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - chains
     - flops a chain
     - report
   * - 0 to 127
     - core_clk, in the tiles
     - 8 a tile
     - 364 (tile chains 0 and 4) or 365
     - ``build/gmme_tile/scan_chains.rpt``
   * - 128 to 142
     - core_clk
     - 15
     - 380 or 381
     - ``build/gmme_top/scan_chains.rpt``
   * - 143
     - cfg_clk
     - 1
     - 78
     - ``build/gmme_top/scan_chains.rpt``

The specification allows at most 400 flops a chain. Only the four asynchronously cleared
flops of the two synchronizers are left off the chains, and ``test_mode`` bypasses them.

The top's chains are stitched by location after global placement. Each clock's flops are
split into one strip per chain, from west to east, and each strip is taken row by row from
north to south in alternate directions. The order of flops in a chain therefore changes
with every layout, so test patterns must be made from the delivered netlist.
``make top-scan-sim`` writes the traced order of every chain to
``build/scan_sim/top-scan/chains.txt``.

The kit's scan flop (SDFH) has only an inverted output, and each flop's QN drives the next
one's scan input, so every chain inverts once per flop. A chain of 365 or 381 flops
therefore gives its data inverted at ``scan_out``, and one of 364, 380 or 78 flops gives
it as it went in. No chain passes from one clock to the other, and the chains have no
lockup latches.

The test pins act as follows:

.. list-table::
   :header-rows: 1

   * - pin
     - in use
     - in test
   * - ``scan_en``
     - low
     - high to shift. It drives SE of every scan flop and of every clock gate, so every
       clock gate is open while the chains shift.
   * - ``test_mode``
     - low
     - high for the whole test. It bypasses the reset synchronizers (see Resets).

Both clocks shift at 100 MHz (``gmme_top_shift.sdc``), with the port budgets given under
Ports. The block's timing model covers the functional mode only, so shift timing at the
die must be taken on the block's netlist and SPEF with the shift SDC (Gallarate-MME
hand-off views, section Caveats). OpenSTA with the kit's ICG views times no register
behind a clock gate under that SDC: the gate's open arc carries a ``when`` condition that,
with SE held at 1, stands in for the arc that carries the rise, so the gate passes falls
only. The flow's own copy of the Liberty takes that condition off (``flow/common/liberty.py``);
a shift-mode session on the kit's files left 5,323 of the top's 5,788 registers without
their clock (runs/top_hold_census_1).

``make top-scan-sim`` holds ``scan_en`` and ``test_mode`` high and both resets released,
drives both clocks from one 100 MHz clock, traces every chain through the gate-level top
and its 16 tiles, and shifts a pseudo-random stream through each chain with its own
length and polarity. It gave ``SCAN PASS 144 of 144 chains`` on the top of
runs/top_route_5, the 128 tile chains included. On the tile alone ``make tile-scan-sim``
gives ``SCAN PASS 8 of 8 chains`` (``build/scan_sim/tile-scan/run.log``). Only shift is
simulated. Capture has not been simulated at either level.

SRAM caveats
------------

The kit's ``fakeram_256x128`` comes with one typical Liberty view (0.7 V, 25 C) and no
layout, so every figure in these notes that rests on the SRAMs is an estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - what it rests on
   * - setup and hold of the paths into and out of the SRAMs, at every corner
     - the typical view, which both SDCs read at SS, TT and FF alike, with the SRAM's
       cells derated by 10% in place of the 5% of the rest
   * - the block's power (228.85 mW in runs/top_signoff_11) and the IR drop under Power
       (0.982% on VDD and 1.036% on VSS, runs/top_signoff_11)
     - 6 mW for each SRAM, stated in sign-off's limits
   * - drc and lvs in and around the SRAM outlines (both passed in runs/top_signoff_11,
       drc on a draw of 360 of the 1,800 windows)
     - the SRAM's LEF, that is its outline, its M4 pins and its obstructions

The SRAM's cell in the top's GDS is empty. The macro grid under Power puts vias from its
M5 straps down onto the SRAM's M4 supply pins, so the M4 enclosures of those vias stand
alone in the GDS, with no SRAM metal under them. Sign-off's drc takes the SRAM as a black
box made of its LEF pins. No path between a port of the block and an SRAM passes through
the block's timing model, so the model's arcs do not rest on the SRAM. Once the real
SRAM's views are available, the SRAM paths, the power, the IR drop, drc and lvs must be
taken again.
