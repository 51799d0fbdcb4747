top_signoff_3: lvs, grid, slack and crossings on the routed top of top_route_5 (no verdict)
===========================================================================================

``signoff run signoff/gmme_top.toml --only slack,lvs,grid,crossings -j 12 --out
build/signoff/top-partial`` on the final top of runs/top_route_5, both modes, SS, TT and
FF. This is a run of four groups, so it is no sign-off. The whole run that ``make
signoff`` starts after the top's final stage was stopped at its start in favour of this
one: on this machine drc alone would have run past the end of the session (the first
whole run covered about 80 of 277 windows in an hour, runs/top_signoff_1). In the tool's
own words (2,594 s)::

    FAIL  grid         7 of 8 items passed, 793 s
            fail pending/*: nothing fails under the pending row gmme_top:grid: remove the row
    PASS  crossings    9 of 9 items passed, 1348 s
    FAIL  lvs          7 of 8 items passed, 2314 s
            fail pending/*: nothing fails under the pending row gmme_top:lvs: remove the row
    FAIL  slack        45 of 46 items passed, 2594 s
            fail pending/*: nothing fails under the pending row gmme_top:slack: remove the row
    figures: period_ns=1 setup_slack_ns=0.03585 hold_slack_ns=0.002587
    SIGNOFF FAIL gmme_top (not signed off): 1 passed; failed: grid, lvs, slack; not run: ...

Each of the three failures is the pending row itself: every other item of grid, lvs and
slack passed, so the rows ``gmme_top:grid``, ``gmme_top:lvs`` and ``gmme_top:slack`` leave
``signoff/pending``. What the first top failed on is mended on this one:

- lvs: the tile is drawn as in its library (the GDS merge of ``flow/top/stream.py``).
  The tool's notes: asap7 has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted; the tile is traced to its pins and not checked
  inside (its own run, runs/tile_signoff_5, does that).
- grid: no supply pin of the clock tree is left on no net.
- slack: setup +35.9 ps and hold +2.6 ps over both modes and all three corners, against
  hold -6.9 ps and removal -112.8 ps on the first top. The tool's notes: paths through the SRAM are estimates (typical views
  only), and the tiles are timed by the project's Liberty views, not flat.
- crossings: 9 of 9, so no scan chain of this top ends on a synchronizer's first stage.

Not run here: drc and the other groups of a whole run. A drc-only run (``--only drc -j
14``) was started after this one and had not finished when this record was written.

Decision: the top's open items under sign-off are drc, which has never run to the end,
and a whole run in one go. Hold at +2.6 ps is the smallest margin, and the place to look
if the next run moves.
