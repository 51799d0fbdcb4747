Gallarate-MME release 1.2
=========================

Gallarate-MME computes a 16 x 32 block of an FP64 matrix product exactly with
int8 arithmetic on residues. Release 1.2 is the hardened top ``gmme_top``
(405.972 x 457.110 um on ASAP7, 1.0 GHz at SS, 0.63 V, 100 C) with its 16
copies of the hardened tile ``gmme_tile`` (82.944 x 77.760 um), and the views
that the accelerator's owner needs to place the top 64 times on the die.

The figures below come from one ``make -k -j4 signoff SIGNOFF_ARGS="--record -j 12"`` on
a clean checkout at commit a73c696, from an empty build folder and without a stop, in
2 h 33 min (runs/top_signoff_8).

Changes from release 1.1
------------------------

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
------------------------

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
   * - RTL, frozen at commit 62c1396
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
     - SIGNOFF PASS: setup +10.1 ps at SS, hold +13.4 ps at FF, outputs at 15.1 ps
       against 20 ps
     - runs/tile_signoff_9, again in runs/top_signoff_6, runs/top_signoff_7 and
       runs/top_signoff_8
   * - ``gmme_top``
     - SIGNOFF PASS: setup +31.9 ps at SS, hold +10.1 ps at FF in both modes, port skew
       36.1 ps at SS, drop 0.965% on VDD and 0.966% on VSS, 229.3 mW
     - runs/top_signoff_8

The project's own checks pass on the same databases: insertion 567.2 ps at SS against
595 ps, skew across tiles 43.8 ps, every tile input within 40 ps, Liberty within 14.3 ps
of flat timing in both modes at SS and FF, 48 of 48 links between tiles, every scan
chain flushed, and no unknown control output after reset. The README's table gives
every target with its figure and run.

Open items
----------

- The trees are balanced on placement estimates of the clock wires; the ECO's clock round
  balances the register groups again on the extraction, by whole links. ``north_gated``
  stays 23.7 ps behind the tiles' registers, since its tree has no link to take out, and
  the H-tree's lower half reaches its tiles 15 to 40 ps after the upper half, from a net
  that runs back beside the trunk (runs/top_clock_balance_1).
- The tree stage's hold repair buffers 7,866 endpoints, the paths without logic
  (runs/top_hold_census_1). The ECO rounds on the routed database correct the groups'
  clock and the hold that remains.
- Flat timing reads +3.7 ps of hold at FF into one tile input where the tile's Liberty
  reads +10.5 ps, and Liberty against flat timing passes with 0.7 ps to spare; the cause
  of a 0.4 ps miss on an earlier placement was never traced.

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
