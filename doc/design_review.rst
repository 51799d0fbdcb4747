Gallarate-MME design review
===========================

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the
budgets. Each fault below was shown by a failing case, and the plan was fixed
for it. The last column names the test or run that covers it. A run named
"top: X" is the top testbench run ``+test=X``, "tile: X" the tile
testbench's.

Found sound: the moduli (pairwise coprime, M about 2^125.2), the signed range
at K = 4,096 with every operand at -2^53, int16 products and int32 sums, the
Garner digits and the 128-bit partial, systolic alignment at every tile,
two-cycle forwarding, the shadow swap on back-to-back passes, the cross-tile
setup budget, insertion 230 + 350 <= 595 ps, the tile area at 57%, the pin
counts per edge and the IR-drop split.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - serious
     - A round-robin collector emits (0,0), (0,8), (0,16), (0,24), (0,1) in
       pass 16, and no FIFO of reasonable depth can restore row-major order.
     - The collector takes C residues from chain 0, then C from chains 1, 2
       and 3, one block row at a time.
     - top: workload and top: stalls check every result at its row-major
       position.
   * - DR-2
     - serious
     - With an even read-to-write distance every read meets a write (563
       cycles for 512 residues). With odd L and a strict round-robin, the
       staggered chain starts lock reads onto the writes' banks (about
       13,300 cycles a block at K = 512).
     - Bank s mod B, L odd and not a multiple of B (asserted at elaboration),
       the collector starts a pass only when its first segment waits, write
       priority keeps data after a bubble.
     - top: workload prints block_cycles, held to 16 x (K + 40) by the goal;
       the elaboration check on L.
   * - DR-3
     - serious
     - "Append after the north traffic" built as "send when the north input
       is idle" lets tile (2,c) jump ahead of (1,c) after a one-cycle gap,
       and output (4,0) is folded into (0,0)'s partial.
     - ``tile_row`` input; tile row r forwards exactly 4C x r north residues
       per pass before its own 4C; the collector counts 16C per chain.
     - tile: early, late, gaps and stalls (north traffic early, late and
       gapped, long drain stalls); top: backpressure (long ``res_ready``
       stalls).
   * - DR-4
     - serious at C = 9, 10
     - Banking by column parity puts 288 or 320 words into a 256-word bank
       and leaves the third SRAM unused.
     - Bank s mod B with B = ceil(64C/256), address s div B, L not a
       multiple of B. Neither may L - 64C be, or the read of s = 0 meets
       the last writes of the previous pass at every pass boundary (15
       cycles a block at C = 10 with L = 7); L is 10 and 11 at C = 9 and 10.
     - Elaboration check in the top that a bank holds at most 256 words;
       lint of the top at C = 6, 8 and 10.
   * - DR-5
     - serious
     - A core reset clears the skid buffers while A holds two beats more
       than B. After release A resumes at beat k+2 and B at beat k, the tags
       agree in mid-pass, and every later block is wrong with no error.
     - After a core reset or a tag error each stream discards on its own up
       to its next block start, then joins.
     - top: reset_skid (skid buffers at different counts, then a bit-exact
       block); top: tag_errors.
   * - DR-6
     - minor
     - A core reset while ``res_ready`` is low finds the shadow bank's gate
       closed, and 32 stale residues drain into the next block.
     - Every clock-gate enable includes the synchronized reset.
     - top: reset_drain; tile: reset. Neither bench can single out the reset
       term of the shadow control gate, because the reset also frees the
       reducer, which opens that gate. The four-state gate-level run
       (``make tile-xsim``, ``make top-xsim``) finds every control output known
       after reset at both levels.
   * - DR-7
     - minor
     - With the core held in reset, a cfg reset sets the cfg copy of the core
       state to 'running', and the first core access waits forever.
     - The copy resets to 'in reset', and the interface gives the value
       returned.
     - top: cfg_reset (core held in reset, access in the first cycle after
       the cfg reset).
   * - DR-8
     - minor
     - Tile budgets of output -max 450 ps and input -max 350 ps let the
       launch take 520 ps and the receiver about 600 ps, 1,220 ps in a
       970 ps window, so two tiles pass alone and fail together.
     - Output -max 850 ps, input -max 220 ps, input -min -40 ps, output -min
       0 ps.
     - The cross-tile timing script (``make top-cross-tile``) at SS and FF on
       flat timing of the final top: all 48 neighbour links pass, worst hold
       46.4 ps at FF and worst setup 393.2 ps at SS (runs/top_signoff_6, and
       the same figures in runs/top_signoff_8).
   * - DR-9
     - serious
     - A core reset finds A's skid buffer holding the last beat of block n
       and the first of n+1, and B's only the last of n. A discards up to
       n+2 and B keeps n+1. Modulus, first and last agree, so A of n+2 is
       joined with B of n+1, and every later block is wrong.
     - Two-bit block numbers on both streams, compared at the join. During
       realignment the older stream discards up to its next block start.
     - top: reset_skid (A one block ahead after the reset, d = 1 and d = 3).
   * - DR-10
     - serious
     - Results carried no block marker. A core reset after 200 of 512 results
       of block n, or a tag error that drops block n, makes downstream
       count the next block's output 0 as block n's output 200 or 0, with
       the wrong scales.
     - ``res_first`` and ``res_blk`` on the result stream. Downstream
       abandons an incomplete block at a new ``res_first``.
     - top: stalls and top: tag_errors check both on every result.
   * - DR-11
     - serious
     - The asynchronously cleared synchronizer flops gated the ports and the
       clock-gate enables directly. A reset falling in the setup window of a
       running stager could split a handshake, and an enable changing as an
       ICG's latch closes could cut a clock pulse.
     - Two plain flops after each synchronizer. Only their output feeds
       resets, port gating and clock-gate enables, so assertion is on an
       edge too.
     - top: reset_edge (core reset asserted between edges, ``a_ready`` falls
       only on an edge); sign-off's crossings check.
   * - DR-12
     - minor
     - The top reads the tile as LEF and timing model with no power data,
       so the top's IR-drop run could see only 18,000 cells and two SRAMs
       while the tiles draw nearly all the current.
     - The top's IR-drop analysis must load every tile instance with the
       tile's workload power at its M6 supply pins, and fails if a tile has
       no current.
     - The top's sign-off ir check, which adds each tile instance's own
       sign-off power (11.32 mW, runs/tile_signoff_9 and again in
       runs/top_signoff_6) at its supply pins, in 229.3 mW for the top;
       drop 0.96% on VDD and 0.97% on VSS (runs/top_signoff_6), 0.965% and
       0.966% in runs/top_signoff_8.
   * - DR-13
     - minor
     - After a cfg reset alone the cfg copy of the core state reads 'in
       reset' for two or three cycles, so a STATUS read in the first cycle
       returns the reset value while the core runs with an error flag set,
       and a write is dropped.
     - After a cfg reset, core accesses wait for the copy to refresh (a
       request rises no earlier than the seventh cfg_clk edge after the
       release), then complete normally or with the reset value.
     - top: cfg_reset (core running with a flag set, read in the first
       cycle after the cfg reset).

