top_signoff_2: structure, crossings and gatesim again on the first top (pass but for the pending rows)
======================================================================================================

Why: three of the first run's failures (runs/top_signoff_1) had a cause found and a
change made: cfg_addr[0] and [1] listed under [[allow]], the 128 scan_in crossings of
the func mode listed as scheme other, and the tile's shadow-bank assertion waiting for
the first reset.

``signoff run signoff/gmme_top.toml --only structure,crossings,gatesim --out
build/signoff/top-early`` on the final top of runs/top_route_3 (the first tile, which
the build machine's replacement has since lost). Each of the three passed every item of
its own and failed only on its row in ``signoff/pending``, which the command reports as
"nothing fails under the pending row ... remove the row".

Decision: the three rows are taken out of ``signoff/pending``. The top has since been
rebuilt on a new tile (runs/top_route_4), where the three checks have not run yet.
