# Gallarate-MME

Gallarate-MME is a matrix engine that computes a 16 x 32 block of an FP64
matrix product exactly, with int8 arithmetic. Upstream scales A and B to
signed 54-bit integers and sends their residues modulo 16 fixed moduli, one
modulus per pass. A 4 x 4 grid of identical tiles (4 x 8 int8 MACs each)
accumulates every pass and reduces its sums to residues, and the top rebuilds
each exact sum by Garner's method in two SRAMs and rounds it to FP64. The
block is built on ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): the tile
`gmme_tile` is hardened once and placed 16 times under `gmme_top`.

![top after detailed route](runs/top_route_5.png)

The top above is 406.0 x 457.1 um after detailed route and fill
(runs/top_route_5): the 16 tiles (82.9 x 77.8 um each) with channels of 9.8
and 10.0 um, the ingress and skew registers along the west and north edges,
and the collector, reconstruction, converter and egress in the south band
around the two upright SRAMs.

## State

The build machine has been replaced twice and each build lost, so both levels were
rebuilt from the committed files by `make signoff`. The tile is routed, filled, in GDS
and signed off: `signoff run signoff/gmme_tile.toml` gave SIGNOFF PASS in both modes
(runs/tile_signoff_5, on runs/tile_route_4), and its hand-off views are built by `make
tile-views`. The top on that tile is routed without violations, filled and in GDS
(runs/top_route_5, final stage of runs/top_signoff_4). Its first whole sign-off run
(runs/top_signoff_4) gave SIGNOFF FAIL. 25 groups pass, lvs, slack (setup +35.9 ps,
hold +2.6 ps), grid and routing among them. drc found 0 violations, as did a drc-only
run, and failed only on its pending row, which has since left signoff/pending.
Electrical (five tile inputs 0.8 ps over their 40 ps transition), clocks (one port
register 65 ps from the mean, 72 clock pins over 60 ps at TT) and ir (2.44% against 2%)
fail, so the top is not signed off.
The sign-off command `signoff` (installed on the build machine) is the project's
sign-off, and only its SIGNOFF PASS at both levels signs the block off.

RTL freeze is declared at commit 62c1396 (runs/rtl_freeze.rst). After freeze
an RTL change needs a reason from a report, a review or a failing test; the
one change made since is recorded there.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput at K = 512 | 16 x (K + 40) = 8,832 cycles a block | 8,464 | top bench `+test=workload` |
| results | bit-exact | bit-exact in every run (11 top, 12 tile) | `signoff --only design,bench` |
| cells, first synthesis | tile about 27,000, total about 450,000 | tile 25,040, top's own 27,505, total 428,145 | doc/plan.rst, section Sizes |
| tile utilization | 57% | 57.15% at placement, 61.88% routed | runs/tile_place_4, runs/tile_route_4 |
| tile timing, sign-off | 1.0 GHz at SS | setup +10.3 ps at SS, hold +14.8 ps at FF | runs/tile_signoff_5 |
| tile insertion and skew | 350 ps, 80 ps | 271.1 / 29.1 ps at SS, 161.6 / 19.5 ps at FF | `make tile-clock-check`, runs/tile_route_4 |
| top insertion | 595 ps to every register | 581.6 ps at SS (top registers 581.6, tile registers 276.8 + 251.2), 416.2 ps at FF | `make top-clock-check` on the routed top, runs/top_route_5 |
| top timing, sign-off | 1.0 GHz at SS | setup +35.9 ps at SS, hold +2.6 ps; the run fails electrical, clocks and ir | runs/top_signoff_4 |
| top static IR drop | 2% (the top's share of 3%) | 2.44% VDD, 2.41% VSS: not met | runs/top_signoff_4 |
| skew across tiles | 100 ps | 17.6 ps at SS, 14.4 ps at FF | `make top-clock-check`, runs/top_route_5 |
| channels between tiles | at most 10 um | 9.792 (x), 9.984 (y) | `make top-check` |
| SLVT share | at most 35% of cells | tile 21.4% routed (runs/tile_route_4), top 7.4% routed (runs/top_route_3) | `make tile-final-check` |
| scan chains | at most 400 flops | tile 8 x 364-365, top 16 of at most 381 | scan_chains.rpt of both levels |
| scan shift | every chain | tile 8 of 8, top 144 of 144 (all tiles gate-level) | `make tile-scan-sim`, `make top-scan-sim`, runs/top_route_5 |
| four-state run | no unknown control output after reset | tile 5 and top 6 control outputs known | `make tile-xsim`, `make top-xsim` |
| operand latency | at most 3 cycles, equal on every lane | 2 cycles on every lane and to every MAC | `make tile-operand-check` |
| pin matching | east at west's offset and layer, south at north's | 114 pairs on the final LEF, 516 across the channels | `make tile-final-check`, `make top-check` |
| free M6 share | a third of the tile's M6 tracks | the bands (a third) carry no signal metal; 84.9% of M6 tracks carry none | `make tile-final-check`, runs/tile_route_4 |
| Liberty against flat | within 15 ps | every clocked slack within 13.4 ps at SS and 11.3 ps at FF; the 384 scan-port bounds differ by the tile's insertion delay (up to 250 ps): not met | `make top-flat-compare`, runs/top_route_5 |
| cross-tile setup and hold | met at SS and FF | 48 of 48 links; worst hold 80.1 ps at FF, setup 397.6 ps at SS | `make top-cross-tile`, runs/top_route_5 |
| mutants | 26 of 30, 14 of 20 | tile 30/30 and 20/20, top 29/30 and 19/20 (default draw) | doc/verification_tile.rst, doc/verification.rst |
| coverage | 90% of lines and branches | tile 100% / 100%, top 95.6% / 98.9% | `signoff --only coverage`, in CI |

Open (signoff/pending, with figures):

- The top fails three groups of its whole sign-off run (runs/top_signoff_4). Electrical:
  five tile data inputs see up to 40.8 ps at SS against the 40 ps that the tile's
  Liberty states, driven across the channel by the neighbour's BUFx2 port buffers, which
  the tile's SDC sizes for 4 fF with no transition bound. Clocks: `u_ingress.b_head[130]`
  is clocked 65.4 ps after the port registers' mean at SS (limit 50 ps), and 72 clock
  pins are over 60 ps at TT, the worst on a leaf that spans 148 um of the west strip.
  IR: 2.44% on VDD, north of the last pad row, and 2.41% on VSS in the south band,
  against the top's 2%. Each fix changes the tile's views or the top's clock tree or
  grid, so the top is rebuilt from its clock tree or floorplan.
- Liberty against flat timing: every clocked slack agrees within 15 ps, but
  the set_max_delay bounds on the scan ports cannot be carried by a model that
  folds the tile's insertion delay into its arcs, and differ by up to 250 ps
  (runs/top_route_5).
- Hold at the top's sign-off has 2.6 ps (runs/top_signoff_4), and the top
  registers' insertion delay meets its limit with 13.4 ps to spare (581.6 of
  595 ps at SS, runs/top_route_5). Both margins are small.
