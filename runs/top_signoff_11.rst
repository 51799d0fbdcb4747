top_signoff_11: release 1.4, the tag-check and scan-shift repairs laid out at both levels
========================================================================================

``make -k -j4 signoff SIGNOFF_ARGS="--record -j 12"`` on a clean clone of main, from an
empty build folder, on the 15-core build machine. The make stopped three times, each time
on a flow fault that the new layout exposed. Each fix was committed and pulled into the
clone, and the same command ran again in the same folder, where the content stamps kept
every stage whose inputs had not changed:

========== ========= ====================================================================
make       commit    ended
========== ========= ====================================================================
1          b3145f4   tile built and signed off; the top's tree stage stopped (RSZ-3006 on
                     the held hop net ``clk_west_gated_hop_0``, 121 um against the repair's
                     120 um limit), 2,547 s
2          5f6f356   top's tree, global and detailed route, ECO clock round; the
                     functional hold round stopped after its second attempt, with one
                     violation beside ``eco_hold_func_11`` eight rows below the north edge
3          53d6351   ECO clock and functional rounds again (third attempt routed clean);
                     the shift round, with nothing to mend, stopped in the router without
                     guides (DRT-0626)
4          1b1339c   ECO rounds from the clock round on, fill, both sign-off runs, own
                     checks, views and the hand-off SDC check: exit 0 after 4,575 s
========== ========= ====================================================================

