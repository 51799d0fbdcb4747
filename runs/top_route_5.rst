top_route_5: the top on the tile of tile_route_4, stages on 12 threads
======================================================================

Why: the build machine was replaced and the build lost, and the tile was rebuilt with a
larger hold margin (runs/tile_route_4), so the top was rebuilt on the new tile's views.
The top's stages now run on 12 threads (``TOP_THREADS`` in ``flow/top.mk``), since they
run one after another with nothing beside them; top_route_4 ran on 4 (8 in detailed route).

Started by ``make -k -j2 signoff SIGNOFF_ARGS="--record -j 12"`` at commit fc9f61d, from
an empty build folder, once the tile's views existed. Stage times
(``build/gmme_top/logs/times.txt``)::

    synth 54 s, floorplan 22 s, global 596 s, place 77 s, cts 623 s, groute 5461 s,
    groute_shift 76 s, route 5266 s, final 161 s

Figures from the stage reports (SS setup, FF hold, ps)::

    stage    cells    cell area um2  utilization  setup SS  hold FF
    place    33,166   110,907.3      60.37%       -7.3      (34.3 worst)
    cts      41,719   111,696.6      60.80%       +11.2     +6.2
    groute   48,212   112,174.4      61.06%       +9.4      +19.3
    route    48,212   112,174.4      61.06%       +35.8     +6.1 (+2.6 at SS)

Global route: 0 overflow (``Total ... 0 / 0 / 0``), 376,736 um. Clock on the global
route's estimate at SS: top registers 503.3 to 643.4 ps (mean 550.2, 5,708 registers),
tile pins' registers 535.2 to 546.9 (16 tiles).

The functional repair at global route took 5,461 s, nearly all of it in hold repair, which
found 7,854 endpoints under its 25 ps margin and ended at +19.3 ps at FF. The shift session
took hold and removal from -64.9 to +34.6 ps at SS and from -25.4 to +25.3 ps at FF with
10 cells, as in top_route_4.

Layout picture at global route: runs/top_route_5_groute.png (the 16 tiles, the west and
north strips, the two SRAMs in the south band).

Detailed route (12 threads): 6,947 violations after the first pass (15 min 47 s), then
745, 358 and 30; three M3 spacing and short violations against VSS (two at the west edge
near x = 8.5 um, one in the south band) lasted through the stubborn-tile passes and were
gone at the 43rd iteration: 0 violations, 311,202 um of wire.

On the extracted parasitics hold is +2.6 ps at SS and +6.1 ps at FF: the global route's
estimate had read +34.6 and +19.3, so extraction reads hold up to 32 ps worse at the top
than the estimate the 25 ps repair margin was chosen on (15.2 ps in top_route_3).

``make top-final`` (fill, GDS with the tile's GDS merged): 161 s, 1,982,018 filler cells,
a GDS of 237 MB. Layout picture of the final top: runs/top_route_5.png.

``make top-clock-check`` on ``route.spef`` (late, with the 5% derate)::

    group                       min      max     mean   spread
    top registers, late       454.0    581.6    512.7    127.7
    tile pins, late           259.2    276.8    269.5     17.6
    tile registers, late      472.8    527.9        -     55.2
    PASS insertion: 581.6 ps late (top registers 581.6, tile registers 276.8 + 251.2), limit 595 ps
    PASS tile_skew: 17.6 ps across the 16 tiles (late 17.6, early 16.7), limit 100 ps
    (FF) PASS insertion: 416.2 ps late (top registers 416.2, tile registers 207.9 + 156.4), limit 595 ps
    (FF) PASS tile_skew: 14.4 ps across the 16 tiles (late 14.4, early 13.0), limit 100 ps

The insertion limit is met on the routed top with 13.4 ps to spare; the latest register
is ``u_ingress.b_head[130]`` in the north strip. The global route's estimate had read
643.4 ps, 62 ps slower than extraction.

Own checks on this top (``make own-checks``, started by ``make signoff``):
``check_top_floorplan`` 18 of 18 (channels 9.792 to 9.984 um, 516 pin pairs, SLVT 8.9% of the cells at floorplan),
``SCAN PASS 144 of 144 chains`` (gate level, every tile), ``XSIM PASS: 6 control outputs
of gmme_top known for 128 cycles after reset``, and each bad case failed as it should.

Flat timing (``make top-flat`` at SS and FF: all 16 tile netlists with their SPEF, 480 s
and 7.5 GB a flat session, about 100 s a model session) and its comparisons::

    SS: endpoint setup (clock) worst -16.4 flat, -16.4 on the model, largest diff -1.6
        endpoint hold  (clock) worst -20.6 flat, -20.6 on the model, largest diff +12.1
        crossing setup (clock) largest diff -13.4; crossing hold (clock) -13.3
        384 of 30961 slacks differ by more than 15 ps, all set_max_delay bounds on the
        scan ports (-249.8 ps at scan_out[64])
    FF: endpoint hold (clock) worst -30.3 both; largest clocked diff -11.3;
        the same 384 bounds differ by up to -156.3 ps
    compare_flat: FAIL
    cross_tile: 48 of 48 neighbour links, PASS (worst hold 80.1 ps at FF, tile (2, 1) to
        (3, 1) on b; worst setup 397.6 ps at SS)

The tables are taken with CRPR off, as in top_route_3; the endpoint misses they show
(setup -16.4 ps at SS on ``a_ready``, hold -20.6 ps at SS and -30.3 ps at FF on the
collector's spare registers) are the same flat and on the model, and the sign-off run's
own timing, which has CRPR, is the judge of them (runs/top_signoff_3). Every clocked slack
agrees within 15 ps; the scan-port bounds do not, for the reason in signoff/pending.
