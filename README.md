# Gallarate-MME

Gallarate-MME is a matrix engine that computes a 16 x 32 block of an FP64
matrix product exactly, with int8 arithmetic. Upstream scales A and B to
signed 54-bit integers and sends their residues modulo 16 fixed moduli, one
modulus per pass. A 4 x 4 grid of identical tiles (4 x 8 int8 MACs each)
accumulates every pass and reduces its sums to residues, and the top rebuilds
each exact sum by Garner's method in two SRAMs and rounds it to FP64. The
block is built on ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): the tile
`gmme_tile` is hardened once and placed 16 times under `gmme_top`.

![signed-off top](runs/top_signoff_7.png)

The top above is 406.0 x 457.1 um after detailed route and fill
(runs/top_signoff_7): the 16 tiles (82.9 x 77.8 um each) with channels of 9.8
and 10.0 um, the ingress and skew registers along the west and north edges,
and the collector, reconstruction, converter and egress in the south band
around the two upright SRAMs.

## State

Release 1.1 (doc/release.rst): both levels are signed off by `make signoff` on a clean
checkout (runs/top_signoff_7). The figures below come from commit 8035fd6 unless the
table names another run.

The tile: SIGNOFF PASS of `signoff run signoff/gmme_tile.toml`, setup +10.1 ps at SS,
hold +13.4 ps at FF, its outputs at 15.1 ps against the 20 ps bound of its SDC. Rebuilt
from an empty folder in runs/top_signoff_6 and again in runs/top_signoff_7, it gave the
same figures as runs/tile_signoff_9.