The stages kept from an earlier make had the same inputs at the later commit: the tile
(commits after b3145f4 change only the top's tree and ECO scripts) and the top up to its
placement, then up to its detailed route. The fixes are commits 5f6f356 (the tree's hop
spacing counts the jog to a strip group's root), 53d6351 (a third attempt of a hold
round, the moved cells sixteen rows in) and 1b1339c (a round with nothing to route skips
the router).

Both levels: **SIGNOFF PASS**, with ``lock`` passing. ``--record`` wrote both levels'
figures to runs/signoff.csv. Picture: top_signoff_11.png (final top, after fill); static
drop: top_signoff_11_ir_vdd.png and top_signoff_11_ir_vss.png (``scripts/ir_map.py`` on
sign-off's voltage files).

Tile
----

``SIGNOFF PASS gmme_tile: 27 passed`` in each of the four makes. The tile is a new layout:
its synthesis maps the scan-disarm RTL differently (25,082 cells, 23.7% SLVT, against
25,024 and 27.3% at release 1.3's RTL).

=============================== ============== ==============
figure                          release 1.3    this run
=============================== ============== ==============
setup at global route, SS, ps   not recorded   -8.6
setup after detailed route, ps  not recorded   -4.2
setup after the ECO, ps         no ECO         +7.6 (33 threshold swaps)
sign-off setup at SS, ps        +10.1          +7.7
sign-off hold at FF, ps         +13.4          +10.3
outputs' edge at SS, ps         15.1           15.0 (limit 20)
clock latency / skew at SS, ps  240.8 / 28.5   240.4 / 29.1
static drop                     0.40%          0.34%
power, mW                       11.32          11.33
cells, placed                   28,265         28,283
utilization                     62.6%          62.6%
coverage, lines / branches      100% / 100%    98.9% / 98.2%
stage times, s                                 global 80, place 27, cts 77,
                                               groute 482, route 1,236,
                                               ECO 34 + 38, final 9
=============================== ============== ==============

The global route of this tile read -8.6 ps, as in runs/tile_eco_1 from the same inputs,
but its detailed route on 8 threads read -4.2 ps where that one read -7.3 ps, so the
router did not repeat itself between the two builds, and the ECO swapped 33 cells here
against 28 there. The coverage left is the ``scan_en`` branch of the tile's
``reset_seen`` flag, which the tile bench never reaches (doc/verification_tile.rst). The
tile's views are new (doc/handoff.rst, section Views of release 1.4). Its pins keep
their edges, layers and order; 46 north pins and their south partners moved by one
0.048 um step.

Top, stage by stage
-------------------

=============================== ============== ==============
figure                          release 1.3    this run
=============================== ============== ==============
global route overflow           0              0
setup at global route, ps       -14.1          -5.6
setup after detailed route, ps  +17.5          +24.0
hold after detailed route, ps   -29.0          -5.1
router violations               0              0
ECO rounds, new cells           3 / 15 / 4     2 / 13 / 0
  (clock / func / shift)
tree-stage hold buffers         10,180         11,837
stage times, s                  global 321,    global 287, cts 572,
                                cts 473,       groute 707 + 48, route 2,104,
                                groute 1,007,  ECO 338 / 638 / 127,
                                route 2,515    final 96
=============================== ============== ==============

The tree stage put ``west_gated`` behind two repeaters, after the fix of make 2, and
``north_gated`` came out 56 ps after the tiles' registers on placement estimates (its 208
leaves at 569.1 to 587.1 ps at SS). It has no balance link to take out, so the ECO's
clock round left it 49.0 ps after the tiles on the extraction, where release 1.3 had it
4.3 ps ahead (RO-3). Every other group lies within 8.4 ps of the tiles. Why its tree came
out that much later was not traced. The functional hold round routed clean at its third
attempt, with the four new cells below the north edge sixteen rows in; the shift round
found no endpoint under 10 ps and changed nothing.

Sign-off of the top
-------------------

``SIGNOFF PASS gmme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record`` (``record`` wrote 16 figures). gatesim passed 24 of 24 runs, the new
``tag_starts`` with ``+scan_shift`` among them, on the synthesized and the final netlist.

=============================== ============== ============== ===============
figure                          release 1.3    this run       limit
=============================== ============== ============== ===============
setup at SS, ps                 +17.5          +28.1          0
hold at FF, ps (both modes)     +10.3          +10.4          0
port skew at SS, func, ps       36.1           38.2           50
static drop VDD                 0.982%         0.982%         2%
static drop VSS                 1.360%         1.036%         2%
power, mW                       228.15         228.85
wire, um                        314,317        321,495
clock skew (sign-off), ps       72.3           93.4
cells, taps left out            48,708         49,978
hold buffers (tree stage / ECO) 10,180 / 19    11,837 / 13
coverage, lines / branches      95.6% / 98.9%  95.7% / 99.0%
mutants                         29/30, 19/20   29/30, 19/20
=============================== ============== ============== ===============

The worst setup path at SS runs inside the reconstruction, from ``u_recon.control[2][16]``
to ``u_recon.digit_folded[6]``; the worst hold at FF from ``g_tile_reset[4].copy`` to
``a_lane_mod[59]``. The VSS drop is worst at
``clkbuf_4_3__f_u_recon.u_product_stage.gated_clk`` (179.7, 41.6) um, 7.25 mV, and the VDD
drop inside tile (3, 2), 6.88 mV. The shift mode's port skew is 55.3 ps at
``b_lane_data[1126]`` against its 500 ps.

Own checks
----------

All ran in the make (``own-checks``) on the final top and its ``eco_shift.spef``, and every
bad case that the make feeds a check was refused:

=============================== ============== ============== ===========
check                           release 1.3    this run       limit
=============================== ============== ============== ===========
insertion at SS, ps             560.2          589.7          595
insertion at FF, ps             390.8          404.7          595
skew across tiles, SS / FF, ps  16.1 / 9.8     12.8 / 8.7     100
tile inputs, worst at SS, ps    36.4           32.8           40
cross-tile links                48 of 48       48 of 48       all
  worst hold at FF / setup SS   80.4 / 420.6   83.3 / 402.8
Liberty against flat, SS, ps    14.6 (both)    13.3 (func),   15
                                               13.4 (shift)
Liberty against flat, FF, ps    11.4           11.3           15
scan shift                      8 of 8,        8 of 8,        every chain
                                144 of 144     144 of 144
four-state run                  5 and 6 known  5 and 6 known  all known
=============================== ============== ============== ===========

The insertion rose by 29.5 ps with ``north_gated``, whose latest register
(``u_skew.g_column[2].g_stage[2].u_stage.out_data[47]``) sets it. The flat sessions read
setup -17.9 ps and hold -34.3 ps at SS in the functional mode with CRPR off, as in the
earlier records.

Views and hand-off SDCs
-----------------------

``make views`` wrote both folders, and ``make views-sdc-check`` read each of the four
hand-off SDCs with ``sta`` alone on the delivered netlist and SPEF at SS: every one
sources nothing, propagates its clocks, reads without an error and gives the project
SDC's worst slack (top functional +28.1 ps setup and +16.5 ps hold at SS, tile functional
+8.6 and +35.0 ps). The top's ``core_clk`` budgets refer to
``g_tile_reset[6].copy$_DFF_P_/CLK`` (1.6 ps after the mean of 490.9 ps at SS), its
``cfg_clk`` budgets to ``status_clear[0]``, the tile's to
``g_row[1].g_column[1].u_mac.shift_in[6]``. Checksums are in doc/handoff.rst (Views of
release 1.4): the top's LEF is release 1.3's, every other view is new. The top's Liberty
corners took 134, 142 and 150 s, its two SDCs 79 and 82 s.

Not run
-------

The hold census, the register groups' clock estimates and ``make top-regions`` were not
run on this build, and nothing traced why ``north_gated`` came out 49 ps late. A make
from an empty folder at 1b1339c was not run. Sign-off's drc ran on its default draw of
windows.
