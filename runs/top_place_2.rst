Top placement 2: the tile's own views and repeaters on long nets
=================================================================

This run placed the top on the tile's LEF (82.944 x 77.760 um) and timed it
with the tile's Liberty at SS, so paths into and out of the tiles counted for
the first time. The RTL now had the converter and the egress FIFO, and
``repair_design`` put repeaters at least every 100 um. Clocks are ideal and
parasitics come from placement.

.. image:: top_place_2.png

The long nets of run 1 are repaired: the sequencer to STATUS busy path and
the record handshake no longer appear among the failing paths. The failures
are now the synchronized core reset. The flop at the end of
``u_core_reset`` drives the synchronous reset of every top register and the
port gating of ``a_ready``, ``b_ready`` and ``res_valid`` in one cycle, across
the whole die:

::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    final | 502 | 375 | 506 | 21 | 1 | +0.0% | -197.899 | -5431.1 | -111741.9 | 1922 | b_ready

    Startpoint: u_core_reset.assert_stage[1]$_DFF_P_
    Endpoint: b_ready (output port clocked by core_clk)
                             788.7   data arrival time
                             570.0   data required time
                            -218.7   slack (VIOLATED)

Of the 1,924 failing endpoints, 1,760 start at that flop. The worst are
``b_ready`` (-218.7 ps) and ``a_ready`` (-187.4 ps), whose 400 ps output budget
leaves little for a reset that starts near the east edge, and the B skew
registers in the north-east (-155 ps). The tiles' own reset pins fail too
(-85.7 ps at tile (0, 0)), because the tile model asks for its reset 558 ps
before the clock. Synthesis merged the 16 per-tile reset registers of the RTL
with ``core_active``, so one flop drives all 16 tiles from the east strip.

The rest are logic depth in the reconstruction: ``u_recon.reduce_rows`` is
120 ps short, and the tile's ``drain_out_ready`` pins in tile row 3 miss by
up to 40 ps.

Neither is a placement setting. The reset needs local copies, one register
per region that the tree reaches in a cycle (the RTL already intends that for
the tiles, and synthesis must keep those registers apart), and the
reconstruction's reduction needs another stage.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - WNS (ps)
     - -485.1
     - -218.7
   * - TNS (ps)
     - -8,655.8
     - -134,134.2
   * - worst path
     - sequencer to STATUS busy (wire)
     - core reset to ``b_ready``
   * - worst path not on the reset
     - -131.2 (reconstruction)
     - -120.5 (reconstruction)
   * - hold WNS, ideal clocks (ps)
     - 30.1
     - 32.1
   * - cells (without taps)
     - 33,276
     - 31,404
   * - tiles timed
     - no
     - yes, SS Liberty

The floorplan check (``check_top_floorplan.py --chains``) failed on this
run: 5,097 of 5,100 scan flops are on the top's chains. The three left out
(``block_done``, ``record_valid`` and ``u_core_regs.blocks_done[0]``) were
upsized to SDFHx4 by timing-driven global placement before the chains were
stitched, and the stitching script takes only SDFHx1 to SDFHx3 for scan
flops, so their SI stays on the tie cell.

The TNS grew because the tile Liberty and the new RTL brought the reset
paths into view. Not checked: the shift mode, hold with a clock tree,
the TT and FF corners (the tile has only its SS view so far) and routing
congestion. The target of about -50 ps after placement is not met.
