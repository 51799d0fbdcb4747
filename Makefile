# Gallarate-MME build: the tile first, then the top on the tile's views

.DEFAULT_GOAL := all
.PHONY: all test

all: tile-views

include flow/common.mk
include flow/tile.mk
-include flow/top.mk
-include model/model.mk

# Mutants of both benches
.PHONY: tile-mutants top-mutants
tile-mutants:
	$(SIGNOFF) run signoff/gmme_tile.toml --only mutants --out build/signoff/tile-mutants

top-mutants:
	$(SIGNOFF) run signoff/gmme_top.toml --only mutants --out build/signoff/top-mutants

# What CI runs on every landing
test: tile-ci top-ci tile-mutants top-mutants
