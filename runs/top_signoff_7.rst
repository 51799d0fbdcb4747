top_signoff_7: clock gates timed in shift, hold listed one corner a session
==========================================================================

Two makes of ``make -k -j4 signoff SIGNOFF_ARGS="--record -j 12"`` in the project's
checkout on the 15-core machine of runs/top_signoff_6:

============ ======== =================================================================
make         commit   outcome
============ ======== =================================================================
2            6648472  from an empty build folder: the tile built and signed off, the
                      top built through its clock ECO round and stopped in the
                      functional hold round with one router violation
3            8035fd6  in the folder that make 2 left: the ECO rounds again, the final
                      stage, both sign-offs, the own checks and the views
============ ======== =================================================================

A make at 435f948 (make 1), started from an empty folder to record one make without a
stop, was ended by hand in the top's global route when the causes below were found; its
tile had passed sign-off with the figures of runs/tile_signoff_9.

What changed
------------

runs/top_hold_census_1 gives the reasons. Sign-off read +6.8 ps of hold at FF in the shift
mode on the top of runs/top_signoff_6, where the flow's last ECO round had read +11.3 ps.

- Commit 6648472: the flow's unpacked Liberty takes the ``when`` condition off each ICG
  cell's open ``combinational_fall`` arc (``flow/common/liberty.py``, 90 arcs in 9 files),
  so that a gate held open by ``scan_en`` passes the rise and the registers behind it are
  timed in the flow's shift sessions. A top session stops when a register has no clock
  (``check_clocked_registers``). The ECO's hold rounds list their endpoints from one
  session a corner (``flow/top/hold_list.tcl``), as sign-off times them.
- Commit 8035fd6: an ECO round whose detailed route leaves a violation beside its new
  cells starts again once from its input, in a session of its own, with those cells two
  rows towards the core's centre (below).
- Commit ccde20f, between them, changed no input of a stage: the Liberty fix's cases in
  ``make test`` and the census (``make top-hold-census``).

Make 2: the functional ECO round
--------------------------------

Every stage up to the ECO ran as in runs/top_signoff_6: the tile gave the same sign-off
figures, and the top's tree stage the same 7,866 hold endpoints and 11,488 buffers (the
Liberty fix changes nothing under the functional SDC, where SE is held at 0). The shift
hold repair at global route, which now sees the gated registers, found 7 endpoints and
added 9 buffers (6 and 7 before), so the placement and the route differ a little from
runs/top_signoff_6. The clock round delayed the same 5 port registers. The functional
round listed 5 endpoints at SS and 17 at FF, one corner a session, and added 29 buffers;
its detailed route left one violation after ten passes::

    eco: violation of net17773 eco_hold_func_net_16 at 18571 277776 18635 277794 beside eco_hold_func_16 at 18360 277560
    eco: violation of net17773 eco_hold_func_net_16 at 18571 277776 18635 277794 beside eco_hold_func_17 at 18360 277290
    Error: eco.tcl, 429 eco: 1 detailed-route violations and 0 changed held wires after the func round

a short on M2 between a held net and the net between two new hold buffers, which stand in
the west strip beside their endpoint. Commit 8035fd6 makes such a round start again once.
On make 2's databases, in a scratch folder, the second attempt routed clean; make 3 then
did the same in the build folder.

ECO rounds of make 3
--------------------

============================== ========= =============== ==============
figure                         eco_clock eco_func        eco_shift
============================== ========= =============== ==============
new cells                      7         29              5
endpoints or registers treated 5         17              3
endpoints listed at SS, FF     n/a       5, 17           2, 3
nets routed again              11        46              7
hold at SS after, ps           n/a       +17.3           +17.3
hold at FF after, ps           n/a       +10.5           +10.5
router violations              0         1, then 0       0
wall time                      183 s     543 s (2 tries) 220 s
============================== ========= =============== ==============

The hold figures after each round are the stage's own, with both corners loaded; the
lists come from one session a corner. The functional round's second attempt moved
``eco_hold_func_16`` and ``eco_hold_func_17`` two rows south and routed clean. The shift
round's FF list held ``u_recon.u_convert.fine_ones[3]/SI`` at +6.5 ps, the worst hold of
runs/top_signoff_6's sign-off, and the two reset removal checks of ``u_core_reset`` at
-2.1 ps. Wire length came out at 314,684 um (314,646 in runs/top_signoff_6).

Sign-off
--------

