# Gallarate-MME

Gallarate-MME is a matrix engine that computes a 16 x 32 block of an FP64
matrix product exactly, with int8 arithmetic. Upstream scales A and B to
signed 54-bit integers and sends their residues modulo 16 fixed moduli, one
modulus per pass. A 4 x 4 grid of identical tiles (4 x 8 int8 MACs each)
accumulates every pass and reduces its sums to residues, and the top rebuilds
each exact sum by Garner's method in two SRAMs and rounds it to FP64. The
block is built on ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): the tile
`gmme_tile` is hardened once and placed 16 times under `gmme_top`.

![signed-off top](runs/top_signoff_5.png)

The top above is 406.0 x 457.1 um after detailed route and fill
(runs/top_signoff_5): the 16 tiles (82.9 x 77.8 um each) with channels of 9.8
and 10.0 um, the ingress and skew registers along the west and north edges,
and the collector, reconstruction, converter and egress in the south band
around the two upright SRAMs.

## State

The tile is signed off: SIGNOFF PASS of `signoff run signoff/gmme_tile.toml` on the tile
built by make from an empty build folder in three steps (synthesis and floorplan at
commit b33ad88, global placement on at f615be7, the final stage at 9e2759b;
runs/tile_signoff_9): setup +10.1 ps at SS, hold +13.4 ps at FF, its outputs at 15.1 ps
against the 20 ps bound of its SDC, after the BUFx2 port buffers had left them at 30.3 ps
(runs/tile_signoff_7). The same tile passed again in both make runs of runs/top_signoff_5.

