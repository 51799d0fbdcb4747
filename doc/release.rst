Gallarate-MME release 1.4
=========================

Gallarate-MME computes a 16 x 32 block of an FP64 matrix product exactly with
int8 arithmetic on residues. Release 1.4 is the hardened top ``gmme_top``
(399.978 x 449.820 um on ASAP7, 1.0 GHz at SS, 0.63 V, 100 C) with its 16
copies of the hardened tile ``gmme_tile`` (82.944 x 77.760 um), and the views
that the accelerator's owner needs to place the top 64 times on the die.

The figures below come from ``make -k -j4 signoff SIGNOFF_ARGS="--record -j 12"`` on a
clean checkout, started from an empty build folder at commit b3145f4. It stopped three
times on flow faults that the new layout exposed; each fix was committed and the same
command ran again in the same folder, which kept every stage whose inputs had not changed,
and the last make ran at commit 1b1339c (runs/top_signoff_11).

Changes from release 1.3
------------------------

Release 1.4 mends two faults of the RTL and makes the hand-off SDCs self-contained. Both
levels are laid out again. The outline, the pins, the floorplan, the grid and the pads
are release 1.3's.

- Tag check. A tag mismatch between two block starts with the same ``blk``, which can
  differ only in ``last``, discards both beats, and each stream seeks its next block
  start. Before, realignment paired the two starts again at once and both streams stopped
  until a core reset (Gallarate-MME interface, sections Tag check and Realignment). The
  top testbench's ``tag_starts`` run sends a one-beat pass 0 on A in block 1 and on B in
  block 4, and checks the other five blocks bit for bit.
- Scan shift. In RTL, ``scan_en`` opens every clock gate while the chains exist only in
  the netlist, and the assertions of the collector, the egress, the reconstruction and
  the tile could fire during a shift. ``scan_en`` now disarms them until a reset after the
  shift. The same run with ``+scan_shift`` shifts 450 cycles of random ``scan_in`` at
  10 ns in test mode first, then resets and sends its blocks. Assertions are not
  synthesized, but the tile's synthesis maps differently with the change (25,082 cells
  against 25,024), so the tile is a new layout.
- Tile ECO. The new tile misses setup at SS after detailed route by a few ps, on the
  B operand's broadcast into the multipliers. A setup ECO on the routed tile
  (``flow/tile/eco.tcl``) swaps the threshold of the cells on those paths, which moves no
  cell and no wire (runs/tile_eco_1). In this release it swapped 33 cells and took setup
  from -4.2 ps to +7.6 ps on the flow's extraction.
- Hand-off SDCs. The SDCs in both view folders propagate their clocks and tie each port
  budget to a named register, and read in a plain OpenSTA session without anything from
  the build machine (Gallarate-MME hand-off views, section Constraints).
  ``make views-sdc-check`` reads each in ``sta`` on the delivered netlist and SPEF and
  holds its slack to that of the project's SDC on the same layout.
- The top's clock tree gives a strip group one more repeater when its last hop would
  exceed the clock-net repair's 120 um limit with the jog to the group's root
  (``west_gated`` in this release). A hold round of the top's ECO may start again twice,
  its moved cells eight and then sixteen rows further in, and a round with nothing to
  mend skips the router.
- The interface states several rules that it had left to the RTL: the result index
  s = 4C i + j, the bound on a core request in cfg_clk edges, busy for a dropped block,
  the edge at which ``blocks_done`` counts, the port edges on reset release and with
  ``test_mode`` high, the first core request after a cfg reset, and when ``cfg_clk`` may
  stop. The crossing reason of ``status_write`` and ``status_clear`` in the sign-off
  configuration is corrected.
- Sign-off against release 1.3: setup at SS +28.1 ps (+17.5), hold at FF +10.4 ps
  (+10.3), port skew 38.2 ps at SS (36.1), drop 0.982% / 1.036% (0.982% / 1.360%), power
  228.85 mW (228.15), wire 321,495 um (314,317), insertion 589.7 ps at SS (560.2), skew
  across tiles 12.8 ps (16.1). ``north_gated`` lies 49.0 ps after the tiles' registers
  (4.3 ps ahead in release 1.3) and sets the insertion.

Changes from release 1.2 to 1.3
-------------------------------

Release 1.3 changes the top's outline and clock wiring and the tile's Liberty. The RTL,
the testbenches, the constraints and the tile's layout are release 1.2's.

