tile_place_4: MAC fences
========================

Each MAC now has an exclusive fence with a group, centred in its cell of the 4 x 8
grid and sized to 65% of its members (76 um2 of cells in each of the 32 fences,
64 to 66% full). The fences leave 1.5 um channels between columns and 2.6 um between
rows, and the grid stops short of the east strip and the south band. After detailed
placement all 17,689 members lie inside their fences::

    regions: 32 MAC fences in a 4 x 8 grid, 64 to 66% full
    members inside 17689 outside 0
    setup_wns_ps   -0.8
    setup_tns_ps   -0.9
    Startpoint: drain_out_data[4]$_SDFFE_PN0P_
    Endpoint: drain_out_data[4] (output port clocked by core_clk)

The picture shows the eight columns from west to east where their B lanes enter and
the four rows under their A lanes. The reducer sits in the south band below column 1,
next to the column-0 shadow outputs that it reads, and the output registers line the
south and east edges. Wire length fell by 7%, and setup at SS is met on every internal
path. The longest one is the reducer's first fold (drain_row to u_reducer.low), with
63 ps to spare. The only misses left are two output ports at 0.8 ps. Their registers
sit at the pin, and the budget goes to clock-to-output (56 ps), the polarity
inverter (13 ps), a repeater that global placement left (22 ps) and the port buffer
(30 ps).

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - HPWL (mm)
     - cells
     - SLVT
   * - tile_place_2, no regions
     - -1.4
     - -12.3
     - 91.1
     - 25,207
     - 21.4%
   * - tile_place_4, MAC fences
     - -0.8
     - -0.9
     - 84.2
     - 25,148
     - 21.0%

.. image:: tile_place_4.png

Global placement itself ends at -51.7 ps (``drain_in_ready``) before the repair stage.
Hold (-33.5 ps with ideal clocks) waits for the clock tree, and no global route was
run, so the congestion under the M6 bands is not yet known. The floorplan step now
takes 88 s, most of it in the walk that finds each MAC's cells.
