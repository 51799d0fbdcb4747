tile_route_3: the tile rebuilt from the committed RTL, detailed route on 8 threads
===================================================================================

Why: the build machine was replaced and its build folder lost, so the tile that
runs/tile_signoff_1 signed off (built from the netlist of the RTL at commit 62c1396) no
longer exists. ``make tile-views`` rebuilt the tile from the committed files, that is
from the RTL with the plain ``reset_seen`` flag (runs/rtl_freeze.rst), whose netlist
differs from the first tile's (runs/tile_signoff_3). The detailed route now runs on 8
threads (``TILE_ROUTE_THREADS`` in ``flow/tile.mk``); the other stages stay on 4.

Stage times (``build/gmme_tile/logs/times.txt``), on the new machine::

    synth 19 s, floorplan 25 s, global 54 s, place 26 s, cts 75 s, groute 276 s,
    route 863 s, final 7 s, views 4 + 7 + 25 + 25 + 28 s

Figures from the stage reports::

    synth cells 25,024; cells 27,000; cell area 3,671.8 um2; utilization 60.40%
    groute: setup WNS +0.7 ps (SS), +53.5 (FF); hold +25.3 (SS), +8.8 (FF)
    route:  setup WNS +13.4 ps (SS), +58.8 (FF); hold +24.7 (SS), +4.7 (FF); 0 DRC violations

``make tile-target-checks`` on the final tile: insertion 271.2 ps and skew 29.0 ps at SS,
161.0 and 19.0 ps at FF (limits 350 and 80); operand latency 2 cycles on every lane; 24
of 24 placement checks passed (SLVT 22.4% of cells, 86.6% of M6 tracks free, 114 pin
pairs matched on the LEF).

Decision: this tile replaces the first; its views feed the top (runs/top_route_4). The
layout picture was not redrawn for this run.
