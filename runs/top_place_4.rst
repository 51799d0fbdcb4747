Top placement 4: the pass record kept at the collector
======================================================

Run 3 showed that registering the collector's reply was not enough, because
``record_valid`` in the north-west corner still fed the collector's ``move``
logic across the tile grid. We now keep a copy of the pass record in the
collector. The sequencer announces each record with a registered
``record_push`` pulse, and the collector captures ``record_mod`` and
``record_blk`` on it, keeps its own ``record_valid`` and clears it with the
pass's last residue. ``record_drop`` reaches the collector through a plain
register one cycle later, which only moves the point before which a dropped
pass can still be discarded. The sequencer's own record flag still closes on
the registered ``record_done``, one cycle after the last residue, so every
shadow bank is free before the next ``last`` is released, as before. Every
signal of the handshake now goes from a flop to a flop, and the pass costs
one cycle more than in the reset tree's run (8,464 cycles a block at
K = 512 against 8,448, and 8,832 allowed).

The flow is that of run 3: a fanout bound of 16 before global placement and
repair, the test pins released from case analysis for ``buffer_ports`` and
``repair_design``, and one tie cell per load.

.. image:: top_place_4.png

Every control path across the die now has room. The placer put the
sequencer's busy flop and ``record_push`` in the south band and
``record_done`` in the north-west corner, so each crossing sits on one side of
its flop with no logic after it::

    u_core_regs.busy_q$_SDFF_PN0_/D              946.9  772.4  174.6 (MET)
    u_collector.pass_mod[2]$_SDFFE_PN0P_/D       938.2  586.4  351.9 (MET)
    u_collector.pass_dropped$_SDFF_PN0_/D        934.7  535.7  399.0 (MET)
    u_collector.record_valid$_SDFFE_PN0P_/D      946.8  475.9  470.9 (MET)
    u_sequencer.record_valid$_SDFFE_PN0P_/D      946.1  115.2  830.8 (MET)
    u_core_regs.blocks_done[15]$_SDFFE_PN0P_/D   946.7  936.0   10.7 (MET)

The worst paths left are inside the reconstruction, all within 2 ps::

    Startpoint: u_recon.u_fold.u_weight.q[53]$_SDFF_PN0_
    Endpoint: u_recon.sum_rows[7]$_SDFF_PN0_
                              -2.0   slack (VIOLATED)
    Startpoint: u_recon.control[0][86]$_SDFF_PN0_
    Endpoint: u_recon.digit_folded[8]$_SDFF_PN0_
                              -1.3   slack (VIOLATED)

No slew, capacitance or fanout limit is broken after repair. Hold with ideal
clocks is worst at FF on the A operand inputs into the skid buffer (13.5 ps,
``a_blk[1]`` to ``u_ingress.u_a_skid.spare_data[135]``). From run 3 on, the
hold figure in the table of runs is the worse of SS and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - reset tree placed
     - run 3
     - run 4
   * - WNS at SS (ps)
     - -210.2
     - -306.0
     - -2.0
   * - TNS at SS (ps)
     - -283.2
     - -349.2
     - -5.5
   * - worst path
     - ``block_open`` to ``STATUS.busy``
     - ``record_valid`` to ``record_done``
     - reconstruction fold
   * - hold WNS at SS, ideal clocks (ps)
     - 34.7
     - 35.0
     - 36.7
   * - hold WNS at FF, ideal clocks (ps)
     - 13.5
     - 7.0
     - 13.5
   * - max slew violations
     - 5,835
     - 1
     - 0
   * - flops
     - 5,743
     - 5,779
     - 5,788
   * - top cell area (um2)
     - 4,773.9
     - 4,854.7
     - 4,828.6

Of the 36 flops added in run 3, 32 came with a change of the reconstruction
RTL made between the two runs. The path from ``block_done`` in the south band to the block counter in the
north-east corner keeps only 10.7 ps. A register on it would add a cycle to
the count, which the specification does not allow for yet. Not checked: the
shift mode, the clock tree (hold here has ideal clocks), routing and the TT
corner.
