top_route_4: the top on the rebuilt tile, hold and removal repaired in the shift mode before detailed route
===========================================================================================================

Why: the top's first sign-off run missed removal by -112.8 ps in the shift mode and hold
by -6.9 ps in func (runs/top_signoff_1), and an ECO on the routed top cost a whole
detailed route (runs/top_eco_1). The global-route stage now repairs hold with a 25 ps
margin (``groute_hold_margin_ps``, covering the 15.2 ps by which extraction read hold
below the global route), and a second session (``ROUTE_STEP=global_shift``) repairs hold
and removal under the shift SDC before the detailed route.

``make top-final`` on the tile views of runs/tile_route_3. Global route with the
functional repair (``groute_func.rpt``), 2,529 s::

    setup_wns_SS_ps   9.2      hold_wns_SS_ps   45.9
    setup_wns_FF_ps   227.9    hold_wns_FF_ps   23.6
    core_clk_top_SS_ps    501.0 to 665.3, mean 547.9 (5708 registers)
    core_clk_tiles_SS_ps  534.0 to 547.0, mean 537.1 (16 tiles)

Shift session (``groute_shift.rpt``), 40 s::

    before_hold_wns_SS_ps  -68.9    after_hold_wns_SS_ps  45.9
    before_hold_wns_FF_ps  -27.9    after_hold_wns_FF_ps  25.1
    shift_hold_cells       10

So the shift mode's removal and hold misses are repaired at global route with 10 cells.
The top registers' latest arrival of 665.3 ps at SS is a global-route estimate, which
earlier read the clock 60 to 90 ps slower than extraction (runs/top_route_3); it is above
the 595 ps insertion limit and has to be measured on the routed top by ``make
top-clock-check``.

The detailed route (8 threads) was in its 39th iteration with 4 violations left when
this record was written (``build/gmme_top/logs/route.log``); it has no result yet, and
neither the final stage nor the sign-off run has been run on this top.
