tile_signoff_4: sign-off of the rebuilt tile (pass)
===================================================

``signoff run signoff/gmme_tile.toml --record -j 6`` on the tile of runs/tile_route_3,
both modes, 398 s::

    PASS  slack        30 of 30 items passed, 70 s
    PASS  drc          3 of 3 items passed, 388 s
    PASS  lvs          7 of 7 items passed, 73 s
    PASS  rtl          6 of 6 items passed, 356 s
    PASS  gatesim      24 of 24 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 398 s
    figures: synth_cells=25024 die_area_um2=6449.7 core_area_um2=6078.7 cell_area_um2=3671.8
      wire_length_um=1.2877e+05 power_mw=11.145 period_ns=1 setup_slack_ns=0.011458
      hold_slack_ns=0.003595 timed_endpoints=14886 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS gmme_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
      levels, goals, faults, record

The 12 figures replace the first tile's in ``runs/signoff.csv``: setup +11.5 ps (was
+2.5), hold +3.6 ps at FF (was +7.0), cell area 3,671.8 um2 (3,685.9).

Open: hold inside the tile is 3.6 ps, below the 10 ps that the flow repairs to; flat
timing of a top has read hold inside a block 4 to 6 ps worse than the block alone, so the
tile's hold needs a larger margin at its next rebuild. Not done here.
