# Gallarate-MME

Gallarate-MME is a matrix engine that computes a 16 x 32 block of an FP64
matrix product exactly, with int8 arithmetic. Upstream scales A and B to
signed 54-bit integers and sends their residues modulo 16 fixed moduli, one
modulus per pass. A 4 x 4 grid of identical tiles (4 x 8 int8 MACs each)
accumulates every pass and reduces its sums to residues, and the top rebuilds
each exact sum by Garner's method in two SRAMs and rounds it to FP64. The
block is built on ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): the tile
`gmme_tile` is hardened once and placed 16 times under `gmme_top`.

![signed-off top](runs/top_signoff_11.png)

The top above is 399.978 x 449.820 um after detailed route and fill
(runs/top_signoff_11): the 16 tiles (82.9 x 77.8 um each) with channels of 9.8
and 10.0 um, the ingress and skew registers along the west and north edges,
and the collector, reconstruction, converter and egress in the south band
around the two upright SRAMs.

## State

Release 1.4 (doc/release.rst): both levels are signed off by
`make -k -j4 signoff SIGNOFF_ARGS="--record -j 12"` on a clean checkout, from an empty
build folder, finished at commit 1b1339c after three stops on flow faults that the new
layout exposed, each fixed and the make run again in the same folder
(runs/top_signoff_11). The figures below come from that make unless the table names
another run.

Release 1.4 mends the tag check (two failing block starts of the same `blk` are both
discarded, where both streams used to stop for good) and disarms the design's assertions
during scan shift, and its view folders carry SDCs that a plain OpenSTA session reads
(doc/handoff.rst, section Constraints). Both levels are laid out again: the tile's
synthesis maps the changed RTL differently, and a setup ECO of threshold swaps on the
routed tile closes it (runs/tile_eco_1).

The tile: SIGNOFF PASS of `signoff run signoff/gmme_tile.toml`, setup +7.7 ps at SS,
hold +10.3 ps at FF, its outputs at 15.0 ps against the 20 ps bound of its SDC, 28,283
cells, of which 33 took a faster threshold in the ECO.

The top: SIGNOFF PASS of `signoff run signoff/gmme_top.toml` on the top built on the
tile's views, routed, given three scripted ECO rounds on the routed database (the
register groups' and port registers' clock, then hold in each mode) and filled: setup
+28.1 ps at SS, hold +10.4 ps at FF in both modes, port skew 38.2 ps at SS in the functional
mode against 50 ps, static drop 0.982% on VDD and 1.036% on VSS against the top's 2%, every
tile input within the tile's 40 ps at SS (worst 32.8 ps), insertion 589.7 ps at SS against
595 ps.

The sign-off command `signoff` (installed on the build machine) is the project's
sign-off, and only its SIGNOFF PASS at both levels signs the block off.

RTL freeze is declared at commit 62c1396 (runs/rtl_freeze.rst). After freeze
an RTL change needs a reason from a report, a review or a failing test; the
changes made since are recorded there.

