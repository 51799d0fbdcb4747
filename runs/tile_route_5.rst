tile_route_5: the tile with a 30 ps bound on its outputs
========================================================

Why: the tile's outputs each drive a neighbour's input across a channel, and that input's
limit in the tile Liberty is 40 ps. The tile SDCs now give every output
``set_max_transition 30`` at the 4 fF of ``set_load`` (commit 80ca96e), so that the channel
and the neighbour's own wire to its port buffer keep 10 ps. The stamps rebuilt the tile
from global placement. The views were then written once more after commit 985fbdb
(``flow/tile/views.tcl``), whose Liberty arcs carry no derate, so that the top derates them
once (below).

Run: ``make tile-views`` at commit 80ca96e on 4 threads (8 in detailed route), beside the
top's work. Stage times (``build/gmme_tile/logs/times.txt``)::

    global 152 s, place 51 s, cts 131 s, groute 845 s, route 2999 s, final 15 s,
    views 8 + 14 + 53 + 50 + 54 s

The detailed route took 2,999 s against 2,244 s in tile_route_4, on a machine that also
ran two helpers' OpenROAD sessions.

                      tile_route_4     tile_route_5
    cells             28,232           28,198
    cell area um2     3,761.6          3,759.5
    utilization       61.88%           61.85%
    route setup SS    +8.4 ps          +8.2 ps
    route hold FF     +13.8 ps         +11.0 ps
    DRC violations    0                0
    SLVT share        21.4%            21.4%

The placement's repair found 2 slew and 2 fanout violations (4 buffers in 4 nets); no output
port buffer was resized, since every output met 30 ps on placement estimates (24.6 ps at
most on the extracted tile of tile_route_4). Mean clock arrival at the registers: 222.3 ps
at SS.

Liberty without derates
-----------------------

A flat timing run of the top (``scripts/flat_timing.tcl``, on copies of the top of
top_route_5) showed the tile model's arcs carrying the tile SDC's late derate: the arc
from tile (2,1)'s clock to ``scan_out[5]`` read 272.9 ps in the model and 258.6 ps flat at
SS, and the top's early derate came on top of it, so hold through a tile read up to
17.2 ps optimistic. ``flow/tile.mk`` now writes the views SDC without
``set_timing_derate`` and ``flow/tile/views.tcl`` puts the derates back only for the setup
and hold values it takes again from derated timing (252 pin arcs, 13.7 to 37.7 ps from the
model's own at SS).

Sign-off of this tile: runs/tile_signoff_6.
