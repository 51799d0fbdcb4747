# Gallarate-MME build: the tile first, then the top on the tile's views

.DEFAULT_GOAL := all
.PHONY: all test

all: tile-views

include flow/common.mk
include flow/tile.mk
-include flow/top.mk
-include flow/sim.mk
-include flow/flat.mk
-include model/model.mk
-include flow/checks.mk
-include flow/views.mk
-include flow/proofs.mk

# Mutants of both benches
.PHONY: tile-mutants top-mutants
tile-mutants:
	$(SIGNOFF) run signoff/gmme_tile.toml --only mutants --out build/signoff/tile-mutants

top-mutants:
	$(SIGNOFF) run signoff/gmme_top.toml --only mutants --out build/signoff/top-mutants

# What CI runs on every landing
# The operand-latency check reads any placed tile, so CI holds the globally placed one to
# it and to its bad case.
CI_OPERAND := OPERAND_DB=build/gmme_tile/global.odb
.PHONY: ci-operand
ci-operand: build/gmme_tile/global.odb
	$(MAKE) --no-print-directory tile-operand-check tile-operand-check-case $(CI_OPERAND)

test: lib-gate-case tile-ci top-ci ci-operand top-fold-proof top-fold-proof-case views-sdc-check-case tile-mutants top-mutants

# Both levels from a clean checkout to GDS, the whole sign-off of each, and the project's
# own checks of the targets that signoff does not measure. The top is built by a make of
# its own once the tile's views exist: flow/top.mk chooses the tile's LEF and Liberty when
# it is read, and would take the stand-in abstract in a make that started before them.
# SIGNOFF_ARGS passes options to both sign-off runs (say --record -j 12).
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-tile signoff-top own-checks top-built
signoff-tile: tile-views
	$(SIGNOFF) run signoff/gmme_tile.toml $(SIGNOFF_ARGS)

top-built: tile-views
	$(MAKE) --no-print-directory top-final

signoff-top: signoff-tile top-built
	$(SIGNOFF) run signoff/gmme_top.toml $(SIGNOFF_ARGS)

# Each group goes on past a failing check (make -k), so that one miss leaves the rest run.
.PHONY: own-checks-quick own-checks-flat handoff
own-checks: own-checks-quick own-checks-flat

own-checks-quick: top-built
	$(MAKE) -k --no-print-directory tile-check tile-check-case tile-target-checks tile-target-cases \
		top-check top-check-case top-clock-check top-tile-inputs top-tile-inputs-case \
		tile-scan-sim tile-scan-case top-scan-sim top-scan-case \
		tile-xsim tile-xsim-case top-xsim top-xsim-case

own-checks-flat: top-built
	$(MAKE) --no-print-directory top-flat CORNER=SS
	$(MAKE) --no-print-directory top-flat CORNER=FF
	$(MAKE) -k --no-print-directory top-flat-compare top-cross-tile top-flat-case

# The hand-off views of both levels, from the final databases of this make
handoff: top-built
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views-sdc-check

signoff: signoff-top own-checks handoff
