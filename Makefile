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
