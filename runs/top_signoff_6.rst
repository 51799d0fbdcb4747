top_signoff_6: both levels from an empty build folder, one make a fix
=====================================================================

``make -k -j4 signoff SIGNOFF_ARGS="--record -j 12"`` on a new build machine (15 cores,
47 GB and a 24 GB swap file), from an empty build folder. It took three makes, each
stopped by a fault of the flow that the next commit fixed:

============ ======== =================================================================
make         commit   outcome
============ ======== =================================================================
A            877c4b9  the tile built and signed off; the top stopped in its tree stage
B            b524733  both levels built, own checks passed; the top's sign-off found
                      two misses and was stopped at 2,300 s
C            cea4a9e  SIGNOFF PASS at both levels, own checks and views passed
============ ======== =================================================================

A ran in a second clone of the repository, B and C in the project's checkout, C in the
build folder that B left: only the stages whose inputs' content had changed ran again.

Rail stacks
-----------

Commit 877c4b9 caps the top grid's M2-to-M7 stacks at 4 cut columns
(``add_pdn_connect -max_columns``). The full stacks put an M3 landing 0.522 um wide
across 14 vertical M3 tracks at every rail crossing under an M7 strap
(runs/top_grid_probe_1), and in runs/top_signoff_5 the detailed route spent two
thirds of its 2 h 44 min on 4 to 6 M3 spacing violations between signal nets and VSS.
The placement changes with the grid, since the placer reads the router's congestion.
Detailed route of make B on 14 threads, from the router's log:

========== =========== =========== ============
pass       violations  wall time   peak, GB
========== =========== =========== ============
0          7,012       9 min 17 s  20.3
1          628         13 min 04 s 21.1
2          430         4 min 58 s  21.3
3          4           3 min 21 s  21.3
4 to 6     1, 1, 0     37 s        21.3
========== =========== =========== ============

The stage took 2,050 s (route.log: 31 min 20 s in the router), against 9,828 s, 60
passes and a 47.7 GB peak in runs/top_signoff_5. Make C repeated it pass for pass
(2,187 s, with CI running beside it). Setup at SS came out at +32.4 ps on the route
stage's extraction (+25.3 ps before). Sign-off's ir reads 0.96% on VDD and 0.97% on VSS (below).

Tree stage (make A)
-------------------

The top's tree stage stopped in ``repair_clock_nets``::

    [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'clk_south_gated_hop_0' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net clk_south_gated_hop_0

With the new placement the south band's gated registers centre at y = 47.7 um, so the
hand-built hop from the channel above tile row 3 down to their root was 126 um, over the
120 um limit of the clock-net repair, which cannot buffer a held net. Commit b524733
gives such a drop a repeater in the band's top row (``flow/top/cts.tcl``, south
groups only when the drop is over the limit). The stage then passed; the south gated
group has 3 repeaters, the other groups are as before.

Sign-off of make B
------------------

The top's sign-off of make B failed two items before it was stopped::

    FAIL  slack        43 of 45 items passed, 1037 s
            fail hold/func/FF: -0.004178 ns (at least 0), g_row_reset[1].copy$_DFF_P_/QN to a_lane_mod[59]$_SDFF_PN0_/SI; 2 of 13702 endpoints miss, by 0.005673 ns in all
            fail hold/shift/FF: -0.004178 ns (at least 0), [the same path]
    FAIL  clocks       15 of 16 items passed, 1733 s
            fail port_skew/func/SS/core_clk: 0.053392 ns (at most 0.05), u_ingress.u_a_skid.spare_valid$_SDFF_PN0_/CLK at 0.4317, mean 0.4851; 2 of 900 port registers over

Hold. The functional ECO round had reported a repair to +10.4 ps (``repair_timing
-hold``, 2 buffers), and its own extraction afterwards read -4.2 ps at FF on the same pin,
as sign-off did. In a scratch session on the routed database with its SPEF, the pin read
-4.18 ps; ``repair_timing -hold -verbose`` then changed no cell and ended at +20.72 ps on
that pin: the resizer times its repair on its own wire estimates, not on the parasitics
that the session read. Commit 43dd1c3 replaces the repair in both hold rounds by chains of
hold buffers ahead of the endpoints that the extraction puts under the 10 ps margin, sized
at the buffer's fast-corner delay and held to the pin's setup slack at SS. New cells stand
5 um back from the core's edge, where a first try put a buffer among the west ports' hold
chains and the router could not reach it past the held wires.

Port skew. The west strip's free group is balanced on placement estimates of the clock
wires and came out 53 ps ahead of the mean once extracted. The same commit adds an ECO
round ahead of the hold rounds: every register on a port path that the extraction puts
more than 40 ps ahead of the mean arrival at SS gets delay buffers on its clock pin
(``BUFx4f``, about 12 ps each), as long as its launch paths have the setup slack. The
round takes the mean with sign-off's own helper (``/opt/signoff/sdc.tcl``) and found the
same 485.1 ps and 53.4 ps as sign-off.

ECO rounds of make C
--------------------

============================== ========= =========== ==============
figure                         eco_clock eco_func    eco_shift
============================== ========= =========== ==============
new cells                      7         28          6
endpoints or registers treated 5         17          2
nets routed again              11        45          7
hold at SS before/after, ps    -14.4     -14.4/+18.0 -6.5/+35.2
hold at FF before/after, ps    -8.6      -8.6/+10.4  -4.9/+11.3
setup at SS, ps                +32.4     +32.4       +775.3 (shift)
router violations              0         0           0
wall time                      146 s     223 s       110 s
============================== ========= =========== ==============

