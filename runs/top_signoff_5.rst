top_signoff_5: the top on the signed-off tile, routed, ECO'd and judged by sign-off
==================================================================================

``make -k -j2 signoff SIGNOFF_ARGS="--record -j 12"``, started twice from a build folder
that held the top of runs/top_route_8 through its global route:

- at commit daf8071 with ``signoff/pending`` edited as in commit 2bb4374: the tile's
  sign-off ran again (SIGNOFF PASS, the figures of runs/tile_signoff_9), and the top's
  detailed route ran from ``groute.odb``; the first ECO round then stopped (below);
- at commit db0be12 plus that edit (both committed as 2bb4374 before the sign-off's
  groups had ended): the tile's sign-off again (SIGNOFF PASS), the two ECO rounds, the
  final stage, the top's sign-off and the own checks side by side.

Stage wall times (build/gmme_top/logs/times.txt): route 9,828 s, eco_func 721 s (and 8
minutes in the stopped round), eco_shift 228 s, final 233 s. The stages before the route
are those of runs/top_route_8.

Detailed route
--------------

14 threads, ``-droute_end_iter 64``. Violations and wall time of each pass, from the
router's log:

========== =========== =========== ===================
pass       violations  wall time   memory, GB (peak)
========== =========== =========== ===================
0          9,489       22 min 59 s 19.5
1          996         28 min 31 s 20.3
2          633         12 min 34 s 19.9
3          65          7 min 24 s  19.7
4 to 6     37, 36, 36  5 min 06 s  19.7
7          8           31 min 39 s 43.4 (47.7)
8 to 60    6 to 1, 0   about 47 min 41.8
========== =========== =========== ===================

0 violations after the 60th pass; 319,825 um of wire. The last violations from the 7th
pass on were M3 metal spacing between signal nets and VSS (``route_drc.rpt-10.rpt``: 6
markers, each a signal net against VSS on M3). Which VSS shapes they touch was not looked
up; the grid's M3 metal is in its rail stacks (runs/top_grid_probe_1). The first stubborn-tile pass (the 7th) took the
router to 47.7 GB on a 47 GB machine; a 24 GB swap file was added by hand during that pass
so that the run was not killed, and 163 MB of it was used. Two thirds of the route's wall
time went to the passes after the 3rd, on 65 violations or fewer.

Extracted at the route stage (route.rpt): setup +25.3 ps at SS, hold -18.0 ps at SS and
-13.0 ps at FF in the functional mode.

ECO rounds
----------

The first functional round stopped with ``eco: the global route destroyed the wires of 3
held nets: _00013_ _00127_ _03843_``: the incremental global route had rerouted three
nets beside the 10 new hold buffers. The stage now routes such nets again with the touched
ones and names them, and still stops beyond 50 (commit db0be12). Then:

============================ ============ ============
figure                       eco_func     eco_shift
============================ ============ ============
hold at SS before/after, ps  -18.0/+21.5  +6.0/+21.5
hold at FF before/after, ps  -13.0/+6.2   -3.1/+11.1
setup at SS, ps              +25.3        +772.8 (shift)
new buffers                  10 (+3 nets) 2
nets routed again            43           4
held nets changed            0 of 52,027  0 of 52,068
router violations            0            0
wall time                    711 s        222 s
============================ ============ ============

Figures from the stages' reports on their own extraction (flow/top/eco.tcl).

Own checks on this top
----------------------

``make top-clock-check`` (scripts/clock_tree.tcl) on ``final.odb`` with ``eco_shift.spef``,
late figures with the 5% derate::

    SS  top registers 446.3 to 565.3 ps, tile pins 255.2 to 287.4 ps, tile registers to 541.7 ps
        PASS insertion: 565.3 ps late (top registers 565.3, tile registers 287.4 + 254.3), limit 595 ps
        PASS tile_skew: 32.2 ps across the 16 tiles (late 32.2, early 29.3), limit 100 ps
    FF  top registers 318.1 to 379.9 ps, tile pins 188.9 to 218.5 ps
        PASS insertion: 379.9 ps late (top registers 379.9, tile registers 218.5 + 156.2), limit 595 ps
        PASS tile_skew: 29.6 ps across the 16 tiles (late 29.6, early 26.8), limit 100 ps

On the global route's estimate of the same tree (the same script with ``CLOCK_SPEF=global``
on ``groute.odb``) the late figures were 648.7 ps for the top registers and 345.5 ps at the
tile pins: the estimate reads the clock 83 ps (15%) and 58 ps slow at SS.

``make top-tile-inputs`` (scripts/tile_input_slew.tcl, final top, eco_shift.spef, SS),
the same figures in both modes::

    A, west                      624 pins, worst  28.6 ps (margin  11.4)
    B, north                    1040 pins, worst  28.3 ps (margin  11.7)
    control and scan, strips     192 pins, worst  30.5 ps (margin   9.5) at .../u_tile/scan_en
    drain, north                 144 pins, worst  11.1 ps (margin  28.9)
    drain ready, south            16 pins, worst  24.9 ps (margin  15.1)
    PASS tile_inputs: 2016 pins within 40 ps

Its bad case (a 15 ps limit) failed as it must: 248 of 2,016 pins over.

