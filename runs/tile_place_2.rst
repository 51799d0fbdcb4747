tile_place_2: timing met, MACs not laid out as addressed
========================================================

With the fanout bound the tile reached detailed placement at SS with the 5% derates
and 30 ps of setup uncertainty, 1.4 ps short on a few output ports and clean
everywhere else. The 57% core held: 3,489 um2 of cells in 6,091 um2, 21.4% of the
cells in SLVT. Buffering the ports added 124 input and 122 output buffers, and
setup repair resized 224 cells (200 of them by threshold swap)::

    setup_wns_ps   -1.4
    setup_tns_ps   -12.3
    hold_wns_ps    -32.7
    Startpoint: a_out_data[24]$_SDFF_PN0_
    Endpoint: a_out_data[24] (output port clocked by core_clk)

The worst paths are the output ports, which have 120 ps from the clock to the pin.
Each goes from the register's QN through the polarity inverter and the port buffer,
about 60 + 17 + 25 ps, so a register a few microns from its pin uses up the budget.

The picture colours the registers of each MAC column, with all other cells in grey.
The columns are not where their B lanes enter. Most MAC registers are packed into
the eastern half and the south, with the multiplier logic spread over the western
half, and the reducer (white) sits east of the middle. The timing is met, but the
arrangement is one the placer found and not the plan's: A lanes along the rows, B
lanes down the columns. The long operand and shadow wires it implies would also meet
the accumulator banks under two thirds of M6 at routing. The next run therefore gives
each MAC a region at its grid position.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
   * - global placement
     - -25.7
     - -139
     - -50.9
     - 56.96%
   * - detailed placement
     - -1.4
     - -12.3
     - -32.7
     - 57.28%

.. image:: tile_place_2.png

Hold is reported before the clock tree with ideal clocks and is not repaired at
this stage. No global route was run, so routing overflow is not known.
