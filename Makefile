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
	@echo "make handoff        the hand-off views of both levels in build/handoff"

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

# FULL BUILD AND SIGN-OFF
# Every level from the committed sources to GDS and views, then signoff at
# each level and the project's own checks. A failing step does not stop the
# later ones, and the target fails at the end if any did.
SIGNOFF_STEPS = tile-signoff strip-signoff scan-shift-tile scan-shift-strip four-state-tile four-state-strip \
                flat-timing check-targets

FINAL_DATABASES = SCAN_TILE_DB=build/flow/tile/results/asap7/tile/vt/6_final.odb \
                  SCAN_STRIP_DB=build/flow/strip/results/asap7/strip/vt/6_final.odb

signoff:
	$(MAKE) both-levels
	$(MAKE) strip-swap
	$(MAKE) strip-views
	$(MAKE) handoff
	failed=""; \
	for step in $(SIGNOFF_STEPS); do $(MAKE) $$step $(FINAL_DATABASES) || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

-include flow/flow.mk
-include flow/signoff_checks.mk
-include flow/handoff.mk
-include flow/review.mk

# CI STEPS
CI_SIGNOFF_CORES ?= 8
CI_TILE_DB = build/flow/ci-tile/results/asap7/tile/base/3_place.odb
CI_STRIP_NETLIST = build/flow/ci-strip/results/asap7/strip/base/1_2_yosys.v

.PHONY: ci-function-strip ci-function-tile ci-early-tile ci-early-strip

ci-function-strip:
	$(SIGNOFF) run signoff/strip.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-strip-function

ci-function-tile:
	$(SIGNOFF) run signoff/tile.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-tile-function

ci-early-tile:
	$(SIGNOFF) run signoff/tile.toml -j $(CORES) --early $(CI_TILE_DB) --out build/signoff/ci-tile-early

# The strip is judged on its synthesized netlist, with the tile's abstract written from the CI placement.
ci-early-strip:
	$(MAKE) -f flow/flow.mk tile-abstract TILE_WORK=build/flow/ci-tile TILE_ABSTRACT_SOURCE=3_place
	$(MAKE) -f flow/flow.mk strip-synth STRIP_WORK=build/flow/ci-strip TILE_WORK=build/flow/ci-tile
	$(SIGNOFF) run signoff/strip.toml -j $(CORES) -D tile_views=build/flow/ci-tile/views \
	  --early $(CI_STRIP_NETLIST) --out build/signoff/ci-strip-early
-include flow/checks.mk
