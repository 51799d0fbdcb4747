# Gallarate-MME

Gallarate-MME is a matrix engine that computes a 16 x 32 block of an FP64
matrix product exactly, with int8 arithmetic. Upstream scales A and B to
signed 54-bit integers and sends their residues modulo 16 fixed moduli, one
modulus per pass. A 4 x 4 grid of identical tiles (4 x 8 int8 MACs each)
accumulates every pass and reduces its sums to residues, and the top rebuilds
each exact sum by Garner's method in two SRAMs and rounds it to FP64. The
block is built on ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): the tile
`gmme_tile` is hardened once and placed 16 times under `gmme_top`.

![placed top](runs/top_place_4.png)

The placed top above is 406.0 x 426.3 um: the 16 tiles (82.9 x 77.8 um each)
with channels of 9.8 and 10.0 um, the ingress and skew registers along the
west and north edges, and the collector, reconstruction, converter and egress
above the two SRAMs in the south band.

## State

This is the trial netlist: both levels are synthesized at full size and
placed on their designed floorplans at 1.0 GHz. The tile is routed, the top
is not, and no whole sign-off run has been made, so nothing is signed off. The sign-off command `signoff` (installed on the
build machine) is the project's sign-off, and only its SIGNOFF PASS at both
levels signs the block off.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| throughput at K = 512 | 16 x (K + 40) = 8,832 cycles a block | 8,464 | top bench `+test=workload`, 2d81083 |
| results | bit-exact | bit-exact in every run (11 top, 12 tile) | `signoff --only design,bench`, 2d81083 |
| cells, first synthesis | tile about 27,000, total about 450,000 | tile 25,040, top's own 27,505, total 428,145 | doc/plan.rst, section Sizes |
| tile utilization | 57% | 57.15% | runs/tile_place_4 |
| tile setup after placement (ideal clocks) | within about 50 ps | -0.8 ps at SS | runs/tile_place_4 |
| top setup after placement (ideal clocks, tile Liberty) | within about 50 ps | -2.0 ps at SS, hold +13.5 ps at FF | runs/top_place_4, 2d81083 |
| channels between tiles | at most 10 um | 9.792 (x), 9.984 (y) | runs/top_place_4 |
| SLVT share | at most 35% of cells | tile 21.0%, top 12.9% | runs/tile_place_4, top floorplan check |
| scan chains | at most 400 flops | tile 8 x 364-365, top 16 of at most 381 | runs/tile_place_4, runs/top_place_4 |
| operand latency | at most 3 cycles, equal on every lane | 2 cycles on every lane | tile bench, every run |
| pin matching | east at west's offset and layer, south at north's | 114 pairs in the tile, 516 across the channels | `make tile-check`, `make top-check` |
| mutants | 26 of 30, 14 of 20 | tile 30/30 and 20/20, top 29/30 and 19/20 (default draw) | doc/verification_tile.rst, doc/verification.rst |
| coverage | 90% of lines and branches | tile and top pass | `signoff --only coverage` (not in CI before RTL freeze) |

The tile is also routed, filled and streamed to GDS (runs/tile_route_2): no
global-route overflow, no detailed-route violation, setup +2.5 ps at SS and
hold +7.0 ps at FF on extracted parasitics, clock insertion 248 ps and skew
49 ps at SS (limits 350 and 80). On that database `signoff --only
timing,layout` passed its 13 checks (IR drop 0.38% against 1%) and
`--only decks` passed, but a whole run at either level has not been made, and
`make tile-final` has not yet been run from a clean build in one go (about
two hours, most of it detailed routing).

The placement figures come from the flow's own timing reports (OpenSTA at SS
with 5% derates and the specification's uncertainty, placement parasitics,
ideal clocks), not from a sign-off run.

Not measured yet (they need the top's clock tree and routing, or the
hand-off views): insertion delay and skew at the top, the top's IR drop, pin
matching on the final LEF, cross-tile setup and hold at SS and FF, Liberty against flat
timing, the free M6 share after routing. The tile's LEF and Liberty in
`build/gmme_tile/views` are estimates from the placed tile with ideal clocks,
so the top is timed without the tile's clock latency (about 231 ps at SS);
the views are still to be written from the routed tile.

Open, beside the sign-off itself:

- The four-state Icarus run is not built. Icarus 13 rejects the package's
  unpacked parameter array and the constant tables that the reducer and the
  reconstruction build from it, so it needs a gate-level netlist with cell
  models or a reworked package.
- No scan shift simulation has run; the chains are stitched and checked for
  count, length and cover by `scripts/check_placed.py` only.
- Mutant survivors that no legal input shows are listed with their reasons
  in doc/verification.rst (the default draw and the `--seed 1` draw both pass
  their bars at the top, 29/30 and 26/30).
- The top's IR-drop analysis must load every tile with the tile's workload
  power (design review DR-12); nothing of the power analysis has run yet.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gmme_pkg.sv` holds `MAC_COLS` and the moduli |
| `tb/` | the tile and top testbenches |
| `model/` | the exact-integer reference model and the generator of `tests/cases` |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | one Tcl script per stage, driven by make |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks of the placed design |
| `doc/` | the plan (specification), the interface, the design review, integration notes, test plans |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

Tools: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, KLayout and
`signoff`, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

    make test          # what CI runs: bench, mutants, the tile through global placement, early checks
    make model         # model self-check (K = 4,096 at the extremes) and test cases
    make tile-place    # tile through detailed placement
    make tile-views    # the tile's LEF and Liberty (SS, TT, FF) for the top
    make top-place     # top through detailed placement on the tile's views

Every stage writes a database under `build/` and is redone when the content
of its inputs changes.