Liberty against flat timing (``make top-flat-compare``, flat sessions of about 10 min and
7.5 GB each)::

    func SS: PASS, largest difference +14.2 ps (hold at crossing g_tile_row[1].g_tile_column[1].u_tile/b_out_data[28]), tolerance 15 ps
    func FF: PASS, largest difference -11.6 ps (setup at bus g_tile_row[3].g_tile_column[1].u_tile/a_in_*), tolerance 15 ps
    shift SS: FAIL, largest difference +15.4 ps (hold at endpoint scan_out[83]), tolerance 15 ps
    shift FF: PASS, largest difference -11.6 ps (setup at bus g_tile_row[3].g_tile_column[1].u_tile/a_in_*), tolerance 15 ps

In the shift mode at SS, 12 of 31,378 slacks differ by more than 15 ps; the 10 that the
report names are hold at ``scan_out[80..84]`` and ``[99]`` and at the ``scan_out`` pins of
tiles (2, 2) and (3, 0), 15.1 to 15.4 ps more on the model. The pending row stays with
these figures. The same sessions read absolute slacks below zero on both sides (setup
-15.2 ps at ``a_lane_data[128]`` and hold -31.3 ps at SS in func, hold -29.0 ps at
``scan_out[64]`` at FF in shift) where sign-off's slack check passes; not looked into.
Because the comparison failed, the own-checks recipe stopped before ``top-cross-tile`` and
``top-flat-case``; both were then run by hand on the same tables: 48 of 48 links pass
(worst hold 57.0 ps at FF, worst setup 403.7 ps at SS), and every bad case was refused.

Also passed in the own checks: ``top-check`` (18 of 18), the scan flush of all 144 chains,
the four-state run (6 control outputs known for 128 cycles), and each check's bad case.

Sign-off of the top
-------------------

``signoff run signoff/gmme_top.toml --record -j 12`` (signoff 1.6d), 7,802 s, in the tool's
own words (notes left out but for ir and power)::

    PASS  lock, size, design, structure, bench, equiv, coverage, gatesim, mutants, rtl
    PASS  lvs          7 of 7 items passed, 1572 s
    PASS  placement    4 of 4 items passed, 1603 s
    PASS  grid         7 of 7 items passed, 1970 s
    PASS  crossings    9 of 9 items passed, 2192 s
    PASS  power        4 of 4 items passed, 3126 s
            note: each gmme_tile counts with the 11.32 mW of its own run
    PASS  drc          3 of 3 items passed, 3459 s
    PASS  macros       11 of 11 items passed, 3907 s
    PASS  parasitics   3 of 3 items passed, 4914 s
    PASS  electrical   13 of 13 items passed, 4914 s
    PASS  slack        45 of 45 items passed, 4917 s
    PASS  corners      11 of 11 items passed, 4918 s
    PASS  exceptions   3 of 3 items passed, 6026 s
    PASS  clocks       16 of 16 items passed, 6026 s
    PASS  constrained  19 of 19 items passed, 6027 s
    PASS  sdc          21 of 21 items passed, 6028 s
    PASS  ir           2 of 2 items passed, 6856 s
            note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the 840 points of power.sources
    PASS  routing      6 of 6 items passed, 7802 s
    PASS  levels, goals
    figures: ... power_mw=229.41 period_ns=1 setup_slack_ns=0.025299 hold_slack_ns=0.006246 timed_endpoints=28197 ...
    SIGNOFF PASS gmme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Drop of the ir check (``scripts/ir_map.py`` on ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, 0.7 V): VDD worst 7.8 mV (1.12%) at (242.9, 87.2) um, VSS worst
6.4 mV (0.91%) at (254.0, 74.5) um, both in the south band, against 2.44% and 2.41% in
runs/top_signoff_4. Maps: runs/top_signoff_5_ir_vdd.png and runs/top_signoff_5_ir_vss.png
(before: runs/top_signoff_4_ir_vdd.png and _vss.png).

========================= ==================== ====================
sign-off group            top_signoff_4        top_signoff_5
========================= ==================== ====================
electrical                FAIL, 40.8 ps at a   PASS
                          tile input (40)
clocks                    FAIL, port skew      PASS
                          65.4 ps, 72 clock
                          pins over 60 ps (TT)
ir                        FAIL, 2.44% / 2.41%  PASS, 1.12% / 0.91%
setup at SS               +35.9 ps             +25.3 ps
hold                      +2.6 ps              +6.2 ps
========================= ==================== ====================

The three top rows left ``signoff/pending`` before this run (commit 2bb4374), since a row
under which nothing fails fails sign-off.

Hand-off views were built from copies of the final databases of both levels
(``make views`` with ``VIEWS_TILE_BUILD`` and ``VIEWS_TOP_BUILD`` on the copies, as
doc/handoff.rst describes), while the sign-off ran: both manifests passed (tile 10 files,
top 9; top LEF 28 s, top Liberty 195, 221 and 256 s at SS, TT and FF). The manifests
name commit 2bb4374 with uncommitted record files. That is not yet the clean-checkout
build of views that the hand-off asks for.

Layout picture of the final top (``flow/common/image.tcl`` and ``flow/top/picture.py`` on
``final.odb``): runs/top_signoff_5.png.
