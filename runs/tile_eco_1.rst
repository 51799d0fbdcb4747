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
detailed route and the fill: the resizer resizes and swaps threshold on the failing
paths (no new buffer), the resized cells are legalised with every other cell locked,
and only their nets are routed again with every other wire held. Two runs on the same
route.odb:

=====================================  ==========  ==========
                                        margin 5    margin 15
=====================================  ==========  ==========
resizer's own WNS at the end, ps         +6.8
setup WNS at SS after extraction, ps     -2.1        +7.0
hold WNS at FF, ps                       10.1        10.0
resized cells                            3           44
touched nets                             9           93
detailed-route violations, antennas      0, 0        0, 0
stage time                               187 s       276 s
=====================================  ==========  ==========

The resizer times the nets that it changes on its own estimate, which read 8.9 ps better
than the extraction after routing. The stage therefore aims 15 ps above zero, and runs
up to three rounds, each from the last extraction, while setup at SS stays below 5 ps;
here one round was enough. Of the 44 cells, 41 are threshold swaps to SLVT and three are
larger buffers (``place1407`` and ``place1868`` BUFx2 to BUFx3, ``b_edge_data[2]``'s flop
to SLVT). The tile's sign-off was not run on this scratch build; the release make
(runs/top_signoff_11) builds the same tile and signs it off.
