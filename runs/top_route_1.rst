top_route_1: the top with upright SRAMs, through its clock trees and global route
================================================================================

The floorplan stands the SRAMs upright (top_cts_2 gives the cause), which makes the
south band 91 um and the die 406.0 x 457.1 um. The top was placed again on it
(top_place_6), given the clock trees of flow/top/cts.tcl (top_cts_3), and routed
globally with repair (this record). The picture is ``runs/top_cts_3.png``.

Placement read -8.3 ps at SS with ideal clocks. The miss is one path of about 400 um,
from ``sequencer_busy`` in the north-west corner to ``u_core_regs.busy_q`` in the east
strip, whose repeaters left 790 ps of slew on one wire; the stages after the tree
repair it.

The tree balanced every group of the top's registers to the tile registers within
18 ps at SS::

    cts: at SS, tile registers 547.6 ps, west_gated 542.8, west_free 541.5, north_gated 546.9,
         north_free 564.7, south_free 550.5, east_free 537.0, grid_free 539.0, south_gated 539.8
    [INFO RSZ-0032] Inserted 2584 hold buffers.

After legalization the clock-tree stage ended at -15.5 ps of setup at SS and -34.2 ps of
hold at FF. Global routing needed its extra iterations and then found no overflow, with
4.2% of the resources used and almost nothing on M7::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2210184        206571            9.35%             0 /  0 /  0
    M3             2612276        165114            6.32%             0 /  0 /  0
    M4             2123887        109188            5.14%             0 /  0 /  0
    M5             1989179         36993            1.86%             0 /  0 /  0
    M6             1751273         10226            0.58%             0 /  0 /  0
    M7             1890397           115            0.01%             0 /  0 /  0
    Total         12577196        528207            4.20%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - top registers SS (ps)
     - tile registers SS (ps)
   * - clock tree (placement estimate)
     - -15.5
     - 19.3
     - -34.2
     - 458.6 to 684.3
     - 545.1 to 550.3
   * - global route, before repair
     - -81.4
     - 20.6
     - -78.7
     - 465.8 to 689.6
     - 556.1 to 561.8
   * - global route, after repair
     - 8.1
     - 20.6
     - 9.6
     - 465.8 to 689.6
     - 556.1 to 561.8

The arrivals are the midpoints of early and late. The repair on global-route parasitics
resized 299 cells and added 243 hold buffers; the design holds 41,854 cells, 14,607 of
them buffers, and cells and macros together cover 60.8% of the core.

``make top-clock-check`` on the clock-tree database, with placement parasitics, the
SDC's driving cell on the port and the 5% derates (late)::

    tile pins, late           466.8    489.3    477.9     22.5
    tile registers, late      643.3    723.7        -     80.4
    FAIL insertion: 878.0 ps late (top registers 878.0, tile registers 489.3 + 234.4), limit 595 ps
    PASS tile_skew: 22.5 ps across the 16 tiles (late 22.5, early 18.3), limit 100 ps

The insertion limit is missed by the H-tree itself: the port to the tile pins takes
467 to 489 ps late at SS, against the plan's 230, on eight buffer stages of 30 to 60 ps
each and the wire estimate of M5. The latest top registers (up to 878 ps) sit on a
handful of flops whose clock wires kept 430 to 555 ps of slew; repair_clock_nets at the
start of the routing stage shortened four of them.

Two slew misses remain after global route (``wire19548/A`` at 451 ps and the clock pin
of ``g_tile_reset[13].copy`` at 431 ps, against 320).

Flat timing
-----------

``make top-flat`` ran at SS and FF on the globally routed top (its netlist written from
``groute.odb``), with the top's parasitics estimated from placement and each of the 16
tiles as its final netlist and SPEF; the same session then ran with the tile's Liberty.
A flat session took 8 to 11 minutes and 7.5 GB. ``make top-flat-compare``::

    SS  endpoint  setup  clock   11980       -55.7        -55.7          -0.6  a_ready$_SDFF_PN0_/D
    SS  endpoint  hold   clock   12001       -82.6        -82.6          -9.4  u_collector...u_spare_gate.u_icg/ENA
    SS  crossing  setup  clock    3208        -0.1         27.5         +53.1  ...u_tile/b_in_data[1]
    SS  crossing  hold   clock    3208         6.2         16.4         +33.3  ...u_tile/a_in_first
    SS  crossing  setup  bound     256       386.2        282.8        +254.0  ...u_tile/scan_in[1]
    FF  crossing  setup  clock    3208       364.4        377.8         +21.6  ...u_tile/drain_out_ready
    FF  crossing  hold   clock    3208       -66.3        -51.0         +19.8  ...u_tile/b_in_data[5]
    compare_flat: FAIL

The model agrees with flat timing within 0.6 ps of setup and 9.4 ps of hold on the
top's own endpoints, but reads up to 53 ps optimistic on paths that cross a tile pin,
against the 15 ps limit. The views are written at ideal input transitions, while at the
top the tile pins see about 70 ps on the clock and up to 100 ps on data. A scratch pair
of views written at 70 ps on the clock and 60 ps on every other input, read in place of
the flow's, changed little::

    SS  crossing  setup  clock    3208        -0.1         25.4         +50.9  ...u_tile/b_in_data[1]
    SS  crossing  hold   clock    3208         6.2         33.6         +49.3  ...u_tile/b_out_data[5]
    3939 of 30961 slacks differ by more than 15 ps   (6799 with the flow's views)

So the transitions explain only part of the difference, and the rest is not explained
yet. The scan-port bounds differ by construction (up to 254 ps), since a
``-ignore_clock_latency`` bound cannot be carried into a model that folds the tile's
insertion delay into its arcs.

With placement parasitics both runs also read misses that the flow's own report on
global-route parasitics does not (setup -55.7 ps at SS, hold -127.3 ps at FF on a
collector skid register); those parasitics leave the clock spans on the M5 estimate.

``make top-cross-tile`` on the flat tables passes every one of the 48 neighbour links::

    worst hold at FF: 42.0 ps, tile (1, 0) to (2, 0) on b
    worst setup at SS: 397.8 ps, tile (2, 0) to (1, 0) on drain_ready
    cross_tile: 48 of 48 neighbour links, PASS
