top_signoff_4: the first whole sign-off run of the top (SIGNOFF FAIL)
=====================================================================

The routed top of runs/top_route_5, filled and streamed again by the final stage of
commit 1c432c6, which redraws the supply grid's V6 arrays (below). Three runs of
``signoff`` 1.6d on it, each with its own output folder:

- ``signoff run signoff/gmme_top.toml --only drc -j 8 --out build/signoff/top-drc``
  (4,414 s, alongside the whole run);
- ``signoff run signoff/gmme_top.toml --record -j 14``, every group in both modes at SS,
  TT and FF (8,012 s), with ``signoff/pending`` as at commit 78baebd;
- ``signoff run signoff/gmme_top.toml --only drc --seed 1 -j 12 --out
  build/signoff/top-drc-seed1``, another draw of windows, after signoff/pending had lost
  its drc row (2,438 s).

Layout picture of the final top (``flow/common/image.tcl`` and ``flow/top/picture.py``):
runs/top_signoff_4.png. The placement and routing are those of runs/top_route_5.

The V6 arrays of the supply grid
--------------------------------

A first whole run on the top of runs/top_route_5 as streamed in that run was stopped
in its groups before drc, because of what the kit's deck showed by hand. The deck that
an earlier drc-only run had written (``build/signoff/top-drc/drc/deck.drc``) was run
with KLayout on the 215 windows that run had cut, outside ``signoff``, as a probe and
not as a result. Beside markers of the rules that stock blocks break, and markers at the
windows' cut edges, it found 2,631 of ``V6.S.1-2-3`` (V6 cuts 34 nm apart where the deck
wants 45 nm) in rows along the strips. They are the 21,723 vias
``via6_7_544_36_1_8_66_66`` of pdngen's stacks from the M2 rails to the M7 straps: eight
32 nm cuts at a 66 nm pitch. The M6-to-M7 cut pitch of ``flow/top/settings.tcl`` reaches
only the connects that name M6 and M7, not a stack that passes through them.

The final stage (``flow/top/finish.tcl``) now replaces each of them with six cuts at
78 nm inside the same M6 and M7 enclosures, so no metal moves and no signal wire is
touched, and stops if a V6 array below 45 nm is left. Its log::

    finish: 21723 supply vias via6_7_544_36_1_8_66_66 redrawn as via6_7_544_36_1_6_78_78
    finish: 21723 supply vias redrawn from 1 via definitions with V6 cuts under 0.045 um apart
    final: 222 s

The stage was rerun alone (``make build/gmme_top/final.odb``). The same change in
``flow/top/pdn.tcl`` would have rebuilt the top from its floorplan.

drc
---

