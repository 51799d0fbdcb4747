top_cts_6: the top with clock leaves, a denser grid and quick hold repair (stopped at global route)
===================================================================================================

Why: the top's first whole sign-off (runs/top_signoff_4) failed clocks, ir and electrical.
This run is the first top built with the fixes of commits 72b79d1 to 1b609dd, on the tile
views of runs/tile_route_5 (with the arcs of commit 985fbdb, without derates):

- settings by stage (``flow/top/settings/*.tcl``);
- the supply grid's M7 at 5.4 um a net and M8/M9 at 6.25 um, and a VDD pad row at
  y = 425 um (72 VDD pads, ``signoff/gmme_top.power.toml`` regenerated);
- leaf buffers under every register tree that the tree builder left unclustered, each
  leaf at most 16 sinks, 45 um of span and 12 fF of pin load: 418 leaf buffers in 25
  trees;
- hold repaired to 20 ps at the tree and 15 ps at global route (from 10 and 25);
- every ``repair_design`` with a 20% slew margin.

Run: ``make top-final`` from the floorplan at commit 57a4506 (12 threads). Stage times::

    floorplan 19 s, global 644 s, place 75 s, cts 712 s, groute 860 s, groute_shift 110 s

What worked
-----------

Hold repair is no longer the long pole. The tree's repair found 6,205 endpoints under
20 ps and inserted 4,682 buffers (7,212 for 2,932 endpoints at 10 ps in top_route_5); the
global route's then found 12 endpoints to mend and the shift session 4. The global-route
stage took 860 s against 5,461 s, and the whole stage from the tree to the detailed route
about 28 minutes against 100. Global route: 0 overflow, 386,962 um.

                      top_route_5      top_cts_6
    tree hold repair  2,932 / 7,212    6,205 endpoints / 4,682 buffers
    groute hold       7,854 / 465      12 buffers
    groute stage      5,461 s          860 s
    groute hold FF    +19.3 ps         +15.0 ps
    groute setup SS   +9.4 ps          -106.1 ps
    utilization       61.06%           61.01%

What stopped it
---------------

The route stage's gate refused the detailed route::

    Error: route.tcl, 124 route: setup WNS -106.1 ps at SS after global route is below the -20.0 ps floor

The worst path runs from ``sequencer_busy`` in the west strip to ``u_core_regs.busy_q`` in
the east strip, about 900 ps of data across the die. Its launch clock arrives at 642 ps
and its capture clock at 501 ps on the global route's estimate: the global route's own
``repair_clock_nets`` had put ``max_length13668`` (BUFx16f) on a long branch of the west
strip's tree after the tree was balanced, and the leaf behind it (``clkbuf_leafcut_94``,
one register) then took 62 ps.

The tree's spread on placement estimates, per clock-gate subtree (``probe``, a script
outside the repository, on ``cts.odb``): the group roots put each group's mean within
9 ps of the tiles' 527.0 ps, but inside the groups the subtrees ran from 472 ps (the skew
stages' gates, one level deep) to 584 ps (``u_ingress.u_a_skid`` spare gate, 136 registers
along the west strip): 471.4 to 591.3 ps over the top's 5,708 registers.

Tile inputs at global route (estimates): ``core_rst_n`` of tile (0,3) at 111.4 ps, at the
end of a 90 um wire from ``place10371`` (BUFx4f), and ``a_in_data[12]`` of nine tiles at
41.7 to 44.0 ps, each behind a chain of top buffers in the channel. ``repair_design
-slew_margin 20`` run again on that database repaired neither: the resizer holds a net to
its driver's slew limit, and a tile input's 40 ps limit is the load's.

Fixes for the next run (commits 145cf39 and later)
-------------------------------------------------

- Leaves balanced inside each group: every leaf but the group's latest gets BUFx4f
  buffers ahead of its driver until it is within 6 ps of that one; then the group root
  brings the group to the tiles. A scratch run of the tree stage on this run's placement
  (``TOP_BUILD_DIR`` pointing at a copy) put each group's leaves within 15 to 20 ps, with
  2,701 delay buffers ahead of 682 leaves, and setup +10.0 ps after the tree's repair.
- ``repair_clock_nets`` at the tree (120 um, before the balance) in place of the global
  route.
- ``flow/top/tile_inputs.tcl``: a tile input whose estimated slew is over 32 ps gets a
  buffer of its own 2 um out in the channel. Tried on this run's global route: 14 inputs.
