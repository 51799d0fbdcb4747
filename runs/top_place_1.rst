Top placement 1: first placement on the stand-in tile
======================================================

This was the first run of the top through detailed placement. The tiles were
the stand-in abstract made from the tile's floorplan (81.216 x 77.760 um),
and the tile had no Liberty yet, so paths into and out of the tiles were not
timed. The RTL was an earlier version of the top, without ``gmme_convert``
and ``gmme_egress``. Timing is at SS with ideal clocks and placement
parasitics. In the table of runs the area is that of the top's own cells,
without taps, tiles and SRAMs, and the utilization is that area over the core
outside the macros.

.. image:: top_place_1.png

The placer kept the top's cells in the strips as intended: ingress and skew
along the west and north edges, the register file in the north-east corner,
and the collector, reconstruction and converter above the SRAMs in the south
band. Global placement reported -821.6 ps, almost all of it from the scan
inputs, whose unbuffered port nets crossed the die before repair.

After repair the worst path ran from the sequencer in the north-west corner
to the STATUS busy flop in the north-east corner. The resizer had driven the
whole 94 fF net from one BUFx24 and left 799 ps of wire on it:

::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    final | 235 | 2378 | 310 | 12 | 111 | +0.0% | -470.735 | -8510.2 | -8812.9 | 362 | u_core_regs.busy_q$_SDFF_PN0_/D

     1   94.1   33.4   41.9  100.5 v place12786/Y (BUFx24_ASAP7_75t_SL)
     1    2.3   97.5  799.1  899.6 v place12782/Y (BUFx6f_ASAP7_75t_SL)
                            -485.1   slack (VIOLATED)

The record handshake between the sequencer and the collector, which also
crosses the die, failed the same way (-171.5 ps, 510 ps on one wire). Below
those, the reconstruction's own stages were short by up to 131 ps
(``u_recon.control`` to ``u_recon.reduce_sum``, and ``u_recon.product_digit``
to ``u_recon.add_low``, -116 ps), which is logic depth and not wire.

The fix for the wires is a length limit in repair_design, so that every net
longer than 100 um gets repeaters (``max_wire_length`` in the top's
settings). The reconstruction stages need a deeper pipeline in the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - after repair and detailed placement
   * - WNS (ps)
     - -821.6
     - -485.1
   * - TNS (ps)
     - -182,082.7
     - -8,655.8
   * - hold WNS, ideal clocks (ps)
     - 20.7
     - 30.1
   * - cells (without taps)
     - 32,310
     - 33,276

Not checked in this run: any path through a tile, the shift mode, and
routing congestion.
