top_signoff_9: the 400 x 450 um outline from an empty folder, stopped in the ECO's clock round
==============================================================================================

One ``make -k -j4 signoff SIGNOFF_ARGS="--record -j 12"`` on a clean clone of commit
43dd3c6 at ``/work/release``, from an empty build folder. It carried the outline of
runs/top_outline_1, the H-tree's spacing rule, the tile views with early clock-to-output
twins (runs/top_flat_trace_1) and the GDS written with fixed dates (runs/views_repeat_1).
The tile signed off; the top routed clean and then stopped in the ECO's clock round after
2 h 1 min, so the top was not signed off and the own checks of the final top did not run.

Tile
----

``SIGNOFF PASS gmme_tile: 27 passed`` with ``lock`` passing, setup +10.1 ps at SS and hold
+13.4 ps at FF, as in runs/top_signoff_8. Its views against release 1.2's (SHA-256
prefixes):

=========================== ============ ============ ==========================================
view                        release 1.2  this run     difference
=========================== ============ ============ ==========================================
``gmme_tile.lef``           ``bc9a981e`` ``bc9a981e`` none
``gmme_tile.v``             ``70cfaf4c`` ``70cfaf4c`` none
``gmme_tile.pins``          ``e1384b6e`` ``e1384b6e`` none
``gmme_tile_SS.lib``        ``77132692`` ``21949de6`` early twins of the clock-to-output arcs
``gmme_tile_TT.lib``        ``665f9850`` ``0fb49e79`` the same
``gmme_tile_FF.lib``        ``6a77d012`` ``4fd10652`` the same
``gmme_tile.gds``           ``7d00b757`` ``ad1b3ad8`` dates only; ``scripts/gds_xor.py``: PASS,
                                                      37 layers the same
``gmme_tile.spef``          ``7364ac65`` ``923bcc06`` the ``*DATE`` line only
=========================== ============ ============ ==========================================

