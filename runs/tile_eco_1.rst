tile_eco_1: the tile of the scan-disarm RTL misses setup after routing
======================================================================

The RTL change that disarms the assertions during scan shift leaves the tile's logic as
it was, but synthesis maps it differently: 25,082 cells and 23.7% SLVT against 25,024
and 27.3% at release 1.3's RTL (runs/rtl_freeze.rst). The stock tile flow at commit
1cbaa0c took the new netlist through detailed route in a scratch folder (4 threads, the
detailed route on 8), and setup at SS fell short:

============================  ========  ========
figure at SS, ps               groute    route
============================  ========  ========
setup WNS, flow's estimate      -8.6      -7.3
setup WNS at CTS                -0.9
hold WNS at FF                  11.3      10.1
============================  ========  ========

The worst path runs from ``b_edge_data[2]`` through the B operand's broadcast to the
product register of row 2, column 0: the flop's Q (86.8 ps) drives an XNOR2x2 of fanout
11, then a BUFx3 of fanout 15 and a BUFx2 SLVT of fanout 13 at 80 ps of slew. The
repair before and after the tree stopped short of its 10 ps margin (-0.9 ps at the tree,
-8.6 at global route).

The fix is a setup ECO on the routed database, ``flow/tile/eco.tcl``, run between the
detailed route and the fill. Three forms were tried on the same route.odb before the one
kept:

=====================================  ==========  ==========  ==========  ==========
                                        resize,     resize,     resize,     threshold
                                        margin 5    margin 15   margin 15,  swaps,
                                                                whole       margin 15
                                                                route
=====================================  ==========  ==========  ==========  ==========
resizer's own WNS at the end, ps         +6.8        +6.8        +6.8        +6.8
setup WNS at SS after extraction, ps     -2.1        +7.0        (stopped)   +6.8
cells changed                            3           44          44          28
=====================================  ==========  ==========  ==========  ==========

The first two sized cells up and swapped thresholds, legalised the changed cells with
every other cell locked, and routed the nets on their pins while every other net was held
as special wires, as the top's ECO does. The resizer times the nets that it changes on its
own estimate, which read 8.9 ps better than the extraction in the first run. The second
gave +7.0 ps and no violation by the router's count, but sign-off's routing check on the
tile built from it (``signoff run signoff/gmme_tile.toml`` in the scratch folder, stopped
after it) found 12 violations beside the new routes: Corner_Spacing on M2 (3) and M4 (1),
Lef58EolKeepOut on M3 (6) and Lef58SpacingEndOfLine on M3 (2), among them ``net1407`` and
``net1408`` of the resized ``place1407`` and ``place1408``. The router does not apply those
rules against special wires. The third destroyed only the changed nets' wires and routed
the whole tile from its wires; it stopped after 2 minutes on DRT-1231 (the SE pin of
``g_row[2].g_column[2].u_mac.product[8]``, beside a legalised cell, had no access point).

The kept form swaps thresholds only (``repair_timing -sequence vt_swap``). The kit's
flavours share one layout apart from the implant, so no cell moves and no wire changes,
and the extraction of the routed tile stays valid. It swapped 28 cells, and setup at SS
rose from -7.3 ps to +6.8 ps on the new extraction, where an output path
(``drain_in_ready``) that no swap improves holds it. Hold at FF stayed +10.1 ps. Its first
try applied the swaps in the session that chose them: the incremental global route, which
the resizer needs for its estimates, then rerouted every net on a swapped cell and dropped
67 detailed wires, which sign-off's routing check found open. The stage now chooses the
swaps there and applies them to a fresh copy of the routed database, and its report
session stops on any signal net without a wire.

``signoff run signoff/gmme_tile.toml --only routing,slack,placement`` on the tile built
from it passed: setup +6.9 ps, hold +10.1 ps, no routing violation. The rest of the
tile's sign-off comes from the release make (runs/top_signoff_11).