| target (specification) | limit | measured | run |
|---|---|---|---|
| throughput at K = 512 | 16 x (K + 40) = 8,832 cycles a block | 8,464 | top bench `+test=workload` |
| results | bit-exact | bit-exact in every run (12 top, 12 tile) | `signoff --only design,bench` |
| cells, first synthesis | tile about 27,000, total about 450,000 | tile 25,040, top's own 27,505, total 428,145 | doc/plan.rst, section Sizes |
| tile utilization | 57% | 57.15% at placement (runs/tile_place_4), 62.14% routed without taps | runs/top_signoff_11 (the tile's eco.rpt) |
| tile timing, sign-off | 1.0 GHz at SS | setup +7.7 ps at SS, hold +10.3 ps at FF, SIGNOFF PASS; outputs at 15.0 ps against 20 ps | runs/top_signoff_11 |
| tile insertion and skew | 350 ps, 80 ps | 273.8 / 30.9 ps at SS, 165.8 / 23.3 ps at FF | scripts/clock_tree.tcl (`make tile-clock-check`) on the final tile, runs/top_signoff_11 |
| top insertion | 595 ps to every register | 589.7 ps at SS (top registers 589.7, tile registers 285.1 + 252.9), 404.7 ps at FF | `make top-clock-check` on the final top, runs/top_signoff_11 |
| top timing, sign-off (estimate: the SRAM paths are timed on its typical view) | 1.0 GHz at SS | setup +28.1 ps at SS, hold +10.4 ps at FF in both modes, port skew 38.2 ps at SS (functional), SIGNOFF PASS | runs/top_signoff_11 |
| top static IR drop (estimate: rests on the SRAMs' stated power) | 2% (the top's share of 3%) | 0.982% VDD, 1.036% VSS | sign-off's ir, runs/top_signoff_11 |
| skew across tiles | 100 ps | 12.8 ps at SS, 8.7 ps at FF | `make top-clock-check`, runs/top_signoff_11 |
| channels between tiles | at most 10 um | 9.792 (x), 9.984 (y) | `make top-check` |
| SLVT share | at most 35% of cells | tile 18.4% of 28,283 cells, top 12.9% of 49,978 cells (taps left out), after the last ECO round at each level (its stage report) | runs/top_signoff_11; scripts/check_placed.py (the recipe of `make tile-final-check`) |
| scan chains | at most 400 flops | tile 8 x 364-365, top 16 of at most 381 | scan_chains.rpt of both levels, runs/top_signoff_11 |
| scan shift | every chain | tile 8 of 8, top 144 of 144 (all tiles gate-level) | `make tile-scan-sim`, `make top-scan-sim`, runs/top_signoff_11 |
| four-state run | no unknown control output after reset | tile 5 and top 6 control outputs known, on the netlists | `make tile-xsim`, `make top-xsim`, runs/top_signoff_11 |
| operand latency | at most 3 cycles, equal on every lane | 2 cycles on every lane and to every MAC | scripts/operand_latency.py (`make tile-target-checks`) on the final tile, runs/top_signoff_11 |
| pin matching | east at west's offset and layer, south at north's | 114 pairs on the final LEF, 516 across the channels | `make tile-final-check`, `make top-check`, runs/top_signoff_11 |
| free M6 share | a third of the tile's M6 tracks | the bands (a third) carry no signal metal; 81.7% of M6 tracks carry none | `make tile-final-check`, runs/top_signoff_11 |
| Liberty against flat | within 15 ps | both modes within 13.4 ps at SS and 11.3 ps at FF | `make top-flat-compare` on the final top, runs/top_signoff_11 |
| cross-tile setup and hold | met at SS and FF | 48 of 48 links; worst hold 83.3 ps at FF, setup 402.8 ps at SS | `make top-cross-tile`, runs/top_signoff_11 |
| mutants | 26 of 30, 14 of 20 | tile 30/30 and 20/20, top 29/30 and 19/20 (default draw); both top survivors are equivalent, the fold tree's by a proof in CI (`make top-fold-proof`) | doc/verification_tile.rst, doc/verification.rst |
| coverage | 90% of lines and branches | tile 98.9% / 98.2% (the tile bench never shifts), top 95.7% / 99.0% | `signoff --only coverage`, in CI; runs/top_signoff_11 |

Open (signoff/pending holds no row):

- `north_gated` (1,555 registers) lies 49.0 ps after the tiles' registers on the
  extraction, where release 1.3 had it 4.3 ps ahead. The tree stage put its 208 leaves
  56 ps late on placement estimates, and it has no balance link for the ECO's clock round
  to take out. It sets the top's insertion, 589.7 ps at SS against 595 ps
  (runs/top_signoff_11). Why its tree came out that much later was not traced.
- Setup at SS is +28.1 ps (+17.5 ps in release 1.3), on the reconstruction's digit fold
  (`u_recon.control[2][16]` to `u_recon.digit_folded[6]`). The south band's paths came out
  10 ps apart in two makes of one placement (runs/top_signoff_9, runs/top_signoff_10);
  why they vary that much was not read.
- The VSS drop is 1.036% (0.966% in release 1.2, 1.360% in release 1.3), worst at a clock
  buffer of the reconstruction in the south band below the first row of VSS pads
  (runs/top_signoff_11).
- The tile's detailed route did not repeat itself: from the same global route (-8.6 ps) it
  read -7.3 ps in a scratch build (runs/tile_eco_1) and -4.2 ps in the release make, and
  the tile's ECO then swapped 28 and 33 cells. The tile therefore depends on its ECO, which
  meets setup with threshold swaps alone as long as the misses stay on paths that a swap
  can mend.
- The band below the north edge, between the tiles' halo and the ECO's keepout, is 14.3 um
  tall (18.0 um in release 1.2). Both ECO stops of runs/top_signoff_9 were there, and the
  functional hold round of release 1.4 routed only at its third attempt, with its new
  cells sixteen rows in (runs/top_signoff_11). The north strip's size was derived from its
  cells over the full width, which the clusters above the tile columns exceed.
- The trees are balanced on placement estimates of the clock wires with M5's values.
  Against the final extraction those read the clock 38 to 95 ps slow at SS, and the error
  differs by up to 45 ps from one group of registers to another; no calibrated wire
  value tried took that spread below 29 ps (runs/top_clock_balance_1). The ECO's clock
  round balances the groups on the extraction instead, by whole links of about 19.5 ps.
- The tree stage's hold repair buffers the paths without logic, scan links and
  register-to-register transfers, whose one clock-to-output at FF is less than the
  uncertainty, library hold, capture lateness and the stage's 20 ps margin: 7,866
  endpoints (11,488 buffers) in release 1.2 (runs/top_hold_census_1); release 1.4's final
  netlist holds 11,837 of that stage's hold buffers (runs/top_signoff_11). Balanced trees
  would leave the number about as it is; it was not brought down.
- Which of two registers equally near the mean clock arrival the SDC helper takes as the
  port budgets' reference is outside the flow's control. On the top of runs/top_signoff_6
  the choice moved one scan input's hold by 2.2 ps between sessions. The hand-off SDCs
  name the register that the helper took on the final layout.
- The project's flat sessions read absolute slacks below zero (setup -17.9 ps and hold
  -34.3 ps at SS in the functional mode in runs/top_signoff_11) that sign-off does not,
  because their endpoint and crossing rows are taken with CRPR off
  (scripts/flat_timing.tcl gives the reason), so each carries the derates of the clock
  path that launch and capture share. The comparison judges only differences between two
  sessions taken alike.
