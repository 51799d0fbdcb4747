# Gallarate-MME build: the tile first, then the top on the tile's views

.DEFAULT_GOAL := all
.PHONY: all test

all: tile-views

include flow/common.mk
include flow/tile.mk
-include flow/top.mk
-include model/model.mk

# What CI runs on every landing
test: tile-ci