Figures from the stages' reports on their own extraction. The clock round delayed
``a_ready``, ``record_done``, ``u_ingress.a_head_valid``, ``u_ingress.b_head_valid`` and
``u_ingress.u_a_skid.spare_valid`` (48.9 to 60.4 ps ahead of the mean) by one or two
buffers each, out of 1,015 registers on port paths.

Sign-off
--------

``signoff run signoff/gmme_top.toml --record -j 12`` (signoff 1.6d) in make C, 3,364 s,
in the tool's own words (notes left out but for ir)::

    PASS  lock, size, structure, design, bench, equiv, coverage, gatesim, rtl, placement, mutants
    PASS  grid         7 of 7 items passed, 674 s
    PASS  parasitics   3 of 3 items passed, 1180 s
    PASS  electrical   13 of 13 items passed, 1181 s
    PASS  slack        45 of 45 items passed, 1181 s
    PASS  corners      11 of 11 items passed, 1181 s
    PASS  crossings    9 of 9 items passed, 1299 s
    PASS  power        4 of 4 items passed, 1422 s
    PASS  clocks       16 of 16 items passed, 1989 s
    PASS  constrained, exceptions, sdc
    PASS  macros       11 of 11 items passed, 2322 s
    PASS  ir           2 of 2 items passed, 2559 s
            note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the 840 points of power.sources
    PASS  lvs          7 of 7 items passed, 2726 s
    PASS  drc          3 of 3 items passed, 3062 s
    PASS  routing      6 of 6 items passed, 3364 s
    PASS  levels, goals
    figures: ... power_mw=229.3 period_ns=1 setup_slack_ns=0.032385 hold_slack_ns=0.006766 timed_endpoints=28197 ...
    SIGNOFF PASS gmme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's sign-off passed in all three makes (27 passed in makes B and C, 26 in A, where
the lock was not compared), with the figures of runs/tile_signoff_9: the rebuilt tile is
the same.

Drop (``scripts/ir_map.py`` on sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``,
0.7 V): VDD worst 6.8 mV (0.96%) at (237.5, 86.7) um in the south band, VSS worst 6.8 mV
(0.97%) at (223.5, 443.3) um in the north strip. Maps: runs/top_signoff_6_ir_vdd.png and
runs/top_signoff_6_ir_vss.png.

========================= ==================== ====================
figure                    top_signoff_5        top_signoff_6
========================= ==================== ====================
setup at SS               +25.3 ps             +32.4 ps
hold                      +6.2 ps              +6.8 ps
drop, VDD / VSS           1.12% / 0.91%        0.96% / 0.97%
power                     229.41 mW            229.30 mW
wire length               319,823 um           314,646 um
detailed route            9,828 s, 60 passes   2,050 s, 7 passes
========================= ==================== ====================

Own checks
----------

Run by make C beside the top's sign-off, every check and its bad case:

- ``make top-clock-check`` (final top, ``eco_shift.spef``): insertion 566.5 ps late at SS
  (top registers 566.5, tile registers 297.7 + 254.3) and 383.6 ps at FF against 595 ps,
  tile skew 43.8 ps at SS and 41.0 ps at FF against 100 ps.
- ``make top-tile-inputs``: 2,016 tile pins within 40 ps at SS in both modes.
- ``make top-flat-compare``: func within 13.5 ps at SS and 10.7 ps at FF, shift within
  14.3 ps at SS (hold at ``scan_out[96]``) and 10.7 ps at FF, against 15 ps: PASS. The
  pending row for it left.
- ``make top-cross-tile``: 48 of 48 links, worst hold 46.4 ps at FF, worst setup 393.2 ps
  at SS.
- Scan flush: tile 8 of 8 chains, top 144 of 144. Four-state runs: 5 tile and 6 top
  control outputs known. ``check_placed`` on the final tile 24 passed, ``top-check`` 18
  passed, operand latency 7 passed (2 cycles on every lane).
- ``make views``: both manifests passed, the top's at cea4a9e and the tile's at b524733.

Stage wall times
----------------

From the stage logs (``logs/times.txt`` of each level). The tile, in make B: synthesis
22 s, floorplan 40, global placement 75, placement 24, tree 80, global route 436,
detailed route 998, final 9, views about 60 s; its sign-off then took about 5 minutes
beside the top. The top: synthesis 30 s, floorplan 10, global placement 301, placement
49, tree 558, global route 474 and 37, detailed route 2,050 (make B); ECO rounds 146,
223 and 110 s, final 105 s (make C). The top's sign-off took 3,364 s, with the own
checks and the views beside it.

========= ============================ ==========================
make      from                         wall time
========= ============================ ==========================
A         21:10 to 21:50 UTC           40 min, stopped in the tree stage
B         21:57 to 00:08 UTC           2 h 11 min, stopped in sign-off
C         00:08 to 02:04 UTC           1 h 55 min (``real 115m30s``)
========= ============================ ==========================

Makes B and C took 4 h 06 min together. One make at cea4a9e from an empty folder adds up
from these parts to about 2 h 35 min: the tile's 29 minutes, the top's 68 to its final
database and the top's sign-off. That make was not run.

Not done in this run: the tree stage's hold repair still works on placement estimates
(7,866 endpoints, 11,488 buffers in ``cts.log``), and the trees are still balanced on
placement estimates of the clock wires. The ECO's clock round corrects the port
registers only.

Layout picture of the final top: runs/top_signoff_6.png.