The GDS has the bytes that runs/views_repeat_1 wrote five times from release 1.2's layout.
The tile's ``final.odb`` (``38e87f25``) differs again from release 1.2's, as that record
explains (the tree stage's mirroring).

Top to the detailed route
-------------------------

=============================== ============== ==============
figure                          release 1.2    this run
=============================== ============== ==============
die, um                         405.972 x      399.978 x
                                457.110        449.820
global route overflow           0              0
setup at global route, ps       -2.3           +4.2
setup after detailed route, ps  +31.9          +27.7
hold after detailed route, ps   -15.0          -28.3
router violations               0              0
wire after detailed route, um   314,660        314,335
cells (taps left out)           50,027         48,696
stage times, s                  global 302,    global 302,
                                cts 537,       cts 486,
                                groute 469,    groute 1,018,
                                route 2,105    route 2,791
=============================== ============== ==============

The worst hold after the route is ``u_skew.g_row[3].g_stage[6].u_stage.out_valid`` to
``record_done`` (-28.3 ps), a path between two register groups, which is the ECO's to
mend. The global route and detailed route ran beside the tile's sign-off in the same make,
which is likely why they took longer than in runs/top_signoff_8.

The H-tree on extraction
------------------------

``flow/top/clock_estimates.tcl`` with ``ESTIMATE_MODEL=extracted`` on ``route.odb`` and
``route.spef`` of this run, at SS (the tile clock pins' arrival, ps):

======== ============== ==============
tile row release 1.2    this run
======== ============== ==============
0        237 to 244     254.0 to 255.7
1        237 to 244     262.7 to 263.0
2        266 to 279     254.5 to 259.5
3        254 to 255     266.4 to 269.6
======== ============== ==============

With the spacing rule the lower half no longer trails the upper half: rows 0 and 2, each
fed over two 87.7 um spans, arrive within 5.5 ps of each other, and rows 1 and 3, each fed
over one span and a balance buffer, within 7 ps. The sixteen pins lie within 15.6 ps,
against 42 ps in release 1.2. The balance buffer makes rows 1 and 3 about 9 to 13 ps later
than rows 0 and 2, and the tree stage's estimates do not see that. The pins arrive 8 ps
later on the mean than in release 1.2; why was not read.

The register groups on the same extraction, before the ECO's clock round, against the
tiles' registers (483.4 ps at SS). The release 1.2 column is the routed top of
runs/top_signoff_7 before its clock round (runs/top_clock_balance_1), and the release 1.2
rows of the H-tree table above come from the same record.

=============== ========= ============== ==============
group           registers release 1.2    this run
=============== ========= ============== ==============
south_gated     2909      +9.0           +24.9
north_gated     1552      +23.7          -4.4
west_gated      862       -4.4           -15.4
south_free      272/268   +0.8           +11.1
north_free      62/49     -13.0          -9.4
west_free       34/38     -38.6          -29.0
east_free       4/16      +17.2          +36.5
=============== ========= ============== ==============

``north_gated`` now lies 4.4 ps ahead of the tiles' registers where it lay 23.7 ps behind.
Its tree is the same; the shorter north strip shortens its branch from the centre.

The stop
--------

The clock round moved six groups by their balance chains and then found 92 of the 1,015
port registers more than 40 ps ahead of their mean clock arrival (497.0 ps), against 5 in
runs/top_signoff_8, and gave each a delay buffer on its clock pin. Most are the B stream's
head registers (``u_ingress.b_head[192]`` to ``[253]`` and the B skid's spares) in the
north strip above tile column 3, where the mean now lies later because ``south_gated``
(2,909 registers, many at the result ports) stays 24.9 ps behind the tiles: the round took
no link out of its chain of two. Their buffers crowd the ECO's 5 um keepout line below the
north edge's pins, and the round's detailed route left one violation there::

    eco: violation of net11138 eco_clock_net_50 at 305095 443556 305132 443574 beside eco_clock_30 at 304560 443610
    eco: attempt 1 left 1 violations beside 3 new cells; the round starts again with them moved
    Error: eco.tcl, 635 eco: 1 detailed-route violations and 0 changed held wires after the clock round

The second attempt, with the three cells two rows further in, left the same violation, and
the round stopped as it is written to. The make ended with exit status 2 after 7,242 s.

What follows from it: the port registers of the north strip must not need a delay buffer
each. Either ``south_gated`` comes back towards the tiles (why the round kept its chain is
to be read from its setup and hold bounds), or the north strip's port registers are
balanced as a group. Placing more buffers at the same spot does not remove the cause.

Continued on the same build
---------------------------

The round's check of a group move counted every path at the group's registers. A path
that starts and ends in the group moves with it and keeps its slack, but the
reconstruction's own setup paths (+27.7 ps after the route, against the 19.5 ps link and
its margin) barred ``south_gated`` from losing a link. The check in ``flow/top/eco.tcl``
now looks, at a pin below the bound, for a path below it that leaves or enters the group,
and lets the move stand when there is none. The clock round then ran again on this
build's ``route.odb`` (not a make from an empty folder):

=============================== ============== ==============
figure                          as built       check fixed
=============================== ============== ==============
``south_gated`` links removed   0              1
port registers' mean, ps at SS  497.0          477.1
registers over 40 ps ahead      92             0
delay buffers on clock pins     92             0
router violations               1              0
setup at SS after the round, ps stopped        +28.9
hold after the round, ps        stopped        -11.1
round time                      2 attempts     189 s
=============================== ============== ==============

The functional hold round after it then put 18 hold buffers ahead of 13 endpoints and
stopped the same way, on one violation between its net and a held wire beside
``eco_hold_func_5`` at (324.0, 440.1) um, in the north strip below the B pins of tile
column 3::

    eco: violation of eco_hold_func_net_5 net18385 at 324211 440316 324311 440334 beside eco_hold_func_5 at 324000 440100
    Error: eco.tcl, 656 eco: 1 detailed-route violations and 0 changed held wires after the func round

The second attempt moved the cell two rows down, and legalization put it back on its first
site (largest move 2.1 um), since the rows below were full. Both stops lie in the same
place: the band between the tiles' halo and the ECO's keepout line below the north edge,
14.3 um tall here against 18.0 um in release 1.2, where the B lanes' registers, their
hold buffers and the pins' wires crowd above each tile column. The strip's derivation
took its cells over the full width at 35%, which the clusters above the tile columns
exceed. That band is the next thing to size: the north strip cannot grow within the
outline while the south band is at its least, so the B lanes' cells must spread along the
strip or the ECO must be allowed closer to the edge there.

With ``eco_retry_rows`` at 8 (2.16 um) in place of 2, the round's second attempt placed
``eco_hold_func_5`` 2.16 um lower, out of the full rows, and routed clean. The three
rounds and the final stage then ran on this build, again not from an empty folder:

=============================== ============== ==============
figure                          release 1.2    this build
=============================== ============== ==============
new cells, clock / func / shift 3 / 15 / 1     2 / 18 / 4
hold at FF after the rounds, ps +10.1          +10.0
hold at SS after the rounds, ps +24.5          +15.8
setup at SS, ps                 +31.9          +28.9
=============================== ============== ==============

Own checks on the final top of this build (``make top-clock-check top-tile-inputs
top-flat-compare top-cross-tile``):

=============================== ============== ============== ===========
check                           release 1.2    this build     limit
=============================== ============== ============== ===========
insertion at SS, ps             567.2          557.6          595
insertion at FF, ps             383.6          388.6          595
skew across tiles, SS / FF, ps  43.8 / 41.0    16.0 / 8.5     100
tile inputs, worst at SS, ps    32.2           36.7           40
cross-tile links                48 of 48       48 of 48       all
Liberty against flat, SS, ps    14.3           15.6 (FAIL)    15
Liberty against flat, FF, ps    10.7           12.1           15
=============================== ============== ============== ===========

The comparison fails at SS in both modes, on setup through the B lanes from tile (2, 3) to
tile (3, 3), where the model reads up to 15.6 ps less slack than flat timing
(``b_out_data[37]``: 555.4 ps flat, 539.8 ps on the model, 180 crossings over 15 ps). The
model errs on the safe side there, and its hold differences fell: the largest is now
-14.7 ps at ``b_in_data[29]`` of tile (0, 1), the tile input with the slowest edge
(36.7 ps). The cause was not traced in the session that made this build; the trace
below followed.

Trace of the miss at SS
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.tcl`` with ``FLAT_DEBUG_PINS`` on
``g_tile_row[3].g_tile_column[3].u_tile/b_in_data[37]``, functional mode at SS, on the
model run of this build. The launch and capture clocks run through the same H-tree
buffers down to the half-row buffers; there the capture tile's clock pin gets a slower
edge than any other row's::

    clkrow_2_half_1/Y (BUFx12)   23.7 fF  33.7 ps  ->  tile (2, 3) core_clk  48.0 ps
    clkrow_3_half_1/Y (BUFx12)   35.6 fF  45.1 ps  ->  tile (3, 3) core_clk  68.8 ps
    library setup time                                                   -73.7 ps

The model's setup values are taken at a 55 ps clock edge (Gallarate-MME hand-off views,
section Tile views). At 68.8 ps the tile's own tree delays the capturing registers'
clock more than the model assumes, which flat timing sees and the model does not: the
model reads those crossings pessimistic by up to 15.6 ps.

The half-row nets of this build have the same routed length (97.7 to 98.6 um, 93 um of
it on M4) but not the same capacitance in sign-off's SPEF at SS:

================== ========== ==========
net                this build release 1.2
================== ========== ==========
clk_row_0_half_0   7.8 fF     11.2 fF
clk_row_0_half_1   8.4 fF     15.7 fF
clk_row_1_half_0   7.9 fF     12.2 fF
clk_row_1_half_1   7.9 fF     9.8 fF
clk_row_2_half_0   7.9 fF     7.9 fF
clk_row_2_half_1   7.9 fF     11.4 fF
clk_row_3_half_0   11.3 fF    7.9 fF
clk_row_3_half_1   19.8 fF    9.2 fF
================== ========== ==========

Of ``clk_row_3_half_1``'s 19.8 fF, 6.9 fF couple to one signal net (``net13109``) and
3.9 fF to ``scan_in[120]``, which run beside it on M4 in the channel above tile row 3.
The half-row nets were routed at the default rule, so which signal wires run beside them
changes from route to route (release 1.2 had 15.7 fF on ``clk_row_0_half_1``). Commit
2b78d02 gives them four times the spacing on M4, as the nets above them have on M4 to M7
(``halfrow_ndr_*`` in flow/top/settings/cts.tcl). That was not run on this build; the
make of release 1.3 carries it.

``signoff run signoff/gmme_top.toml -j 12`` on this build, 3,656 s::

    FAIL  record       16 of 18 items passed, 0 s
            fail core_area_um2: 1.7809e+05, recorded as 1.8371e+05 (within 3.67e+03)
            fail die_area_um2: 1.7992e+05, recorded as 1.8557e+05 (within 3.71e+03)
    SIGNOFF FAIL gmme_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passed. The one failure is the record, which holds the figures
to those that runs/top_signoff_8 recorded, and the die and core are smaller by design
(179,918 against 185,574 um2). A make from an empty folder with ``--record`` records
the new ones; that make has not run. Sign-off's figures of this build:

=============================== ============== ==============
figure                          release 1.2    this build
=============================== ============== ==============
die area, um2                   185,574        179,918
setup at SS, ps                 +31.9          +28.9
hold at FF, ps (both modes)     +10.1          +10.0
port skew at SS, ps             36.1           35.8
static drop, VDD / VSS          0.965% /       0.982% /
                                0.966%         1.356%
power, mW                       229.29         228.16
wire, um                        314,660        314,352
=============================== ============== ==============

The VSS drop is worst in the south band (9.5 mV), below the first row of VSS pads at
y = 50 um; the band is 3.6 um lower than in release 1.2 (top_signoff_9_ir_vdd.png and
top_signoff_9_ir_vss.png, read from sign-off's voltage files by scripts/ir_map.py).

Not run
-------

In the make itself the top's sign-off, the ECO's hold rounds, the final stage, both view
folders and the own checks did not run. On the continued build the scan and four-state
runs, the views and a make from an empty folder did not run.