``signoff run signoff/gmme_top.toml --record -j 12`` (signoff 1.6d) in make 3, 3,880 s::

    PASS  placement    4 of 4 items passed, 688 s
    PASS  grid         7 of 7 items passed, 1217 s
    PASS  parasitics   3 of 3 items passed, 1742 s
    PASS  electrical   13 of 13 items passed, 1742 s
    PASS  slack        45 of 45 items passed, 1743 s
    PASS  corners      11 of 11 items passed, 1743 s
    PASS  power        4 of 4 items passed, 1847 s
    PASS  drc          3 of 3 items passed, 2408 s
    PASS  ir           2 of 2 items passed, 2850 s
            note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the 840 points of power.sources
    PASS  lvs          7 of 7 items passed, 2995 s
    PASS  macros       11 of 11 items passed, 3077 s
    PASS  clocks       16 of 16 items passed, 3384 s
    PASS  exceptions, constrained, sdc
    PASS  routing      6 of 6 items passed, 3880 s
    figures: ... power_mw=229.3 period_ns=1 setup_slack_ns=0.031882 hold_slack_ns=0.010493 timed_endpoints=28197 ...
    SIGNOFF PASS gmme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's sign-off passed in both makes (27 passed) with the figures of
runs/tile_signoff_9. Slack by mode and corner from sign-off's figures:

========== ========== ========== ========== ========== ========== ==========
mode       setup SS   hold SS    setup TT   hold TT    setup FF   hold FF
========== ========== ========== ========== ========== ========== ==========
func       +31.9 ps   +17.3 ps   +182.4 ps  +14.1 ps   +248.9 ps  +10.5 ps
shift      +773.5 ps  +17.3 ps   +849.1 ps  +14.1 ps   +889.7 ps  +10.5 ps
========== ========== ========== ========== ========== ========== ==========

In runs/top_signoff_6 hold at FF was +10.4 ps in the functional mode and +6.8 ps in the
shift mode, on the endpoint that the ECO had not seen. Drop (``scripts/ir_map.py`` on
sign-off's voltage tables, 0.7 V): VDD worst 6.8 mV (0.96%) at (237.5, 86.7) um in the
south band, VSS worst 6.8 mV (0.97%) at (223.5, 443.3) um in the north strip, as in
runs/top_signoff_6. Maps: runs/top_signoff_7_ir_vdd.png and runs/top_signoff_7_ir_vss.png.
Layout picture of the final top: runs/top_signoff_7.png.

Own checks
----------

Run by make 3 beside the top's sign-off, every check and its bad case:

- ``make top-clock-check`` (final top, ``eco_shift.spef``): insertion 567.2 ps at SS (top
  registers 567.2, tile registers 297.7 + 254.3) and 383.6 ps at FF against 595 ps, tile
  skew 43.8 ps at SS and 41.0 ps at FF against 100 ps.
- ``make top-tile-inputs``: 2,016 tile pins within 40 ps at SS in both modes.
- ``make top-flat-compare``: func within 13.5 ps at SS and 10.7 ps at FF, shift within
  14.3 ps at SS (hold at ``scan_out[96]``) and 10.7 ps at FF, against 15 ps: PASS. With
  the gated registers now timed in the shift sessions, the shift tables hold 12,165
  endpoints.
- ``make top-cross-tile``: 48 of 48 links, worst hold 46.4 ps at FF, worst setup 393.2 ps
  at SS.
- Scan flush: tile 8 of 8 chains, top 144 of 144. Four-state runs: 5 tile and 6 top
  control outputs known. ``check_placed`` on the final tile 24 passed, ``top-check`` 18
  passed, operand latency 7 passed.
- ``make views``: both manifests passed at 8035fd6. The tile's database was written by
  make 2 at 6648472, whose tile inputs are those of 8035fd6.

Noticed: flat timing reads +3.7 ps of hold at FF into ``b_in_data[58]`` of tile (0, 3),
where the tile's Liberty reads +10.5 ps (the crossing row of the comparison, within its
15 ps). Hold at that tile input is thinner in flat timing than sign-off shows.

Commit c7d9c2e, after make 3, changes ``check_clocked_registers`` to ask for each
register's active edge (runs/top_hold_census_1). It only stops a session. Run on make 3's
routed database (``eco_shift``) through ``flow/top/hold_list.tcl`` in both modes at SS and
FF, it passed in all four sessions (``clocks: all 5788 registers see their active clock
edge``), and each session's worst hold and setup equalled sign-off's figures above to
0.1 ps.

Wall time
---------

========= ======== ============================ ===================================
make      commit   wall time                    what ran
========= ======== ============================ ===================================
2         6648472  1 h 41 min 51 s              from an empty folder to the stop in
                                                the functional ECO round
3         8035fd6  1 h 23 min 6 s               the ECO rounds, final, both
                                                sign-offs, own checks, views
========= ======== ============================ ===================================

Stage times (``logs/times.txt``). The tile: synthesis 20 s, floorplan 27, global
placement 68, placement 23, tree 82, global route 407, detailed route 1,128, final 9,
views about a minute: 29 minutes, its sign-off about 5 minutes beside the top. The top:
synthesis 22 s, floorplan 10, global placement 279, placement 42, tree 553, global route
515 and 59, detailed route 2,405 (7 passes), ECO rounds 183, 543 and 220, final 148; its
sign-off 3,880 s, with the own checks and views beside it. One make at 8035fd6 from an
empty folder adds up from these parts to about 2 h 57 min: the tile's 29 minutes, the
top's 83 to its final database and the top's sign-off. That make has not been run in one
go.
