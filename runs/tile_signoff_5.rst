tile_signoff_5: sign-off of the tile with the larger hold margin (pass)
======================================================================

``signoff run signoff/gmme_tile.toml --record -j 12`` on the tile of runs/tile_route_4,
started by ``make signoff`` (``SIGNOFF_ARGS="--record -j 12"``) beside the top's first
stages, both modes, 489 s::

    PASS  placement    4 of 4 items passed, 32 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  crossings    2 of 2 items passed, 113 s
    PASS  slack        30 of 30 items passed, 134 s
    PASS  lvs          7 of 7 items passed, 222 s
    PASS  gatesim      24 of 24 items passed, 432 s
    PASS  mutants      2 of 2 items passed, 484 s
    PASS  drc          3 of 3 items passed, 489 s
    figures: synth_cells=25024 die_area_um2=6449.7 core_area_um2=6078.7 cell_area_um2=3761.6
      wire_length_um=1.2986e+05 power_mw=11.262 period_ns=1 setup_slack_ns=0.010308
      hold_slack_ns=0.014792 timed_endpoints=14886 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS gmme_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
      levels, goals, faults, record

(The other 16 passing groups are left out above: lock, size, equiv, bench, electrical,
parasitics, coverage, corners, routing, exceptions, constrained, clocks, sdc, power, ir,
rtl.)

The 12 figures replace those of runs/tile_signoff_4 in ``runs/signoff.csv``: setup +10.3 ps
(was +11.5), hold +14.8 ps at FF (was +3.6), cell area 3,761.6 um2 (3,671.8).

Decision: the hold margin inside the tile (own-gmme_tile:hold_margin) is met; the row
leaves ``signoff/pending``.
