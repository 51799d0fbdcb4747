tile_place_1: scan_en buffered as a chain
==========================================

The first global placements of the full tile (25,040 cells, 2,918 flops) missed
setup at SS by 214 ps, and by 418 ps once ABC mapped for 600 ps. Every failing
path started at ``scan_en``. The port drives the SE pins of all 2,918 scan
flops and the 18 clock gates, and the timing-driven placer's repair had
buffered that net as a chain of about twenty BUFx16f repeaters along its
Steiner tree, one after the other::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: b_out_data[0]$_SDFF_PN0_
      220.0  220.0 v input external delay
       40.8  270.2 v load_slew188/Y (BUFx16f_ASAP7_75t_R)
       47.9  318.1 v load_slew163/Y (BUFx16f_ASAP7_75t_R)
       ...
       42.4 1106.8 v load_slew26/Y (BUFx16f_ASAP7_75t_R)
     -418.1   slack (VIOLATED)

The kit's Liberty sets no fanout limit, so the resizer saw only slew and
capacitance and repaired them by cutting the tree into segments. We now set
a fanout bound of 16 in the flow (not in the SDC) before global placement
and before ``repair_design``. The resizer then splits the loads by location
into a tree of six levels, and the same net reaches its farthest SE pin at
830 ps, 82 ps inside the budget. The reset net, which feeds the synchronous
reset gates, had been buffered as a tree already.

The same runs showed two smaller faults. ABC with a 850 ps target had left the
multipliers and the reducer's first fold near 950 ps even without wires (ABC
reads its own delays about 100 ps short of OpenSTA's), so the target is now
600 ps, which gives 715 ps at zero wire load for the same area. The output
ports missed their 120 ps by up to 38 ps where the register had been placed
mid-tile.

.. list-table::
   :header-rows: 1

   * - global placement
     - WNS (ps)
     - TNS (ps)
     - cells
   * - ABC at 850 ps, no fanout bound
     - -214.6
     - -61,366
     - 25,382
   * - ABC at 600 ps, no fanout bound
     - -418.1
     - -251,240
     - 24,381
   * - ABC at 600 ps, fanout bound 16 (tile_place_2)
     - -25.7
     - -139
     - 24,956

The first of these runs was made on an earlier tile RTL (shadow sums read
through a 32-way mux), and the database of both was overwritten, so no
picture was kept.
