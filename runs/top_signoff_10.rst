top_signoff_10: release 1.3, the 400 x 450 um outline signed off from an empty folder
=====================================================================================

One ``make -k -j4 signoff SIGNOFF_ARGS="--record -j 12"`` on a clean clone of commit
2b78d02, from an empty build folder and without a stop, on the 15-core build machine:
exit status 0 after 10,591 s (2 h 56 min). It carries the outline of runs/top_outline_1,
the two ECO changes of runs/top_signoff_9 and the half-row clock nets' spacing rule that
the trace in runs/top_signoff_9 led to. Both levels: **SIGNOFF PASS**, with ``lock``
passing. ``--record`` wrote both levels' figures to runs/signoff.csv.

Picture: top_signoff_10.png (final top, after fill); static drop: top_signoff_10_ir_vdd.png
and top_signoff_10_ir_vss.png (``scripts/ir_map.py`` on sign-off's voltage files).

Tile
----

``SIGNOFF PASS gmme_tile: 27 passed``, setup +10.1 ps at SS, hold +13.4 ps at FF, as in
runs/top_signoff_8 and runs/top_signoff_9. Its views against release 1.2's (SHA-256
prefixes; release 1.2's from its ``MANIFEST.txt``):

=========================== ============ ============ ==========================================
view                        release 1.2  this run     difference
=========================== ============ ============ ==========================================
``gmme_tile.lef``           ``bc9a981e`` ``bc9a981e`` none
``gmme_tile.v``             ``70cfaf4c`` ``70cfaf4c`` none
``gmme_tile.pins``          ``e1384b6e`` ``e1384b6e`` none
``gmme_tile_SS.lib``        ``77132692`` ``21949de6`` early twins of the clock-to-output arcs
                                                      (runs/top_flat_trace_1)
``gmme_tile_TT.lib``        ``665f9850`` ``0fb49e79`` the same
``gmme_tile_FF.lib``        ``6a77d012`` ``4fd10652`` the same
``gmme_tile.gds``           ``7d00b757`` ``ad1b3ad8`` dates only (fixed since runs/views_repeat_1);
                                                      ``scripts/gds_xor.py`` against release 1.2's
                                                      GDS: PASS, 37 layers the same
``gmme_tile.spef``          ``7364ac65`` ``f58035b9`` the ``*DATE`` line only
=========================== ============ ============ ==========================================

The Liberty files and the GDS have the same bytes as in runs/top_signoff_9, the other make
at this tile. The tile's ``final.odb`` (``9469a1ab``) differs from both earlier builds
(``17876725`` in release 1.2, ``38e87f25`` in runs/top_signoff_9) in pin-access data, from
the tree stage's mirroring (runs/views_repeat_1); the views written from it do not.

Top, stage by stage
-------------------

=============================== ============== ============== ==============
figure                          release 1.2    top_signoff_9  this run
=============================== ============== ============== ==============
die, um                         405.972 x      399.978 x      399.978 x
                                457.110        449.820        449.820
global route overflow           0              0              0
setup at global route, ps       -2.3           +4.2           -14.1
setup after detailed route, ps  +31.9          +27.7          +17.5
hold after detailed route, ps   -15.0          -28.3          -29.0
router violations               0              0              0
ECO rounds, new cells           3 / 15 / 1     stopped        3 / 15 / 4
  (clock / func / shift)                       (continued:
                                               2 / 18 / 4)
stage times, s                  global 302,    global 302,    global 321,
                                cts 537,       cts 486,       cts 473,
                                groute 469,    groute 1,018,  groute 1,007,
                                route 2,105    route 2,791    route 2,515,
                                                              ECO 201 / 236 /
                                                              166, final 113
=============================== ============== ============== ==============

The clock round (``logs/eco_clock.log``) timed every group on the route's extraction:
``north_gated`` lay 4.3 ps ahead of the tiles' registers and kept its tree; the west and
north groups, 11 to 28 ps ahead, got a link each; ``south_gated`` (27.2 ps behind),
``south_free`` and the east and channel groups lost one or two. The port registers' mean
arrival then was 478.9 ps at SS, with none over 40 ps ahead and none delayed. Both hold
rounds routed clean at the first attempt.

The worst setup path at SS is the reconstruction's adder, from
``u_recon.product_select[5]`` to ``u_recon.add_sum[25]`` (+17.5 ps in sign-off), launched
and captured inside the south band. It was the worst path at the global route as well
(-14.1 ps there, before the route's usual gain). The two makes at this outline differ only
in the half-row nets' rule, which the placer does not see; the tree, the repairs and the
router then took other choices, and this path came out 10 ps worse than in
runs/top_signoff_9 and 14.4 ps worse than in release 1.2. Why the same path varies by that
much from one build to the next was not read further.

Half-row clock nets
-------------------

The rule of commit 2b78d02 (four times the spacing on M4) took the half-row nets' SPEF
capacitance at the end of the ECO rounds (``eco_shift.spef``) to 7.8 to 10.9 fF, against
7.8 to 19.8 fF in runs/top_signoff_9 (11.2 to 15.7 fF on four of them in release 1.2).
Liberty against flat timing no longer has its largest setup difference on the B lanes
into tile (3, 3) (15.6 ps there in runs/top_signoff_9); the largest is now 13.5 ps, at
``a_out_data[0]`` of tile (3, 0).

The tile clock pins' arrival on the route's extraction at SS (``flow/top/clock_estimates.tcl``
with ``ESTIMATE_MODEL=extracted`` on ``route.odb`` and ``route.spef``), in ps:

======== ============== ============== ==============
tile row release 1.2    top_signoff_9  this run
======== ============== ============== ==============
0        237 to 244     254.0 to 255.7 253.7 to 255.5
1        237 to 244     262.7 to 263.0 262.8 to 264.2
2        266 to 279     254.5 to 259.5 255.4 to 260.9
3        254 to 255     266.4 to 269.6 262.3 to 269.4
======== ============== ============== ==============

The sixteen pins lie within 15.7 ps, as in runs/top_signoff_9 (15.6 ps): the spread is the
balance buffer of rows 1 and 3, not the half-row nets, and the rule did not narrow it. The
Liberty difference that the rule was for is the edge at the pins, not their arrival.

Sign-off of the top
-------------------

``SIGNOFF PASS gmme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record`` (its ``record`` check wrote the figures and compared none, since ``--record``
was given). The checks' times: drc 1,793 s (360 of 1,800 windows, as sign-off draws
them), lvs 1,833 s, ir 2,918 s, routing 3,600 s.

=============================== ============== ============== ===============
figure                          release 1.2    this run       limit
=============================== ============== ============== ===============
die area, um2                   185,574        179,918        185,600
setup at SS, ps                 +31.9          +17.5          0
hold at FF, ps (both modes)     +10.1          +10.3          0
port skew at SS, ps             36.1           36.1           50
static drop VDD                 0.965%         0.982%         2%
static drop VSS                 0.966%         1.360%         2%
power, mW                       229.29         228.15
wire, um                        314,660        314,317
clock skew (sign-off), ps       80.5           72.3
cells, taps left out            50,044         48,708
hold buffers (tree stage / ECO) 11,508 / 16    10,180 / 19
cell area, um2 (stage report)   112,533.6      112,419.0
=============================== ============== ============== ===============

The VSS drop is worst at a clock buffer of the reconstruction in the south band
(``clkbuf_1_0__f_u_recon.u_sum_stage.gated_clk`` at (179.7, 25.9) um, 9.5 mV), below the
first row of VSS pads at y = 50 um, as in runs/top_signoff_9. The VDD drop is worst inside tile
(3, 2) (6.9 mV). Both maps are in the pictures named above.

Own checks
----------

All ran in the make (``own-checks``) on the final top and its ``eco_shift.spef``:

=============================== ============== ============== ===========
check                           release 1.2    this run       limit
=============================== ============== ============== ===========
insertion at SS, ps             567.2          560.2          595
insertion at FF, ps             383.6          390.8          595
skew across tiles, SS / FF, ps  43.8 / 41.0    16.1 / 9.8     100
tile inputs, worst at SS, ps    32.2           36.4           40
cross-tile links                48 of 48       48 of 48       all
Liberty against flat, SS, ps    13.5 (func),   14.6 (both)    15
                                14.3 (shift)
Liberty against flat, FF, ps    10.7           11.4           15
scan shift                      8 of 8,        8 of 8,        every chain
                                144 of 144     144 of 144
four-state run                  5 and 6 known  5 and 6 known  all known
=============================== ============== ============== ===========

Every check passed, and every bad case that the make feeds a check was refused. Against
release 1.2, insertion at SS, skew across tiles and the cross-tile links are as good or
better; three figures are worse and within their limits:

- The worst tile input, 36.4 ps at ``b_in_data[21]`` of tile (0, 1), is a B lane fed
  from the north strip, which is 3.5 um shorter than in release 1.2 (release 1.2's worst
  input was 32.2 ps; runs/top_signoff_9's 36.7 ps at ``b_in_data[29]`` of the same tile).
  Why the B lanes into tile row 0 have the slowest edges was not traced.
- Liberty against flat at SS: 14.6 ps in both modes, on hold at that same input, where
  the model takes hold at an ideal edge (Gallarate-MME hand-off views, section Tile
  views) and the slowest edge on the top makes flat timing read more hold; release 1.2's
  largest was 14.3 ps, on a scan output.
- Insertion at FF: 390.8 ps against 383.6, within the 595 ps limit; at SS, the corner
  that the limit binds, it fell by 7 ps.

The top's pins against release 1.2's
------------------------------------

``make top-pins PINS_AGAINST=<release 1.2's gmme_top.lef>`` (``scripts/pin_edges.py`` on
the view folder's LEF) gives each group's span along its edge. Every pin keeps its edge
and layer. The pins beside the tiles and the register port move with the grid, which now
starts 27.648 um from the west edge (24.768 um) and 87.360 um above the south edge
(91.008 um): the west and east pins 3.648 um lower, the north and south pins 2.880 um
further east. The top's own scan ports (``scan_in[128:143]``) stay at 5.100 to 6.540 um.
The A stream's control pins stay in a 0.9 um span level with the north strip
(428.364 to 429.228 um, from 432.012 to 432.876), but the placer put them in a new order,
and ``a_blk`` is now split to the two ends of the span. The full table is in
doc/integration.rst, section Pin positions.

Views
-----

``make views`` wrote both folders at 2b78d02. The top's ``final.odb`` is ``8916842a``;
its GDS ``673580fa``, LEF ``644fd82b``, Liberty SS / TT / FF ``dfa54d04`` / ``e7e9e3fe``
/ ``8c1ff728``, netlist ``b2a5e1d9``, SPEF ``a8c4f409``. The top's Liberty corners took
147, 170 and 159 s, the abstract 18 s. The folders' checks (present, nonempty, unlisted,
copies, liberty_corner, liberty_pins, liberty_order) passed at both levels.

Not run
-------

The hold census and the register groups' placement estimates against the extraction
(``make top-hold-census``, ``make top-clock-estimates``) and ``make top-regions`` were not
run on this build. Sign-off's drc ran on its default draw of windows, not on all of them.