Top outline
-----------

Five faults of the top's outline were found after release 1.2. The last column names
the runs that cover each; release 1.3 signs the new outline off (runs/top_signoff_10).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - RO-1
     - serious
     - The die places the top 64 times on a 50 um bump array per rail, so each
       copy takes its outline rounded up to 50 um. Release 1.2 (406.0 x
       457.1 um) takes 450 x 500 um; a 375 x 453.5 um outline meets
       170,000 um2 and still takes 400 x 500 um.
     - The outline is held within 400.0 x 450.0 um, eight by nine pad
       sites, 180,000 um2 a copy.
     - ``make top-check`` (items outline and settings.outline, its bad case
       asks for 450 x 500 um): 399.978 x 449.820 um (runs/top_outline_1).
       The integration notes give the array and the placement pitch.
       Sign-off of release 1.3: die_area_um2 179,918 (runs/top_signoff_10).
   * - RO-2
     - serious
     - ``scripts/bump_sources.py`` keeps only pads wholly on the die. Below
       383.0 um wide the VDD column at x = 375 um goes, and below 433.0 um
       tall the VDD row at y = 425 um, which would leave the east half of
       tile column 3 46 to 56 um from its nearest VDD pad.
     - The outline stays at least 383.0 x 433.0 um, and the drop is computed
       with the tiles' currents on each candidate.
     - The floorplan stops below 383.0 x 433.0 um and ``make top-check``
       holds the same bounds; 8 x 9 VDD and 7 x 8 VSS pads, as in release
       1.2. No drop was computed before the route (an estimate of our own
       disagreed with sign-off, runs/top_outline_1). Sign-off's ir on the
       routed candidate: 0.982% VDD, 1.356% VSS (runs/top_signoff_9); on
       release 1.3: 0.982% VDD, 1.360% VSS (runs/top_signoff_10); on
       release 1.4: 0.982% VDD, 1.036% VSS (runs/top_signoff_11).
   * - RO-3
     - serious
     - ``north_gated`` is 23.7 ps behind the tiles with no balance link.
       Delaying the H-tree to meet it moves every other register later, and
       bringing it earlier moves the launch of the B lanes into tile row 0.
     - Never delay the H-tree to meet a late group; judge every change of
       the north strip's clock on flat timing of the B lanes into tile row 0,
       at tile-input edges of at most 40 ps, and judge insertion and port
       skew on extraction after the ECO's clock round.
     - On the routed top of runs/top_signoff_9 ``north_gated`` lies 4.4 ps
       ahead of the tiles on extraction, with its tree unchanged and a
       shorter branch. Release 1.3 (runs/top_signoff_10): ``north_gated``
       4.3 ps ahead and unchanged by the clock round; after it, tile inputs
       within 36.4 ps, insertion 560.2 ps, port skew 36.1 ps, and flat
       timing of the B lanes into tile row 0 within 14.6 ps of the model
       (hold at FF on flat timing at least 14.2 ps there). Release 1.4
       (runs/top_signoff_11): ``north_gated`` 49.0 ps behind the tiles, with
       no link to take out and the H-tree unchanged; tile inputs within
       32.8 ps, insertion 589.7 ps, Liberty against flat within 13.4 ps.
   * - RO-4
     - minor
     - Fixed distances of the flow fill a narrow strip: the ECO's 5 um
       keepout, the 1.08 um core margin and tile halo, the ``cfg_*`` pins on
       the east edge, the H-tree's row-0 buffers 5 um above the tile clock
       pins.
     - These distances are inputs of the strips' sizes, stated beside them.
     - flow/top/settings/floorplan.tcl derives each strip's least size from
       them and from its cells (runs/top_regions_1, runs/top_outline_1);
       global route without overflow in runs/top_outline_1.
   * - RO-5
     - serious
     - Liberty against flat agreed within 14.3 ps in the shift mode at SS,
       and missed by 0.4 ps on scan-out holds in runs/top_signoff_5, never
       traced.
     - Trace it on release 1.2's databases, and run the comparison on the
       first routed candidate.
     - Traced in runs/top_flat_trace_1: the tile's model held only the late
       clock-to-output for hold. Each such arc now has an early twin, and
       the scan-out difference fell from 14.3 to 2.8 ps on release 1.2's
       databases. On the routed candidate it failed at SS, -15.6 ps on setup
       from tile (2, 3) to (3, 3), traced to the half-row clock net of tile
       row 3, coupled to signal wires (runs/top_signoff_9). With that net's
       spacing rule, release 1.3 agrees within 14.6 ps in both modes at SS
       and 11.4 ps at FF (runs/top_signoff_10), release 1.4 within 13.4 and
       11.3 ps (runs/top_signoff_11).