The drc-only run, in the tool's own words::

    FAIL  drc          3 of 4 items passed, 4414 s
            fail pending/*: nothing fails under the pending row gmme_top:drc: remove the row
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 378 of the die's 1886 windows; --seed draws others
            note: 337406 markers lie in 20 rules that stock blocks break too, and are not judged

Its other items passed: 0 wires, vias or pins of the database missing from the GDS, 0
cells differing, and the deck's 258 rules with ``drc_violations`` = 0. The only failure is
the pending row itself, which then left ``signoff/pending`` (commit 1c432c6). The whole
run, started before, still read the row and failed drc on it in the same way.

The second draw, after the row had left, in the tool's own words::

    PASS  drc          3 of 3 items passed, 2438 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 378 of the die's 1886 windows; --seed draws others
            note: 347016 markers lie in 20 rules that stock blocks break too, and are not judged

The two draws together are no check of all 1,886 windows; how far they overlap was not
counted.

The whole run
-------------

In the tool's own words (notes shortened to the failing groups')::

    PASS  lock, size, structure, design, bench, equiv, coverage, gatesim, rtl, mutants
    PASS  crossings    9 of 9 items passed, 1251 s
    PASS  grid         7 of 7 items passed, 2125 s
    PASS  placement    4 of 4 items passed, 2167 s
    PASS  lvs          7 of 7 items passed, 4053 s
    FAIL  electrical   11 of 13 items passed, 4889 s
            fail slew/func/SS: 5 pins over; worst g_tile_row[2].g_tile_column[2].u_tile/a_in_data[11] 0.04082 ns (at most 0.04), g_tile_row[2].g_tile_column[2].u_tile/a_in_data[13] 0.04063 ns (at most 0.04)
            fail slew/shift/SS: 5 pins over; (the same pins)
    PASS  parasitics   3 of 3 items passed, 4893 s
    PASS  slack        45 of 45 items passed, 4894 s
    PASS  corners      11 of 11 items passed, 4895 s
    PASS  macros       11 of 11 items passed, 4917 s
    FAIL  drc          3 of 4 items passed, 5290 s
            fail pending/*: nothing fails under the pending row gmme_top:drc: remove the row
    PASS  power        4 of 4 items passed, 5718 s
    FAIL  clocks       11 of 16 items passed, 6886 s
            fail port_skew/func/SS/core_clk: 0.065413 ns (at most 0.05), u_ingress.b_head[130]$_SDFF_PN0_/CLK at 0.544, mean 0.4786; 1 of 900 port registers over
            fail slew/func/TT: 110.27 ps (at most 60), record_done$_SDFF_PN0_/CLK; 72 of 5788 pins over
            fail port_skew/func/TT/core_clk: 0.056309 ns (at most 0.05), u_ingress.b_head[130]$_SDFF_PN0_/CLK at 0.4434, mean 0.3871; 1 of 900 port registers over
            fail port_skew/func/FF/core_clk: 0.051451 ns (at most 0.05), u_ingress.b_head[130]$_SDFF_PN0_/CLK at 0.3895, mean 0.338; 1 of 900 port registers over
            fail slew/shift/TT: 110.27 ps (at most 60), record_done$_SDFF_PN0_/CLK; 72 of 5788 pins over
    PASS  exceptions   3 of 3 items passed, 6886 s
    PASS  constrained  19 of 19 items passed, 6886 s
    PASS  sdc          21 of 21 items passed, 6887 s
    FAIL  ir           0 of 2 items passed, 7312 s
            fail drop/VDD: 2.4394 % (at most 2), 17.1 mV at g_tile_row[0].g_tile_column[1].u_tile (158.949, 393.312)
            fail drop/VSS: 2.4126 % (at most 2), 16.9 mV at clkbuf_2_2_0_core_clk_south_gated (233.928, 49.14)
    PASS  routing      6 of 6 items passed, 8012 s
    PASS  levels, goals
    figures: ... setup_slack_ns=0.03585 hold_slack_ns=0.002587 timed_endpoints=28197 ...
    SIGNOFF FAIL gmme_top (not signed off): 25 passed; failed: ir, drc, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Other figures of the run: utilization 61.2%, 48,194 placed cells, wire 311,195 um, 0
router violations, power 220.7 mW (197.9 of it the tiles and SRAMs as stated), coverage
95.6% of lines and 98.9% of branches, mutants 96.7% and 95%, clock latency 478.6 ps
mean at SS, 158 crossings. ``--record`` wrote the top's rows of runs/signoff.csv.

What each failure is
--------------------

- electrical: five tile data inputs in columns 1 and 2 exceed the 40 ps max_transition
  that the tile's Liberty states (the edge its views are written at), by 0.1 to 0.8 ps
  at SS. Each is driven straight across the channel by the west neighbour's
  ``a_out_data[11]`` or ``[13]``. Every tile output has a BUFx2_ASAP7_75t_L port buffer
  (``output2245`` and ``output2247`` for these two), sized by the tile's repair for the
  4 fF that the tile's SDC puts on its outputs, with no transition bound there. The fix
  is in the tile, and new tile views mean the top's stages after them too.
  Correction, found later on the same top: the five pins are not driven by the
  neighbour's port buffer. On each of those nets the top's own repairs had put a chain
  of buffers in the channel (``place11243``, a BUFx3 from the timing-driven global
  placement, then ``wire13494`` and ``wire20743``, BUFx2 from wire repair), and the last
  of them drives 6.25 fF into the tile pin, 40.8 ps at SS in a path report on
  ``route.spef``. The neighbour's own output edge on the other A lanes arrives at
  16.8 ps. The paths have 525 ps of setup and 287 ps of hold slack, so nothing in timing
  asked for those buffers.
- clocks, port skew: ``u_ingress.b_head[130]`` in the north strip, the register with the
  top's largest insertion delay (581.6 ps at SS in runs/top_route_5), is clocked 65.4 ps
  after the mean of the port registers at SS, against 5% of the period. It is the only
  one of 900.
- clocks, slew at TT: 72 of 5,788 clock pins over 60 ps. The worst, ``record_done``, is
  on net ``net13468``: 9 sinks spread over 148 um of the west strip (y = 116 to 264 um),
  driven by ``wire13469`` (BUFx16f_ASAP7_75t_SL), a buffer that wire repair put on the
  branch ``clknet_2_0__leaf_core_clk_west_free``. A probe in OpenSTA on the run's TT
  parasitics and the functional SDC (a script outside the repository, so no sign-off
  figure) listed 96 clock pins over 60 ps, clock-gate pins included, up to 135.0 ps at
  the egress slots' clock gates. All but one hang straight on a branch buffer of the
  top's register trees or on a repair buffer below one: ``clkbuf_2_2__f`` and
  ``clkbuf_2_3__f_core_clk_north_free`` (35), ``clkbuf_2_2_0`` and
  ``clkbuf_2_3_0_core_clk_south_gated`` (23), ``clkbuf_2_2__f`` and
  ``clkbuf_2_3__f_core_clk_west_free`` (22), ``wire13468`` and ``wire13469`` (14), ``clkbuf_2_1_0_core_clk_south_gated`` (1); the
  other hangs on a leaf buffer of ``u_ingress.u_b_skid``. The strips' trees need leaf buffers between those branches and their sinks.
- ir: the drop map of the run (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, worst
  per 25 um square) has its VDD maximum in the north strip and tile row 0, north of the
  last VDD pad row at y = 375 um (the integration notes leave the top 49 um without a
  pad), and its VSS maximum in the south band's logic between the VSS pads at x = 200 and
  250 um. The strips' rails reach M7 only every 10.8 um a net. The grid is drawn at the
  floorplan, so a change there rebuilds the top.
- drc: only the pending row, as above.

Each of electrical, clocks and ir has a row in ``signoff/pending`` with its figure.

Decision: the top's drc, lvs, slack, grid, routing and the functional groups pass on
one GDS. It is not signed off: the next top needs stronger tile output buffers (new tile
views), a clock tree whose strip leaves and north-strip registers stay near the mean, and
a denser supply grid in the strips and over the north edge. Each of them rebuilds the top
from a stage at or before its clock tree.
