top_signoff_8: one make from an empty folder, both levels signed off, register groups balanced on the extraction
================================================================================================================

One ``make -k -j4 signoff SIGNOFF_ARGS="--record -j 12"`` on a clean clone of commit
a73c696, with its ``build`` folder empty, on the 15-core machine (47 GB, Debian 13). It
started at 10:42 UTC and ended with exit status 0 after 9,185 s (2 h 33 min 5 s), without
a stop or a manual step. The flow and its inputs are those of runs/top_clock_balance_1's
commit; the ECO's clock round balances each register group against the tiles on the
extraction.

The clone stood outside the project's folder, so sign-off found no lock there and listed
``lock`` as not applicable at both levels. ``signoff lock`` and
``signoff run signoff/gmme_tile.toml --only lock`` and ``signoff run signoff/gmme_top.toml
--only lock`` (each with its own ``--out``) in the project's checkout at the same commit
gave ``LOCK PASS`` and ``PASS lock 2 of 2 items passed`` at both levels.

Sign-off
--------

The tile, ``signoff run signoff/gmme_tile.toml --record -j 12``::

    SIGNOFF PASS gmme_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

with setup +10.1 ps at SS and hold +13.4 ps at FF, the figures of runs/tile_signoff_9.

The top, ``signoff run signoff/gmme_top.toml --record -j 12`` (signoff 1.6d), 3,258 s::

    PASS  grid         7 of 7 items passed, 499 s
    PASS  placement    4 of 4 items passed, 658 s
    PASS  lvs          7 of 7 items passed, 828 s
    PASS  macros       11 of 11 items passed, 990 s
    PASS  drc          3 of 3 items passed, 1671 s
    PASS  electrical   13 of 13 items passed, 1877 s
    PASS  parasitics   3 of 3 items passed, 1877 s
    PASS  slack        45 of 45 items passed, 1878 s
    PASS  corners      11 of 11 items passed, 1878 s
    PASS  power        4 of 4 items passed, 1979 s
    PASS  clocks       16 of 16 items passed, 2656 s
    PASS  constrained  19 of 19 items passed, 2656 s
    PASS  exceptions   3 of 3 items passed, 2656 s
    PASS  sdc          21 of 21 items passed, 2657 s
    PASS  ir           2 of 2 items passed, 2888 s
            note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the 840 points of power.sources
    PASS  routing      6 of 6 items passed, 3258 s
    figures: ... cell_area_um2=6529.1 wire_length_um=3.1466e+05 power_mw=229.29 period_ns=1 setup_slack_ns=0.031882 hold_slack_ns=0.010128 timed_endpoints=28197 ...
    SIGNOFF PASS gmme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

(The design, bench, coverage, mutants, equiv, rtl, structure, crossings and gatesim
groups passed earlier in the same run.) Slack by mode and corner from sign-off's items:

========== ========== ========== ========== ========== ========== ==========
mode       setup SS   hold SS    setup TT   hold TT    setup FF   hold FF
========== ========== ========== ========== ========== ========== ==========
func       +31.9 ps   +24.5 ps   +182.6 ps  +15.8 ps   +249.0 ps  +10.1 ps
shift      +773.5 ps  +24.5 ps   +849.1 ps  +15.8 ps   +889.7 ps  +10.1 ps
========== ========== ========== ========== ========== ========== ==========

Worst hold at FF in both modes: ``b_lane_data[1223]`` to ``b_ready``/SI, a scan link.
Against runs/top_signoff_7:

============================== ================ ================
figure                         top_signoff_7    top_signoff_8
============================== ================ ================
setup at SS                    +31.9 ps         +31.9 ps
hold at FF, func / shift       +10.5 / +10.5 ps +10.1 / +10.1 ps
hold at SS                     +17.3 ps         +24.5 ps
port skew at SS, func / shift  35.8 / 48.3 ps   36.1 / 36.1 ps
drop VDD / VSS                 0.96% / 0.97%    0.965% / 0.966%
power                          229.3 mW         229.29 mW
wire length                    314,684 um       314,660 um
cell area (signoff)            6,530.95 um2     6,529.06 um2
============================== ================ ================