- Outline and pad sites. The top is 399.978 x 449.820 um (179,918 um2), the largest
  outline on the site and row grid within 400 x 450 um; release 1.2 was 405.972 x
  457.110 um (185,574 um2). On the die's bump array (a 16 um pad a rail on a 50 um grid,
  Gallarate-MME integration notes, section Power) a copy now takes eight by nine pad
  sites, 400 x 450 um, where release 1.2 took nine by ten, 450 x 500 um: 11.52 mm2 for the
  64 copies against 14.40 mm2, 20% less. The strips are sized from their content
  (flow/top/settings/floorplan.tcl, runs/top_outline_1): west 27.648 um, north 21.468 um,
  east 11.178 um, south band 87.360 um. The tile grid, its channels and each port group's
  edge are as before. The pads over the block are as in release 1.2, 72 VDD (8 x 9) and
  56 VSS (7 x 8), and signoff/gmme_top.power.toml is unchanged.
- Pin positions. Every pin keeps its edge and layer. The pins beside the tiles and the
  register port move with the grid, which now starts 27.648 um from the west edge
  (24.768 um) and 87.360 um above the south edge (91.008 um): the west and east pins lie
  3.648 um lower and the north and south pins 2.880 um further east. The top's own scan
  ports (``scan_in[128:143]``) stay at 5.100 to 6.540 um. The A stream's control pins
  stay together level with the north strip (428.364 to 429.228 um, from 432.012 to
  432.876 um) in a new order. The integration notes give every group's position (section
  Pin positions).
- Clock. The H-tree's trunk and row nets have four times the layer's spacing on M4 to M7
  and the half-row nets four times on M4, so that no wire couples to them closely. The
  lower half of the H-tree no longer trails the upper half: the 16 tile clock pins arrive
  within 15.7 ps on the extraction, where release 1.2's spread over 42 ps, and the skew
  across tiles is 16.1 ps at SS (43.8 ps). Insertion to the latest register is 560.2 ps
  at SS (567.2 ps) and 390.8 ps at FF (383.6 ps), against the 595 ps limit.
- ECO. The clock round may move a register group whose only paths below the bound are its
  own, and a hold round that leaves a router violation beside its new cells starts again
  with them eight rows further in (two before).
- The tile's Liberty gives each clock-to-output arc an early twin, so the top reads hold
  out of a tile from the early clock-to-output (runs/top_flat_trace_1). The tile's layout,
  LEF, netlist and pin order are release 1.2's (Gallarate-MME hand-off views, section
  Views of release 1.3).
- Both levels write their GDS with fixed dates, so one commit gives the same GDS bytes.
- Static drop 0.982% on VDD and 1.360% on VSS (0.965% and 0.966%): VSS is worst at a clock
  buffer in the south band below the first row of VSS pads. Power 228.15 mW (229.29 mW),
  wire 314,317 um (314,660 um), 48,708 cells with taps left out (50,044), 10,180 hold
  buffers from the tree stage and 19 from the ECO (11,508 and 16).
- Setup at SS is +17.5 ps (+31.9 ps), on the reconstruction's adder in the south band
  (``u_recon.product_select[5]`` to ``u_recon.add_sum[25]``). The same placement gave
  +27.7 ps in an earlier make that differed only in the half-row nets' rule
  (runs/top_signoff_9); the margin was not won back.

Changes from release 1.1 to 1.2
-------------------------------

- The ECO's clock round balances each group of the top's registers (the tree from one
  root of the tree stage) against the tiles' registers on the routed database's
  extraction, by adding links of about 19.5 ps ahead of a group's root or taking out
  links of its balance chain, at most three a group, within setup at SS and the hold
  that the hold rounds can mend. The tree stage balances on placement estimates, whose
  error differs by up to 45 ps from group to group (runs/top_clock_balance_1). In
  runs/top_signoff_8 the round moved four groups, and every group but ``north_gated``
  (23.7 ps behind) lies within 9 ps of the tiles' registers.
- Port skew at SS is 36.1 ps in both modes (35.8 and 48.3 ps in release 1.1), and hold
  at FF +10.1 ps in both modes (+10.5 ps).
- ``make top-clock-estimates`` times each register group on the final top on the
  extraction and on placement estimates.
- The build is one make without a stop. The die, the floorplan, the grid, the RTL and the
  tile's flow are as in release 1.1, and the tile's sign-off figures are release 1.1's.
  Release 1.1's view folders were not kept, so the checksums of the tile's views were not
  compared with them; doc/handoff.rst gives release 1.2's.

Changes from release 1.0 to 1.1
-------------------------------