Release 1.4
-----------

Four faults were found after release 1.3, two in the RTL, one in the hand-off views and
one in a written reason. Release 1.4 lays the block out again with the fixes
(runs/top_signoff_11).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - RF-1
     - serious
     - Block 1 starts with a single beat on A (``first`` and ``last`` set)
       against three beats on B, with equal ``blk``. The pair fails the tag
       check, both heads are block starts, d = 0 pairs them again, and the
       check fails every two cycles: both streams stop for good.
     - A tag mismatch between two block starts with the same ``blk``
       discards both, and each stream seeks its next block start
       (interface, Tag check and Realignment; the model's ingress).
     - top: ``tag_starts``, a short pass 0 on A in block 1 and on B in
       block 4; it ends at the watchdog on the RTL before the fix.
   * - RF-2
     - serious
     - In RTL, scan shift opens every clock gate while the chains exist only
       in the netlist, and the collector's assertion fires about 20 shift
       cycles in. The four assertions armed by ``reset_seen`` stay armed.
     - ``scan_en`` clears ``reset_seen`` in the collector, the egress, the
       reconstruction and the tile, and only a reset after the shift arms
       the checks again.
     - top: ``tag_starts`` with ``+scan_shift``, 450 shift cycles at 10 ns
       in test mode with random ``scan_in``, then both resets and seven
       blocks; it fails on the assertion on the RTL before the fix.
   * - RF-3
     - serious
     - The four SDCs of the view folders source the sign-off command's helper
       from the build machine and take every port budget from it, which
       propagates the clocks only in the flow's sessions. A die owner's
       session stops at the second line, or times shift on ideal clocks with
       every budget off by the insertion delay.
     - The views carry copies with ``set_propagated_clock`` and each budget
       tied to a named register, written on the final layout
       (``flow/common/handoff_sdc.tcl``; hand-off views, Constraints).
     - ``make views-sdc-check``: every copy read by ``sta`` alone on the
       delivered netlist and SPEF at SS, within 1 ps of the project SDC's
       slack; ``make views-sdc-check-case`` in CI.
   * - RF-4
     - minor
     - The crossing reason of ``status_write`` and ``status_clear`` said that
       both are held from before the request rises, but they load at the
       edge that may also raise ``status_req``.
     - The reason now names the real one: the core reads them only once the
       synchronized request is seen, under the SDC's one-cycle bound.
     - Sign-off's crossings check on the top (runs/top_signoff_11).
