top_eco_2: the hold ECO with every untouched wire held (copies of top_route_5)
=============================================================================

Why: the ECO of runs/top_eco_1 reworked the whole detailed route and stopped with DRT-1231
after 97 minutes. In OpenROAD 26Q2 the detailed router takes routed nets as a starting
point: its first three passes visit every worker on the die, from the fourth it rips up
any routed net beside a violation, and on write-back it rewrites the wire of every net
that has one (a net's wire type or dont_touch changes nothing). It leaves special nets
alone and reads their special wires as fixed shapes.

Change: ``flow/top/eco.tcl`` with ``scripts/eco_wires.tcl``. In the ECO's own session the
stage snapshots every net's wire and pins, repairs hold (or sources ``ECO_EDIT``), legalizes
only new and changed cells, and makes every untouched routed net special with its wire as
special wires. It then runs the incremental global route (``-allow_congestion``, since
otherwise it strips nets through overflowed cells) and one detailed route of 10 passes,
restores the held nets and compares every held wire opcode by opcode. It fails if a held
wire changed or was stripped, or if any router violation is left, and names the changed
cells beside a violation. Three traps of special nets are handled there: their old guides
stop the router (DRT-0218), so they leave for the route and come back; their pins' stale
access points crash the write-back (``odb::dbITerm::setAccessPoint``), so those are
cleared; and a wire still attached to a special net would be lost, so it is detached
for the route.

Runs: on copies of ``route.odb`` and ``route.spef`` of runs/top_route_5 and of the tile views
of that build, 4 threads, on a machine at a load of about 12:

.. list-table::
   :header-rows: 1

   * -
     - func round
     - shift round
   * - new hold buffers
     - 3
     - 2
   * - nets routed again
     - 6
     - 4
   * - held nets, changed
     - 50,173, 0
     - 50,177, 0
   * - router violations
     - 0
     - 0
   * - hold WNS at SS, before and after (ps)
     - 2.6, 27.5
     - 11.9, 27.5
   * - hold WNS at FF, before and after (ps)
     - 6.1, 11.3
     - 2.7, 13.5
   * - wall time
     - 284 to 410 s
     - 282 to 323 s

A separate session compared ``route.odb`` with the shift round's output: 50,171 nets
identical, 5 with changed pins (the drivers of the new buffers).

A mechanism test with 20 buffers on chosen nets and 4 cells resized (24 cells, 48 nets)
left 2 shorts after 12 min 22 s, both at new buffers whose output pin lies under held M2
wires on every track, and the stage failed as it should, with every held wire unchanged.
The stage cannot move such a cell and retry on its own (a placement blockage made the
incremental global route strip 13 held nets, and a second detailed route in the same
session starts from the first call's model), so a blocked cell is moved by an
``ECO_EDIT``. The held nets' pins keep no preferred access points afterwards; wires and
guides are restored exactly.

Not run: a sign-off run on the ECO's output, and func timing after the shift round. Both
rounds now sit in the chain to the final stage (``TOP_ROUTED := eco_shift`` in
``flow/top.mk``).