Drop (``scripts/ir_map.py`` on sign-off's voltage tables, 0.7 V): VDD worst 6.75 mV at
``clkbuf_leaf_7_core_clk_south_free`` (237.4, 86.7) um in the south band, VSS worst
6.76 mV at (223.5, 443.3) um in the north strip. Maps: runs/top_signoff_8_ir_vdd.png and
runs/top_signoff_8_ir_vss.png. Layout picture of the final top: runs/top_signoff_8.png
(``flow/common/image.tcl`` and ``flow/top/picture.py``, the recipe of ``make top-image``,
on ``final.odb``).

ECO rounds
----------

The clock round (``eco_clock.rpt``), group means less the tile registers' mean at SS,
before on ``route.spef`` and after on the round's own extraction:

=============== ========== ======== ==========
group           before, ps links    after, ps
=============== ========== ======== ==========
south_gated     +9.0       0        +9.0
north_gated     +23.7      0        +23.7
west_gated      -4.4       0        -4.4
south_free      +0.8       0        +0.8
north_free      -17.6      +1       +2.8
west_free       -41.5      +2       -2.8
east_free       +17.2      -1       -2.2
grid1_free      -3.4       0        -3.4
grid2_free      +13.2      -1       -6.6
grid3_free      +0.6       0        +0.6
=============== ========== ======== ==========

Its port-register step then read ``mean clock arrival 485.9 ps at SS, 1015 port
registers, 0 over 40 ps ahead, 0 delayed``. ``north_gated`` has no link to take out
(runs/top_clock_balance_1).

============================== ========= =========== ===========
figure                         eco_clock eco_func    eco_shift
============================== ========= =========== ===========
new or changed cells           3         15          1
touched nets, with wires       9, 4      28, 13      2, 1
endpoints listed at SS, FF     n/a       1, 13       0, 1
hold at SS after, ps           +4.3      +24.5       +24.5
hold at FF after, ps           -4.3      +10.1       +10.1
setup at SS after, ps          +31.9     +31.9       +773.5 (shift)
router violations              0         0           0
wall time                      170 s     230 s       169 s
============================== ========= =========== ===========

Cells, nets and slacks equal those of the scratch rounds of runs/top_clock_balance_1 on
runs/top_signoff_7's databases. The stages before the ECO have the inputs of
runs/top_signoff_7's, and the clock round's figures before it equal those read there. After the last round the top has 50,044 cells without taps, 13.5% of them
SLVT, and 61.25% utilization without taps (``eco_shift.rpt``).

Own checks
----------

Run by the same make beside the top's sign-off; each check's bad case failed as it should
in the same log:

- ``make top-clock-check`` (final top, ``eco_shift.spef``): insertion 567.2 ps at SS (top
  registers 480.5 to 567.2, mean 519.5; tile registers 297.7 + 254.3) and 383.6 ps at FF
  against 595 ps; tile skew 43.8 ps at SS and 41.0 ps at FF against 100 ps.
- ``make top-tile-inputs``: 2,016 tile pins within 40 ps at SS in both modes; worst
  32.2 ps at ``b_in_data[58]`` of tile (0, 3) (sign-off's electrical items).
- ``make top-flat-compare``: func within 13.5 ps at SS and 10.7 ps at FF, shift within
  14.3 ps at SS and 10.7 ps at FF, against 15 ps: PASS. Flat timing reads +3.7 ps of hold
  at FF into ``b_in_data[58]`` of tile (0, 3), where the tile's Liberty reads +10.5 ps.
- ``make top-cross-tile``: 48 of 48 links, worst hold 46.4 ps at FF, worst setup 393.2 ps
  at SS.
- Scan flush: tile 8 of 8 chains, top 144 of 144. Four-state runs: 5 tile and 6 top
  control outputs known. The tile's final checks (``check_placed``, operand latency) and
  ``top-check`` passed.
- ``make views``: both manifests passed and were written at a73c696 (doc/handoff.rst,
  section Views of release 1.2).

Wall time
---------

``logs/times.txt`` of each level. The tile: synthesis 19 s, floorplan 24, global
placement 76, placement 30, tree 80, global route 416, detailed route 982, final 10,
views about 100 s: 29 minutes; its sign-off ran beside the top's stages. The top:
synthesis 29 s, floorplan 13, global placement 303, placement 41, tree 536, global route
471 and 52 (shift), detailed route 2,106, ECO rounds 170, 230 and 169, final 115: 71
minutes; then its sign-off, 3,258 s, with the own checks and the views (top Liberty 138,
155 and 108 s, abstract 20 s) beside it. The make took 2 h 33 min 5 s in all, against the
six hours allowed.
