tile_signoff_1: the tile's first whole sign-off run
===================================================

The routed and filled tile of tile_route_2 was run through every check of
``signoff run signoff/gmme_tile.toml --record``, in both modes (``func`` and ``shift``) at
SS, TT and FF. The run passed, and its figures are the tile's rows of
``runs/signoff.csv``::

    PASS  equiv        5 of 5 items passed, 109 s
    PASS  slack        30 of 30 items passed, 122 s
    PASS  crossings    2 of 2 items passed, 128 s
    PASS  coverage     4 of 4 items passed, 151 s
    PASS  bench        15 of 15 items passed, 176 s
    PASS  lvs          7 of 7 items passed, 201 s
    PASS  routing      6 of 6 items passed, 269 s
    PASS  ir           2 of 2 items passed, 505 s
    PASS  gatesim      24 of 24 items passed, 546 s
    PASS  drc          3 of 3 items passed, 744 s
    PASS  mutants      2 of 2 items passed, 750 s
    SIGNOFF PASS gmme_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, goals, faults, record

A first run without ``--record`` had failed only the record check, since
``runs/signoff.csv`` had no row for the tile yet.

.. list-table::
   :header-rows: 1

   * - figure
     - func SS
     - func TT
     - func FF
   * - setup slack (ps)
     - 2.5
     - 44.5
     - 58.5
   * - hold slack (ps)
     - 20.1
     - 10.5
     - 7.0
   * - mean clock arrival (ps)
     - 231.1
     - 170.2
     - 136.0

Shift mode reads 2,865 ps of setup slack at SS and the same hold as ``func``. Skew at the
registers is 49.1 ps, clock-pin slew 46.8 ps and port skew 32.1 ps. Power over the
workload is 11.20 mW (2.30 mW of it in the clock), static IR drop 0.38% (2.6 mV), and
the DRC deck ran on 36 of the die's 72 windows with no marker outside the 12 rules that
stock blocks break too (11,175 markers, not judged). Equivalence compares with
``scan_en`` low only, and 417 of 8,849 compare points rest on 20,000 random cycles
rather than a proof (product bits of the MACs).

Hold at FF, 7.0 ps, is below the 10 ps margin that the flow repairs to and below the
4 to 6 ps that flat timing of a top can read worse. Flat timing of the top measures how
much of it remains.
