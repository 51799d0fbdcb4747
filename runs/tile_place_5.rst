tile_place_5: removing the placer's repeaters before repair
===========================================================

tile_place_4 missed two output ports by 0.8 ps, and on each of them a repeater that
timing-driven global placement had inserted sat between the polarity inverter and the
port buffer. We tried ``remove_buffers`` ahead of ``buffer_ports``, so that
``repair_design`` and ``repair_timing`` would start from the plain netlist::

    [INFO RSZ-0026] Removed 1383 buffers.
    [INFO RSZ-0034] Found 146 slew violations.
    [INFO RSZ-0035] Found 183 fanout violations.
    [INFO RSZ-0038] Inserted 1187 buffers in 205 nets.
    setup_wns_ps   -20.9
    Startpoint: a_out_first$_SDFF_PN0_
    Startpoint: b_edge_data[11]$_SDFF_PN0_
    Endpoint: g_row[0].g_column[1].u_mac.product[14]$_SDFF_PN0_

The rebuilt trees were worse than the ones global placement had sized with the
placement in view. The output ports lost 20 ps, and the B operand paths into the
multipliers, which had 150 ps to spare, now missed by 7.5 ps. The step was taken out
again, and the rerun gave back the figures of tile_place_4 exactly.

.. list-table::
   :header-rows: 1

   * - placement stage
     - WNS (ps)
     - TNS (ps)
     - cells
   * - tile_place_4
     - -0.8
     - -0.9
     - 25,148
   * - with remove_buffers
     - -20.9
     - -55.8
     - 24,958
   * - rerun without it
     - -0.8
     - -0.9
     - 25,148

The layout does not differ visibly from tile_place_4, so no picture was made. The
output ports are left with no margin. After the clock tree they are timed against the
mean register arrival, so an output register with a clock later than the mean will
miss, and the clock tree stage has to hold those registers early or size their path.
