Top placement 3: registered busy sources and record_done
========================================================

The placement of the registered core reset tree left two control paths that
cross the die and back in one cycle, and an unbuffered ``scan_en``. Timing is
at SS with ideal clocks and placement parasitics, as in the earlier runs. The
reconstruction RTL changed between these runs as well, so its own paths moved
by a few picoseconds for reasons of its own.

The worst path ran from ``block_open`` in the sequencer (north-west corner)
through the OR of every busy source, which synthesis had built next to the
reconstruction in the south band, and back up to ``STATUS.busy`` in the
north-east corner. It spent 813 ps on three wire segments::

    Startpoint: u_sequencer.block_open$_SDFFE_PP0P_
    Endpoint: u_core_regs.busy_q$_SDFF_PN0_
     1   35.2   65.0  388.0  492.2 v wire8659/Y (BUFx16f_ASAP7_75t_SL)
     1   31.2   48.0  287.5 1050.7 v place6002/Y (BUFx12f_ASAP7_75t_SL)
                            -210.2   slack (VIOLATED)

The second was the pass-record handshake: ``record_drop`` in the sequencer
decided the collector's ``move`` in the south band, and ``record_done`` came
back to ``record_valid`` in the same cycle (-65.4 ps).

We registered each busy source in its own unit (the sequencer, the collector,
and the reconstruction's busy in the top beside the collector) and OR the
three flops in the core registers. Every source now has the same lag, so
``STATUS.busy`` is exactly the old value one cycle later, with no gap at the
handover from the sequencer to the collector or from the collector to the
reconstruction. We also registered ``record_done`` in the collector, which
holds each pass record one cycle longer and costs one cycle a pass (8,464
cycles a block at K = 512 against 8,448).

In the flow, ``buffer_ports`` and ``repair_design`` skip a port that case
analysis holds constant, so ``scan_en`` drove about 5,900 SE pins from the
port (130 ns of slew) and ``test_mode`` was unbuffered as well. The fanout
bound of 16 alone did not change that. ``place.tcl`` now lifts the case
analysis on both pins for the electrical repair and sets it again before
setup repair, and ``repair_tie_fanout`` gives each tie load its own cell,
because one TIEHI drove both reset synchronizers with 3.4 ns of slew.

The busy path and the slews were gone, but the handshake was worse. The
placer put the new ``record_done`` flop halfway between the collector and the
sequencer, and ``record_valid`` still fed the collector's logic across the
tile grid, where no repeater can stand::

    Startpoint: record_valid$_SDFFE_PN0P_
    Endpoint: record_done$_SDFF_PN0_
     1   78.9   29.6   37.7  133.4 v place7289/Y (BUFx24_ASAP7_75t_SL)
     1    1.9   74.9  568.2  701.6 v place7285/Y (BUFx12f_ASAP7_75t_SL)
                            -306.0   slack (VIOLATED)

A registered reply is not enough while the request still runs into logic at
the far end, so the next run moves the record itself to the collector
(top_place_4).

.. list-table::
   :header-rows: 1

   * - figure
     - reset tree placed
     - run 3
   * - WNS (ps)
     - -210.2
     - -306.0
   * - TNS (ps)
     - -283.2
     - -349.2
   * - worst path
     - ``block_open`` to ``STATUS.busy``
     - ``record_valid`` to ``record_done``
   * - hold WNS at SS / FF, ideal clocks (ps)
     - 34.7 / 13.5
     - 35.0 / 7.0
   * - max slew violations
     - 5,835
     - 1
   * - flops
     - 5,743
     - 5,779

The database was overwritten by run 4, so no picture was kept. Not checked:
the shift mode, clock tree and routing.
