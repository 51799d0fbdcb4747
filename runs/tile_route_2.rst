tile_route_2: global and detailed route, fill and GDS
====================================================

The tile from tile_route_1 was routed on M2 to M6 with the free M6 bands left under
their blockages. Global route found no overflow at the platform's flat adjustment of
0.25, and M6 carries less than 1% of the demand::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              158790         72589           45.71%             0 /  0 /  0
    M3              222052         95133           42.84%             0 /  0 /  0
    M4              169703         27645           16.29%             0 /  0 /  0
    M5              163733         11812            7.21%             0 /  0 /  0
    M6               70152           577            0.82%             0 /  0 /  0
    Total           784430        207756           26.48%             0 /  0 /  0

Global-route parasitics read setup 24 ps worse than the placement estimate, with the
misses on the B operand paths into the multipliers. One round of repair on those
parasitics (63 resized cells, 4 buffers, 48 hold buffers) and an incremental global
route brought setup back to +1.3 ps, which is above the -20 ps floor that the
detailed route requires.

Detailed routing converged in seven iterations with no marker left, and check_antennas
finds nothing (the ASAP7 LEF has no antenna rules)::

    [INFO DRT-0199]   Number of violations = 6835.
    [INFO DRT-0199]   Number of violations = 872.
    [INFO DRT-0199]   Number of violations = 595.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 124194 um.

The figures after routing come from OpenRCX with the platform's rules, read once for
each corner. Setup at SS gained 1.2 ps over global route. The worst path is a B operand
into a product register (2.5 ps), and the output ports keep 15.5 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - TNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - insertion SS / FF (ps)
     - skew SS / FF (ps)
   * - clock tree (placement estimate)
     - 6.2
     - 0.0
     - 23.8
     - 7.9
     - 267.3 / 159.0
     - 54.1 / 35.2
   * - global route, before repair
     - -22.7
     - -192.2
     - 24.0
     - 6.2
     - 273.8 / 164.5
     - 54.5 / 36.7
   * - global route, after repair
     - 1.3
     - 0.0
     - 19.4
     - 5.4
     - 271.4 / 161.3
     - 51.4 / 33.5
   * - detailed route, extracted
     - 2.5
     - 0.0
     - 20.1
     - 7.0
     - 248.2 / 150.0
     - 49.1 / 32.5

Cell area is 3,685.9 um2 (60.51% of the core without taps) against 3,480.7 um2 after
placement. The fill stage then placed 85,077 plain filler cells, and the GDS was
streamed by KLayout with the platform's cell GDS. Every LEF cell found its layout.

.. image:: tile_route_2.png

Detailed routing took 97 minutes on four threads, most of it in the first three
iterations, and pin access ran twice (about 9 minutes in the global route stage and
again in the detailed route). The skew at SS is set by one shift register of MAC (1, 0)
(``shift_in[25]``), which is clocked 15 ps ahead of every other register, and by the
two ungated B valid registers at the south-west corner, which are the latest. Without
the first, the skew at SS would be 34.1 ps.

Sign-off's timing and layout groups were then run on final.odb and final.gds
(``signoff run signoff/gmme_tile.toml --only timing,layout``). Its own extraction gave
the same worst slacks as the flow, and every check that ran passed::

    PASS  slack        30 of 30 items passed, 128 s
    PASS  clocks       10 of 10 items passed, 277 s
    PASS  routing      6 of 6 items passed, 247 s
    PASS  ir           2 of 2 items passed, 296 s
    setup_slack_ns=0.002459 hold_slack_ns=0.006967
    clock_skew_ns 0.0491   port_skew_ns 0.0321   clock_slew_ps 46.8   ir_drop_pct 0.377

The reset makes every register a port register, so the early shift register also sets
the port skew (32 ps against the mean). TT, which the flow does not repair, has 44.5 ps
of setup and 10.5 ps of hold slack. Shift mode passes with 2.86 ns of setup.

A second run with ``--only decks`` passed as well. Its DRC covered 36 of the die's 72
windows, and the 11,175 markers that it found lie in the 12 rules that stock blocks also
break, which sign-off does not judge::

    PASS  lvs          7 of 7 items passed, 115 s
    PASS  drc          3 of 3 items passed, 363 s

The function and logic groups (gate simulation, equivalence, crossings) were not run on
this layout.