- An ECO on the routed top (`flow/top/eco.tcl`, `make top-eco`) reworked the
  whole detailed route and stopped with DRT-1231 (runs/top_eco_1); it is not in
  the chain to the final stage.
- The top's register trees are balanced on placement estimates that read the
  clock 60 to 90 ps slower than extraction. Copies of the clock gates by
  location (runs/top_cts_4) and roots along the strips (runs/top_cts_5)
  tightened the spread at global route, at a cost in setup on one 400 um path,
  and are not in the flow.
- `make signoff` has not finished in one go. Started from an empty build
  folder at commit fc9f61d, it took the tile to SIGNOFF PASS (runs/tile_route_4,
  runs/tile_signoff_5) and the top to GDS (runs/top_route_5, about 3.4 hours of
  stages, 91 minutes of them in the global route's hold repair) and ran the own
  checks, which stopped make with the Liberty-against-flat miss above. The top's
  whole sign-off run takes 2.2 hours on this machine (runs/top_signoff_4).
- Hold repair at the top's global route found 7,854 endpoints under its 25 ps
  margin and took 91 minutes; extraction then read hold up to 32 ps worse than
  that estimate (runs/top_route_5).

## Hand-off of the tile

`make tile-views` writes the tile's hand-off views into `build/gmme_tile/views`
from the final database: `gmme_tile.gds`, the LEF abstract `gmme_tile.lef`
(M1 to M5 obstructed, M6 open in the free bands), Liberty at SS, TT and FF
(`gmme_tile_SS.lib` and so on, one corner a session, no driving cell), the
pin-order file `gmme_tile.pins`, the netlist `gmme_tile.v`, the extracted
`gmme_tile.spef`, both mode SDCs and the mean clock arrival at each corner.
The Liberty files' setup and hold values are taken from the derated timing of
the tile (OpenSTA's `write_timing_model` leaves derates out), at a 40 ps edge
on the data inputs, which each input states as its `max_transition`, and at
55 ps on the clock (doc/integration.rst, section Tile views).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gmme_pkg.sv` holds `MAC_COLS` and the moduli |
| `tb/` | the tile and top testbenches, the gate-level scan and four-state benches, their models |
| `model/` | the exact-integer reference model and the generator of `tests/cases` |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | one Tcl script per stage, driven by make |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks of the targets that `signoff` does not measure, and the supply feed-point generator |
| `doc/` | the plan (specification), the interface, the design review, integration notes, test plans |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

Tools: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout and
`signoff`, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

    make test          # what CI runs: bench, coverage, mutants, the tile through global placement, early checks
    make model         # model self-check (K = 4,096 at the extremes) and test cases
    make tile-views    # the tile through routing and fill, and its hand-off views
    make top-cts       # top through its clock trees on the tile's views
    make top-final     # top through routing, fill and GDS
    make signoff       # both levels from a clean checkout, both sign-off runs and the own checks

Every stage writes a database under `build/` and is redone when the content
of its inputs changes. `make -k -j2 signoff SIGNOFF_ARGS="--record -j 12"` runs
the tile's sign-off beside the top's stages and the own checks beside the top's
sign-off; the top is built by a make of its own once the tile's views exist,
since `flow/top.mk` takes the tile's LEF and Liberty when it is read. The tile's
stages run on 4 threads (its detailed route on 8), the top's on 12.
