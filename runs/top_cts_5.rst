top_cts_5: roots along the strips and a lead on the tiles, judged at global route
==================================================================================

On top of top_cts_4 (clock gates copied by 40 um squares), the free registers of the
west, east and north strips were grouped by 100 um stretches of strip, each with a root
of its own reached by repeaters from the centre, and every group of the top's registers
was balanced 15 ps ahead of the tile registers' mean (the global route had read them
10 to 20 ps later than the placement estimate that balances them). As top_cts_4, this
ran in a copy of the flow and is not in the committed flow.

The tree builder then had 18 register groups. At global route, ``make top-clock-check``
at SS::

    top registers, late       531.4    593.2    565.3     61.8
    tile pins, late           333.7    337.5    336.3      3.8
    tile registers, late      525.6    587.5        -     61.9
    PASS insertion: 593.2 ps late (top registers 593.2, tile registers 337.5 + 250.1), limit 595 ps

The top's registers spread over 62 ps in place of 140 (top_route_3) and 114
(top_cts_4). Setup at global route fell to -57.6 ps at SS, on the same 400 um path from
``sequencer_busy`` (clock 564 ps) to ``u_core_regs.busy_q`` in the east strip (clock
482 ps), whose capture clock the east strip's new roots and the lead made earlier. On
the routed top of top_route_3 the insertion limit is met without these changes (528.3 ps
at SS), since extraction reads the clock much faster than the global route's estimate.