- The flow's shift-mode timing sessions time the registers behind the clock gates. The
  kit's ICG views pass falls only while ``scan_en`` holds a gate open, so those
  registers had no clock there, and the shift ECO round never saw them: release 1.0's
  sign-off read +6.8 ps of hold at FF in the shift mode. The flow's copy of the Liberty
  takes the gates' open-arc condition off, and a top session with an unclocked register
  stops (runs/top_hold_census_1).
- The ECO's hold rounds list their endpoints one corner a session, as sign-off times
  them, and a round whose detailed route leaves a violation beside its new cells starts
  again once with those cells moved.
- Hold at FF became +10.5 ps in both modes. The die, the floorplan, the grid and the RTL
  were as in release 1.0, and the tile's LEF, Liberty, netlist and pin-order file have the
  checksums of release 1.0's (its GDS and SPEF were written again and differed; they were
  not compared further).

Delivered
---------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, frozen at commit 62c1396, with the changes listed in runs/rtl_freeze.rst
     - ``rtl/``
   * - constraints of both levels, functional and scan shift modes
     - ``constraints/``
   * - the flow from RTL to GDS, ECO rounds included
     - ``flow/``, driven by ``make``
   * - testbenches, reference model and test cases
     - ``tb/``, ``model/``, ``tests/cases/``
   * - sign-off configurations and the specification's limits
     - ``signoff/``
   * - the tile's views: GDS, LEF abstract, Liberty at SS, TT and FF, pin-order
       file, netlist, SPEF, SDC of each mode
     - ``build/views/gmme_tile`` from ``make views``
   * - the top's views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist,
       SPEF, SDC of each mode
     - ``build/views/gmme_top`` from ``make views``
   * - integration notes, hand-off views, verification and design review
     - ``doc/``

Nothing built is kept in the repository. ``make signoff`` rebuilds both levels
from a clean checkout, runs the sign-off of each and the project's own checks,
and writes both view folders. Each folder's ``MANIFEST.txt`` names the
database and the commit that its files come from (Gallarate-MME hand-off
views, section Manifest and checks).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - result
     - run
   * - ``gmme_tile``
     - SIGNOFF PASS: setup +7.7 ps at SS, hold +10.3 ps at FF, outputs at 15.0 ps
       against 20 ps
     - runs/top_signoff_11
   * - ``gmme_top``
     - SIGNOFF PASS: setup +28.1 ps at SS, hold +10.4 ps at FF in both modes, port
       skew 38.2 ps at SS, drop 0.982% on VDD and 1.036% on VSS, 228.85 mW
     - runs/top_signoff_11

The project's own checks pass on the same databases: insertion 589.7 ps at SS against
595 ps, skew across tiles 12.8 ps, every tile input within 40 ps (worst 32.8 ps), Liberty
within 13.4 ps of flat timing in both modes at SS and 11.3 ps at FF, 48 of 48 links
between tiles, every scan chain flushed, no unknown control output after reset, and the
four hand-off SDCs read by ``sta`` alone with the project SDC's slack. The README's table
gives every target with its figure and run.

Open items
----------

- ``north_gated`` lies 49.0 ps after the tiles' registers on the extraction (4.3 ps ahead
  in release 1.3), with no balance link for the ECO's clock round to take out, and sets
  the insertion at 589.7 ps at SS, 5.3 ps inside the limit. Why its tree came out later
  was not traced.
- The tile's detailed route did not repeat itself between two builds of the same inputs
  (-7.3 and -4.2 ps at SS), and the tile meets setup through its ECO's threshold swaps.
- The make stopped three times on flow faults that the new layout exposed, and was run
  again in the same folder after each fix (runs/top_signoff_11). A make from an empty
  folder at the final commit was not run.
- The VSS drop is 1.036% (1.360% in release 1.3, limit 2%), worst at a clock buffer of
  the reconstruction in the south band below the first row of VSS pads.
- The trees are balanced on placement estimates of the clock wires; the ECO's clock round
  balances the register groups again on the extraction, by whole links of about 19.5 ps.
- The tree stage's hold repair buffers the paths without logic (11,837 buffers in this
  release, runs/top_hold_census_1 on release 1.2). The ECO rounds on the routed database
  correct the groups' clock and the hold that remains.

Known hazards
-------------

The kit's ``fakeram_256x128`` has a typical Liberty view only and an empty
layout. The top times it at every corner with 10% derates, and its GDS holds
an empty SRAM cell, so the paths into and out of the SRAMs, the power, the
IR drop and DRC and LVS inside the SRAM outlines are estimates. The grid's M4
via enclosures stand alone where the SRAM's pins would be.

Four-state simulation runs on the netlists only, because Icarus cannot read
the package's unpacked parameter array (Gallarate-MME verification, section
Four-state check).