- The hold ECO cannot always route a new cell whose pins lie under held wires. A round
  then starts again up to twice, with the cells beside the violation eight and then
  sixteen rows further in (runs/top_signoff_9, runs/top_signoff_11); a third failure
  stops it, and an `ECO_EDIT` moves the cells by hand (runs/top_eco_2).
- The release make stopped three times on flow faults that the new layout exposed (a
  clock hop over the repair's wire limit, the hold round's third attempt, a round with
  nothing to route), and each fix was made and the make run again in the same folder
  (runs/top_signoff_11). A make from an empty folder at the final commit was not run.
- The hold census, the clock estimates and `make top-regions` were not run on the release
  build. Sign-off's drc ran on its default draw of windows.

## Hand-off of the tile

`make tile-views` writes the tile's hand-off views into `build/gmme_tile/views`
from the final database: `gmme_tile.gds`, the LEF abstract `gmme_tile.lef`
(M1 to M5 obstructed, M6 open in the free bands), Liberty at SS, TT and FF
(`gmme_tile_SS.lib` and so on, one corner a session, no driving cell), the
pin-order file `gmme_tile.pins`, the netlist `gmme_tile.v`, the extracted
`gmme_tile.spef`, both mode SDCs with propagated clocks and their port budgets tied to
a named register (doc/handoff.rst, section Constraints) and the mean clock arrival at
each corner.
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
    make views-sdc-check # the hand-off SDCs in sta alone on the delivered netlists and SPEF
    make top-fold-proof  # the proof that the fold tree's surviving mutant is equivalent
    make top-hold-census # the tree stage's hold endpoints and the clock estimates against extraction
    make top-clock-estimates # each register group's clock on the final top, placement estimates against extraction
    make top-regions   # cells, rows, routing use, clock wire and pins of the final top by region
    make top-pins      # the top's pin positions by edge and group from its view folder's LEF (PINS_AGAINST=another LEF)
    klayout -zz -r scripts/gds_xor.py -rd first=A.gds -rd second=B.gds  # two layouts compared layer by layer

Every stage writes a database under `build/` and is redone when the content
of its inputs changes. `make -k -j4 signoff SIGNOFF_ARGS="--record -j 12"` runs
the tile's sign-off beside the top's stages, and the top's sign-off, the own
checks and the hand-off views side by side once the top is built; the top is
built by a make of its own once the tile's views exist, since `flow/top.mk`
takes the tile's LEF and Liberty when it is read. The tile's stages run on 4
threads (its detailed route on 8), the top's on 12 (its detailed route on 14).
Both levels write their GDS with fixed dates, so one commit gives the same GDS bytes.
The tile's final database can still differ in a few bytes of pin-access data from one
build to the next, from the tree stage's mirroring (runs/views_repeat_1); its layout does
not, which `scripts/gds_xor.py` shows. The release note is doc/release.rst.
