top_eco_1: hold ECO on the routed top (failed, stopped by the router)
======================================================================

Why: the first sign-off run of the top (runs/top_signoff_1) missed hold by -6.9 ps (func
SS) and -5.3 ps (func FF) on scan inputs, and removal by -112.8 ps (shift SS) on the
reset pins into their synchronizers, which the flow repairs under the functional SDC
only. ``flow/top/eco.tcl`` repairs one mode a round on the routed database, on the
extracted parasitics of ``route.spef``, with every earlier cell locked.

Repair alone (scratch sessions on route.odb, no routing)
-------------------------------------------------------

``repair_timing -hold -hold_margin 10 -max_buffer_percent 2`` on the extracted top:

.. list-table::
   :header-rows: 1

   * - SDC
     - before (SS / FF hold WNS, ps)
     - endpoints under 10 ps
     - buffers
     - after (SS / FF)
   * - func
     - -6.9 / -5.3
     - 63
     - 47
     - +24.7 / +10.0, setup +32.2 ps at SS unchanged
   * - shift
     - -120.3 / -66.3 (removal at the four synchronizer stages)
     - 11
     - 17
     - +28.2 / +10.5; removal +39.8 ps (core) and +56.4 ps (cfg)

So the resizer repairs removal as it does hold. The same session's figures differ a
little from sign-off's (-120.3 against -112.8 ps on the core reset), since the new nets
carry no wire until extraction.

A multi-mode session (``read_sdc -mode`` with ``define_scene`` for func and shift at SS
and FF) was tried first: the port budgets of the signoff SDC helper, taken at the mean
clock arrival when the SDC is read, came out at 0 ps, and the func scenes reported no
constrained path at all, so the rounds stay one SDC a session.

The func round with routing (make top-eco)
------------------------------------------

47 buffers and 63 changed cells, legalised with a 9.1 um largest move. The detailed
route then reworked the whole top rather than the touched nets (8 threads)::

    [INFO DRT-0157] Number of guides:     381521
    [INFO DRT-0199]   Number of violations = 804.        0th iteration, 40 min 13 s
    [INFO DRT-0199]   Number of violations = 722.        1st iteration, 43 min 0 s
    [ERROR DRT-1231] Pin u_recon.sum_above\[2\]$_SDFF_PN0_/SI does not have access point
    Error: eco.tcl, 104 DRT-1231

It stopped 97 minutes in, in the 2nd iteration, and wrote no database. The first route of
the whole top took 37 min 37 s for its 0th iteration and 7,677 s in all
(runs/top_route_3), so a round of this ECO costs about a full detailed route, and the
two rounds about four hours.

Decision: neither round is in the chain to the final stage (``TOP_ROUTED := route`` in
``flow/top.mk``); the top's second sign-off run is on the detailed route of
runs/top_route_3, with its hold and removal misses open. Since an ECO costs a route
anyway, the repair belongs before the detailed route: the global-route stage then also
needs a hold repair against the shift SDC (in a session of its own, on the repaired
global route), and a hold margin that covers the 15.2 ps by which extraction read the
worst hold below the global route's (+8.3 to -6.9 ps at SS, runs/top_route_3). Not done yet.
