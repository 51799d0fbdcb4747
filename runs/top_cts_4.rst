top_cts_4: clock gates copied by square, judged at global route
===============================================================

The top_route_3 tree (SLVT buffers, bounded sink clusters, a tree for each channel)
kept its gated registers spread: behind one gate whose registers ran along a strip,
the tree builder made a deep tree, and at global route the north strip's gated
registers ran from 530 to 656 ps late at SS. This run copies each clock gate once more
for every 40 um square that holds at least 8 of its registers (``gate_bin_um`` and
``gate_bin_min`` in flow/top/settings.tcl; a smaller square joins the nearest larger
one), so that each copy drives a small tree beside its registers. Everything else is
as in top_route_3, and the run stopped after global route.

The tree builder then saw 145 gates in place of 69 (76 copies), and the gated groups
came out tight. Late arrivals at SS on the global route (``make top-clock-check`` and
the group listing of the same database)::

    group               registers   top_route_3 (min to max)   top_cts_4 (min to max)
    west_gated                862   516.2 to 623.1              550.7 to 588.5
    north_gated              1552   529.8 to 656.2              542.2 to 593.9
    south_gated              2909   541.0 to 606.2              549.2 to 600.9
    west_free                  38   529.1 to 642.6              529.9 to 643.7
    north_free                 49   562.2 to 616.1              562.0 to 619.8

    tile pins, late           332.3    334.2    333.4      1.8
    tile registers, late      524.3    584.3        -     60.0
    FAIL insertion: 643.7 ps late (top registers 643.7, tile registers 334.2 + 250.1), limit 595 ps

What is left over 595 ps is in the sparse free groups of the west and north strips
(``record_done``, the skew stages' ``out_valid``), whose 38 and 49 registers lie along
400 um of strip: the tree builder's leaves there run long, and ``repair_clock_nets``
adds a buffer on them. They need roots of their own along the strip. The gated groups
also sit 10 to 20 ps later than the tile registers on the global route, where the
balance, made on placement estimates, had them level.

Hold repair after the tree added 4,591 buffers (6,582 in top_route_3). Setup at global
route came out at -26.3 ps at SS (+10.0 in top_route_3), on the 400 um path from
``sequencer_busy`` to ``u_core_regs.busy_q``, whose clocks the copies moved.

The change (a split of each gate's registers by 40 um squares in the clock-gate copy of
flow/top/cts.tcl, small squares joined to the nearest larger one) was made in a copy of
the flow and is not in the committed flow: the signed-off attempt, top_route_3, was
built without it, and the routed top's extraction later read the clock 60 to 90 ps
faster than these estimates (top_route_3), which changes what is worth doing here.
