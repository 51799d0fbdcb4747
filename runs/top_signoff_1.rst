top_signoff_1: the top's first whole sign-off run
=================================================

``signoff run signoff/gmme_top.toml --record -j 8`` on the final top of top_route_3
(commit ab89a17 with this record's configuration as it was then), both modes, SS, TT and
FF. The run started at 04:22 and was still in its drc check (about 80 of 277 windows
done after an hour) and in the shift mode's timing when the session had to close, so it
has no verdict; what it had reported by then, in its own words::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  design       14 of 14 items passed, 108 s
    FAIL  structure    5 of 6 items passed, 122 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_addr[0], cfg_addr[1]
    PASS  bench        15 of 15 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 167 s
    N/A   antenna      the kit has no antenna rules
    FAIL  gatesim      0 of 22 items passed, 330 s
            fail synth/test=workload: fails from seed1, seed2, ones: %Error: gmme_tile.sv:254: Assertion failed in ...
    PASS  rtl          6 of 6 items passed, 529 s
    PASS  mutants      2 of 2 items passed, 716 s
    FAIL  lvs          1 of 3 items passed, 1639 s
            fail gds/cells: 1 cells differ between the GDS and the database: gmme_tile is not drawn as in its library
    FAIL  crossings    7 of 8 items passed, 2266 s
            fail unlisted/func: 128 crossings with no [[crossing]] entry: scan_in[127] (asynchronous) to ...scan_in[7] (core_clk)
    PASS  placement    4 of 4 items passed, 2396 s
    PASS  power        4 of 4 items passed, 2659 s
            note: the power of gmme_tile, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    FAIL  grid         6 of 7 items passed, 2912 s
            fail pins: 250 supply pins are on no net of their kind (global_connect ties cells that were added late): clkroot/VDD, ...
    PASS  electrical   13 of 13 items passed, 3916 s
    PASS  parasitics   3 of 3 items passed, 3922 s
    FAIL  slack        36 of 45 items passed, 3924 s
            fail hold/func/SS: -0.006945 ns (at least 0), u_core_regs.blocks_done[0]$_SDFFE_PN0P_/QN to status_value[2]$_SDFFE_PN0P_/SI; 1 of 13702 endpoints miss
            fail hold/func/FF: -0.005346 ns (at least 0), a_lane_data[633]$_SDFF_PN0_/QN to g_row_reset[1].copy$_DFF_P_/SI; 5 of 13702 endpoints miss
            fail removal/shift/SS: -0.11277 ns (at least 0), core_rst_n to u_core_reset.release_stage[0]$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
            fail hold/shift/FF: -0.005346 ns (at least 0), a_lane_data[633]$_SDFF_PN0_/QN to g_row_reset[1].copy$_DFF_P_/SI; 6 of 13846 endpoints miss
            (and the same at TT)
    PASS  corners      11 of 11 items passed, 3924 s

The slack check's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``) give, as
worst slack in ps (the shift mode's figure is the reset pins' removal check):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - hold misses
   * - func SS
     - +32.2
     - -6.9
     - 1 (``u_core_regs.blocks_done[0]`` to ``status_value[2]``)
   * - func TT
     - +188.3
     - -3.6
     - 1
   * - func FF
     - +257.5
     - -5.3
     - 5 (reset copies beside the tiles, ``a_lane_data[611]``), -1.4 to -5.3
   * - shift SS
     - +763.5
     - -112.8
     - 5 (``core_rst_n`` and ``cfg_rst_n`` into the first stages of their synchronizers)
   * - shift FF
     - +883.0
     - -64.4
     - 9

Causes and what changed since
-----------------------------

* structure: ``cfg_addr`` is a byte address and its two low bits are unread by design.
  The configuration now lists them under ``[[allow]]`` with that reason.
* gatesim: every failure is the tile's shadow-bank assertion, which fired from random
  starts before reset reached the tiles; no run reported a wrong result. The assertion
  now waits for the first reset (runs/rtl_freeze.rst), and the tile's own run passes
  again with that RTL (runs/tile_signoff_2). Not rerun at the top.
* lvs: the platform's ``def2stream.py`` reads the tile's GDS into the layout that
  already holds the kit's cells, and KLayout adds a cell that it reads twice to the
  first copy: every kit cell inside the tile came out with each shape twice (138 of its
  142 cells), and the tile's vias took the shapes of the top's vias of the same name
  (M4 inside the tile grew by 5.6%). ``flow/top/stream.py`` now merges the tile as its
  own cell; a trial stream of this top through it gives a tile cell whose XOR against
  the tile's GDS is empty on every layer. The final stage has not been rerun with it.
* crossings: ``scan_in`` is bounded in the functional SDC, not timed against a clock, so
  the check takes it as asynchronous. It reaches only the chains' scan inputs, which a
  flop takes only with ``scan_en`` high; the configuration now lists it as scheme
  ``other`` in ``func`` with that reason.
* grid: the hand-built clock tree's 125 buffers are dont_touch from the tree stage on,
  and OpenROAD's ``global_connect`` then leaves their supply pins alone. The final stage
  now lifts dont_touch before it connects and fails if a supply pin stays unconnected;
  a trial on this database connected all 250.
* slack, hold: five small misses on scan inputs (SI) in both modes, which the flow's own
  extraction also showed (route.rpt, -6.9 ps at SS). They need a scripted ECO on the
  routed database.
* slack, removal in shift: the reset pins reach the asynchronous resets of their
  synchronizers' stages directly when ``test_mode`` bypasses the synchronizers, and the
  flow repairs with the functional SDC only, where ``test_mode`` is held low, so those
  paths never got delay. They need repair against the shift SDC too.

Not reported before the stop: macros, routing, ir, drc, clocks, sdc, constrained,
exceptions, levels, goals, faults, record.
