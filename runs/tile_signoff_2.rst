tile_signoff_2: the signed-off tile again, with the assertion flag in its RTL
============================================================================

The tile's shadow-bank assertion now waits for the first reset (runs/rtl_freeze.rst).
The change reaches no net, so the routed tile of tile_signoff_1 is kept, and
``signoff run signoff/gmme_tile.toml`` ran again on it with the changed RTL, in both
modes at SS, TT and FF::

    PASS  structure    6 of 6 items passed, 56 s
    PASS  equiv        5 of 5 items passed, 343 s
    PASS  slack        30 of 30 items passed, 592 s
    PASS  rtl          6 of 6 items passed, 738 s
    PASS  bench        15 of 15 items passed, 790 s
    PASS  coverage     4 of 4 items passed, 791 s
    PASS  gatesim      24 of 24 items passed, 957 s
    PASS  drc          3 of 3 items passed, 1369 s
    PASS  mutants      2 of 2 items passed, 1409 s
    PASS  record       14 of 14 items passed, 0 s
    figures: ... setup_slack_ns=0.002459 hold_slack_ns=0.006967 ...
    SIGNOFF PASS gmme_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures equal tile_signoff_1's (setup +2.5 ps at SS, hold +7.0 ps at FF, IR drop
0.38%), and the record check finds them within 2% of ``runs/signoff.csv``. The rtl check
proves the final netlist equal to the changed RTL.