The top is signed off: SIGNOFF PASS of `signoff run signoff/gmme_top.toml` (7,802 s) on
the top built on the signed-off tile's views, routed, hold-repaired by two scripted ECO
rounds on the routed database and filled (make at commits daf8071 and db0be12; the run
with commit 2bb4374's pending file; runs/top_signoff_5): setup +25.3 ps at SS, hold +6.2 ps,
static drop 1.12% on VDD and 0.91% on VSS against the top's 2%, every tile input within
the tile's 40 ps at SS with 9.5 ps of margin, insertion 565.3 ps at SS against 595 ps.
The make that signed it off started from a build folder that held the top through its
global route, not from a clean checkout, and `make signoff` from an empty folder is
longer than six hours (below).

Liberty against flat timing, the project's own comparison, is met on that top in the
functional mode at SS and FF and in the shift mode at FF, and missed in the shift mode at
SS by 0.4 ps: 12 of 31,378 slacks differ by 15.1 to 15.4 ps, hold at scan outputs through
two tiles (runs/top_signoff_5).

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
| tile utilization | 57% | 57.15% at placement (runs/tile_place_4), 62.15% routed without taps | runs/tile_signoff_9 (route.rpt) |
| tile timing, sign-off | 1.0 GHz at SS | setup +10.1 ps at SS, hold +13.4 ps at FF, SIGNOFF PASS (commit 9e2759b); outputs at 15.1 ps against 20 ps | runs/tile_signoff_9 |
| tile insertion and skew | 350 ps, 80 ps | 274.1 / 31.3 ps at SS, 161.7 / 18.8 ps at FF | scripts/clock_tree.tcl (the recipe of `make tile-clock-check`) on the tile of runs/tile_signoff_9 |
| top insertion | 595 ps to every register | 565.3 ps at SS (top registers 565.3, tile registers 287.4 + 254.3), 379.9 ps at FF | `make top-clock-check` on the final top, runs/top_signoff_5 (commit db0be12) |
| top timing, sign-off | 1.0 GHz at SS | setup +25.3 ps at SS, hold +6.2 ps, SIGNOFF PASS (commits db0be12, 2bb4374) | runs/top_signoff_5 |
| top static IR drop | 2% (the top's share of 3%) | 1.12% VDD, 0.91% VSS (2.44% and 2.41% in runs/top_signoff_4) | sign-off's ir, runs/top_signoff_5 |
| skew across tiles | 100 ps | 32.2 ps at SS, 29.6 ps at FF | `make top-clock-check`, runs/top_signoff_5 |
| channels between tiles | at most 10 um | 9.792 (x), 9.984 (y) | `make top-check` |
| SLVT share | at most 35% of cells | tile 21.3% of 28,265 cells (runs/tile_signoff_9), top 13.3% of 50,117 cells (taps left out) after the last ECO round (its stage report, runs/top_signoff_5) | scripts/check_placed.py (the recipe of `make tile-final-check`) |
| scan chains | at most 400 flops | tile 8 x 364-365, top 16 of at most 381 | scan_chains.rpt of both levels |
| scan shift | every chain | tile 8 of 8, top 144 of 144 (all tiles gate-level) | `make tile-scan-sim`, `make top-scan-sim`, runs/top_signoff_5 |
| four-state run | no unknown control output after reset | tile 5 and top 6 control outputs known | `make tile-xsim`, `make top-xsim` |
| operand latency | at most 3 cycles, equal on every lane | 2 cycles on every lane and to every MAC | scripts/operand_latency.py on the tile of runs/tile_signoff_9 |
| pin matching | east at west's offset and layer, south at north's | 114 pairs on the final LEF (runs/tile_signoff_9), 516 across the channels | `make tile-final-check`, `make top-check` |
| free M6 share | a third of the tile's M6 tracks | the bands (a third) carry no signal metal; 84.9% of M6 tracks carry none | `make tile-final-check`, runs/tile_route_4 |
| Liberty against flat | within 15 ps | functional mode within 14.2 ps at SS and 11.6 ps at FF, shift mode within 11.6 ps at FF; shift mode at SS not met, 15.4 ps on hold at `scan_out[83]` (12 of 31,378 slacks over 15 ps) | `make top-flat-compare` on the final top, runs/top_signoff_5 |
| cross-tile setup and hold | met at SS and FF | 48 of 48 links; worst hold 57.0 ps at FF, setup 403.7 ps at SS | `make top-cross-tile`, runs/top_signoff_5 |
| mutants | 26 of 30, 14 of 20 | tile 30/30 and 20/20, top 29/30 and 19/20 (default draw); both top survivors are equivalent | doc/verification_tile.rst, doc/verification.rst |
| coverage | 90% of lines and branches | tile 100% / 100%, top 95.6% / 98.9% | `signoff --only coverage`, in CI |

Open (signoff/pending, with figures):

- Liberty against flat timing in the shift mode at SS: 15.4 ps against 15 ps on the hold
  of `scan_out[83]`, 12 of 31,378 slacks over, all 10 named ones hold at top scan outputs
  and at the scan_out pins of tiles (2, 2) and (3, 0) (runs/top_signoff_5). The model
  reads those holds 15 ps optimistic; the cause is not traced yet.
- The project's flat sessions read absolute slacks below zero that sign-off's slack check
  of the same top does not: setup -15.2 ps at `a_lane_data[128]` and hold -31.3 ps at SS
  in the functional mode, hold -29.0 ps at `scan_out[64]` at FF in the shift mode, on both
  the flat and the model side. The comparison judges only differences; why those sessions
  constrain the ports more tightly than sign-off was not looked into.
- The detailed route of the top takes 2 h 44 min on 14 threads: after 65 violations at
  the 3rd pass, four to six M3 spacing violations between signal nets and VSS held it
  through 57 more passes, and the first stubborn-tile pass took the router to 47.7 GB on
  this 47 GB machine (a swap file kept it alive; runs/top_signoff_5). The rail stacks'
  V2 arrays (runs/top_grid_probe_1) are the likely cause; not yet confirmed.
- `make signoff` has not finished in one go from an empty build folder. Its parts, each
  measured: the tile about 1 hour, the top's stages to global route 52 minutes, its
  detailed route 2 h 44 min, the two ECO rounds 16 minutes, the final stage 4 minutes,
  and the top's sign-off about 2 hours (runs/top_signoff_5): about 7.3 hours, over the
  six-hour goal. The run of record took the top from its global route.
- On the global route's estimate the clock reads 83 ps slower at SS than extracted
  (648.7 against 565.3 ps to the latest top register), so the tree is balanced on figures
  that are 15% slow; the shift mode's hold repair at global route costs the functional
  setup about 19 ps; the tree stage's hold repair still inserts about 4,600 buffers.
- The hold ECO cannot move a new cell whose pins lie under held wires; it stops and names
  the cell, which an `ECO_EDIT` then moves (runs/top_eco_2).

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
    make views         # the hand-off folders of both levels, build/views (doc/handoff.rst)

Every stage writes a database under `build/` and is redone when the content
of its inputs changes. `make -k -j2 signoff SIGNOFF_ARGS="--record -j 12"` runs
the tile's sign-off beside the top's stages and the own checks beside the top's
sign-off; the top is built by a make of its own once the tile's views exist,
since `flow/top.mk` takes the tile's LEF and Liberty when it is read. The tile's
stages run on 4 threads (its detailed route on 8), the top's on 12.
