# Khujand-TSE top-level make file. Flow targets per level are in flow/flow.mk.

SIGNOFF ?= signoff
PYTHON ?= python3
CORES ?= 4

.PHONY: help ci model-test cases rom lock check-function check-early signoff

help:
	@echo "make ci             what CI runs (the README's test command)"
	@echo "make model-test     reference model tests"
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make rom            regenerate rtl/tse_icdf_rom.v"
	@echo "make check-function signoff lock, design and bench at both levels"
	@echo "make signoff        every level from a clean checkout to GDS, then signoff"

# REFERENCE MODEL
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

cases:
	$(PYTHON) model/cases.py

rom:
	$(PYTHON) model/icdf_table.py

# SIGN-OFF GROUPS RUN IN CI
lock:
	$(SIGNOFF) lock

check-function:
	$(SIGNOFF) run signoff/strip.toml -j $(CORES) --only lock,design,bench --out build/signoff/ci-strip-function
	$(SIGNOFF) run signoff/tile.toml -j $(CORES) --only lock,design,bench --out build/signoff/ci-tile-function

ci:
	bash .ci/steps

-include flow/flow.mk

# CI STEPS
CI_SIGNOFF_CORES ?= 8
CI_TILE_DB = build/flow/ci-tile/results/asap7/tile/base/3_place.odb
CI_STRIP_NETLIST = build/flow/ci-strip/results/asap7/strip/base/1_2_yosys.v

.PHONY: ci-function-strip ci-function-tile ci-early-tile ci-early-strip

ci-function-strip:
	$(SIGNOFF) run signoff/strip.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/ci-strip-function

ci-function-tile:
	$(SIGNOFF) run signoff/tile.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/ci-tile-function

ci-early-tile:
	$(SIGNOFF) run signoff/tile.toml -j $(CORES) --early $(CI_TILE_DB) --out build/signoff/ci-tile-early

# The strip is judged on its synthesized netlist, with the tile's abstract written from the CI placement.
ci-early-strip:
	$(MAKE) -f flow/flow.mk tile-abstract TILE_WORK=build/flow/ci-tile TILE_ABSTRACT_SOURCE=3_place
	$(MAKE) -f flow/flow.mk strip-synth STRIP_WORK=build/flow/ci-strip TILE_WORK=build/flow/ci-tile
	$(SIGNOFF) run signoff/strip.toml -j $(CORES) -D tile_views=build/flow/ci-tile/views \
	  --early $(CI_STRIP_NETLIST) --out build/signoff/ci-strip-early