The top: SIGNOFF PASS of `signoff run signoff/gmme_top.toml` (3,880 s) on the top built
on the tile's views, routed, given three scripted ECO rounds on the routed database
(port registers' clock, then hold in each mode) and filled: setup +31.9 ps at SS, hold
+10.5 ps at FF in both modes, port skew within 50 ps, static drop 0.96% on VDD and 0.97%
on VSS against the top's 2%, every tile input within the tile's 40 ps at SS, insertion
567.2 ps at SS against 595 ps.

The build took two makes (runs/top_signoff_7): one from an empty folder at 6648472, which
stopped in the functional ECO round on one router violation beside two new hold buffers,
and one in the folder it left at 8035fd6, whose ECO round starts again once with such
cells moved. Together they took 3 h 05 min. The last commit that changes the flow,
c7d9c2e, only makes a session's register-clock check ask for the active edge; on the
signed-off database it passes in both modes at SS and FF. One make from an empty folder at
the last commit has not been run in one go; its stages, each measured, add up to about
2 h 57 min.

Release 1.1 times the flow's shift mode as sign-off does. The kit's clock gates passed
falls only while `scan_en` held them open, so the flow's shift-mode sessions left the
registers behind every clock gate untimed, and in release 1.0 sign-off read +6.8 ps of
hold at FF in the shift mode where the flow had read +11.3 ps. The flow's copy of the
Liberty now takes the gates' open-arc condition off, and the ECO lists its hold
endpoints one corner a session, as sign-off times them (runs/top_hold_census_1).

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
| tile timing, sign-off | 1.0 GHz at SS | setup +10.1 ps at SS, hold +13.4 ps at FF, SIGNOFF PASS; outputs at 15.1 ps against 20 ps | runs/tile_signoff_9 (commit 9e2759b), again from an empty folder in runs/top_signoff_6 (commit b524733) and runs/top_signoff_7 (commit 6648472) |
| tile insertion and skew | 350 ps, 80 ps | 274.1 / 31.3 ps at SS, 161.7 / 18.8 ps at FF | scripts/clock_tree.tcl (the recipe of `make tile-clock-check`) on the tile of runs/tile_signoff_9 |
| top insertion | 595 ps to every register | 567.2 ps at SS (top registers 567.2, tile registers 297.7 + 254.3), 383.6 ps at FF | `make top-clock-check` on the final top, runs/top_signoff_7 |
| top timing, sign-off | 1.0 GHz at SS | setup +31.9 ps at SS, hold +10.5 ps at FF in both modes, SIGNOFF PASS | runs/top_signoff_7 |
| top static IR drop | 2% (the top's share of 3%) | 0.96% VDD, 0.97% VSS (1.12% and 0.91% with the full rail stacks in runs/top_signoff_5) | sign-off's ir, runs/top_signoff_7 |
| skew across tiles | 100 ps | 43.8 ps at SS, 41.0 ps at FF | `make top-clock-check`, runs/top_signoff_7 |
| channels between tiles | at most 10 um | 9.792 (x), 9.984 (y) | `make top-check` |
| SLVT share | at most 35% of cells | tile 21.3% of 28,265 cells (runs/tile_signoff_9), top 13.5% of 50,068 cells (taps left out) after the last ECO round (its stage report, runs/top_signoff_7) | scripts/check_placed.py (the recipe of `make tile-final-check`) |
| scan chains | at most 400 flops | tile 8 x 364-365, top 16 of at most 381 | scan_chains.rpt of both levels |
| scan shift | every chain | tile 8 of 8, top 144 of 144 (all tiles gate-level) | `make tile-scan-sim`, `make top-scan-sim`, runs/top_signoff_7 |
| four-state run | no unknown control output after reset | tile 5 and top 6 control outputs known, on the netlists | `make tile-xsim`, `make top-xsim`, runs/top_signoff_7 |
| operand latency | at most 3 cycles, equal on every lane | 2 cycles on every lane and to every MAC | scripts/operand_latency.py (`make tile-target-checks`) on the final tile, runs/top_signoff_7 |
| pin matching | east at west's offset and layer, south at north's | 114 pairs on the final LEF, 516 across the channels | `make tile-final-check`, `make top-check`, runs/top_signoff_7 |
| free M6 share | a third of the tile's M6 tracks | the bands (a third) carry no signal metal; 84.9% of M6 tracks carry none | `make tile-final-check`, runs/tile_route_4 |
| Liberty against flat | within 15 ps | functional mode within 13.5 ps at SS and 10.7 ps at FF, shift mode within 14.3 ps at SS and 10.7 ps at FF | `make top-flat-compare` on the final top, runs/top_signoff_7 |
| cross-tile setup and hold | met at SS and FF | 48 of 48 links; worst hold 46.4 ps at FF, setup 393.2 ps at SS | `make top-cross-tile`, runs/top_signoff_7 |
| mutants | 26 of 30, 14 of 20 | tile 30/30 and 20/20, top 29/30 and 19/20 (default draw); both top survivors are equivalent, the fold tree's by a proof in CI (`make top-fold-proof`) | doc/verification_tile.rst, doc/verification.rst |
| coverage | 90% of lines and branches | tile 100% / 100%, top 95.6% / 98.9% | `signoff --only coverage`, in CI |

Open (signoff/pending holds no row):

- One `make signoff` from an empty folder at the last commit, without a stop, has not
  been run (above).
- The trees are balanced on placement estimates of the clock wires. Against the final
  extraction those read the clock 38 to 94 ps slow at SS, by 42 to 84 ps on average from
  one group of registers to another, so the groups come out of extraction up to 40 ps
  apart (runs/top_hold_census_1). The ECO's clock round corrects only the port registers
  that the extraction puts over 40 ps ahead of the mean (5 in runs/top_signoff_7).
- The tree stage's hold repair buffers 7,866 endpoints (11,488 buffers) in its 553 s. They
  are the paths without logic, scan links and register-to-register transfers, whose one
  clock-to-output at FF is less than the uncertainty, library hold, capture lateness and
  the stage's 20 ps margin (runs/top_hold_census_1). Balanced trees would leave the number
  about as it is; it was not brought down.
- Which of two registers equally near the mean clock arrival the SDC helper takes as the
  port budgets' reference is outside the flow's control. On the top of runs/top_signoff_6
  the choice moved one scan input's hold by 2.2 ps between sessions.
- Flat timing reads +3.7 ps of hold at FF into `b_in_data[58]` of tile (0, 3), where the
  tile's Liberty reads +10.5 ps (runs/top_signoff_7): within the comparison's 15 ps, but
  thinner than sign-off shows.
- Liberty against flat timing passes within 14.3 ps, close to its 15 ps. On the top of
  runs/top_signoff_5 it missed by 0.4 ps on scan-out holds in the shift mode at SS, a
  cause that was never traced; the change of placement since moved those paths.
- The project's flat sessions read absolute slacks below zero (setup -18.0 ps and hold
  -32.7 ps at SS in the functional mode) that sign-off does not, because their endpoint
  and crossing rows are taken with CRPR off (scripts/flat_timing.tcl gives the reason),
  so each carries the derates of the clock path that launch and capture share. The
  comparison judges only differences between two sessions taken alike.
- The hold ECO cannot always route a new cell whose pins lie under held wires. A round
  then starts again once with the cells beside the violation two rows further in
  (runs/top_signoff_7); a second failure stops it, and an `ECO_EDIT` moves the cells by
  hand (runs/top_eco_2).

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
    make top-fold-proof  # the proof that the fold tree's surviving mutant is equivalent
    make top-hold-census # the tree stage's hold endpoints and the clock estimates against extraction

Every stage writes a database under `build/` and is redone when the content
of its inputs changes. `make -k -j4 signoff SIGNOFF_ARGS="--record -j 12"` runs
the tile's sign-off beside the top's stages, and the top's sign-off, the own
checks and the hand-off views side by side once the top is built; the top is
built by a make of its own once the tile's views exist, since `flow/top.mk`
takes the tile's LEF and Liberty when it is read. The tile's stages run on 4
threads (its detailed route on 8), the top's on 12 (its detailed route on 14).
The release note is doc/release.rst.
