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
# each level and the project's own checks. A failing flow stage stops the
# chain; a failing check does not stop the others, and the target fails at
# the end if any did.
#
# The whole chain takes longer than a working session. Each stage that ends
# well leaves a stamp in build/stamps holding the hash of the sources that
# it reads (flow/stage_hash.sh), and make signoff keeps a stage whose stamp
# holds the same hash, so that a run stopped with its session goes on, in a
# new checkout with the same build folder, from the stage it was in, and a
# change redoes only the stages that read what changed, and those after
# them. A flow stage's hash leaves out the files that only the checks read
# (CHECK_ONLY) and those that a later stage reads first (STAGE_FILES_*);
# a check's hash, and the hand-off's, leave out only doc/, runs/ and the
# README. Once a stage runs, every stage and check after it runs too. Inside
# a stage ORFS judges by date, so the tracked files first get their last
# commit's date (flow/restore_dates.sh).
#
# The tile's signoff run starts as soon as both levels are built, beside the
# strip's ECO rounds, on SIGNOFF_EARLY_CORES threads. The other checks run
# side by side once the strip's views are written: the strip's signoff run,
# then the targets check, which reads both runs' IR drop; flat timing; the
# scan shift and four-state simulations one after another; the strip's
# floorplan check. Each check's output goes to build/stamps/CHECK.log, and
# build/stamps/chain.log records each stage's start, end and hash. Under
# make -n, which runs lines that call make, the chain only says so.
SIGNOFF_FLOW_STAGES = both-levels strip-eco-balance strip-eco strip-swap strip-eco-log strip-eco-log2 strip-swap-log \
                      strip-views handoff
SIGNOFF_STEPS = tile-signoff strip-signoff scan-shift-tile scan-shift-strip four-state-tile four-state-strip \
                flat-timing check-targets floorplan-check-strip
SIGNOFF_STAMPS = build/stamps
SIGNOFF_EARLY_CORES ?= 4
CHECK_ONLY = scripts tests tb sim model signoff designs .ci flow/signoff_checks.mk flow/checks.mk flow/review.mk \
             flow/handoff.mk
FULL_HASH_STAGES = handoff
# The repair round's reroute in a new session is read by no stage before it.
STAGE_FILES_strip_eco = flow/common/eco_reroute.tcl
STAGE_FILES_strip_eco_log = flow/strip/log_ready.mk flow/strip/log_ready_patch.tcl flow/common/hold_patch_branch.tcl
STAGE_HASH = env SIGNOFF_STAGES="$(SIGNOFF_FLOW_STAGES)" CHECK_ONLY="$(CHECK_ONLY)" FULL_HASH_STAGES="$(FULL_HASH_STAGES)" \
             $(foreach v,$(filter STAGE_FILES_%,$(.VARIABLES)),$(v)="$($(v))") sh flow/stage_hash.sh

# The checks read the final databases. Flat timing runs two of its four
# sessions at a time (about 10 minutes each, 160,000 cells a session) beside
# the strip's signoff run.
FINAL_DATABASES = SCAN_TILE_DB=build/flow/tile/results/asap7/tile/vt/6_final.odb \
                  SCAN_STRIP_DB=build/flow/strip/results/asap7/strip/$(STRIP_FINAL_VARIANT)/6_final.odb FLAT_JOBS=2

signoff:
	git rev-parse HEAD > /dev/null
	sh flow/restore_dates.sh
	@if [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then echo "make signoff: dry run, no stage run or stamped"; exit 0; fi; \
	mkdir -p $(SIGNOFF_STAMPS); log=$(SIGNOFF_STAMPS)/chain.log; rm -f $(SIGNOFF_STAMPS)/*.failed $(SIGNOFF_STAMPS)/*.ended; \
	note() { echo "$$(date -u '+%Y-%m-%d %H:%M:%S') $$*" | tee -a $$log; }; \
	check() { \
	  hash=$$($(STAGE_HASH) $$1); \
	  if [ $$ran = 0 ] && [ "$$(cat $(SIGNOFF_STAMPS)/$$1 2>/dev/null)" = "$$hash" ]; then note "$$1 kept (passed at sources $$hash)"; return 0; fi; \
	  note "$$1 started at sources $$hash"; \
	  if $(MAKE) $$1 $(FINAL_DATABASES) $$2 > $(SIGNOFF_STAMPS)/$$1.log 2>&1; then echo $$hash > $(SIGNOFF_STAMPS)/$$1; note "$$1 passed"; \
	  else touch $(SIGNOFF_STAMPS)/$$1.failed; note "$$1 failed ($(SIGNOFF_STAMPS)/$$1.log)"; return 1; fi; \
	}; \
	note "make signoff at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')"; \
	for stage in $(SIGNOFF_FLOW_STAGES) $(SIGNOFF_STEPS); do \
	  $(STAGE_HASH) $$stage > /dev/null || { note "$$stage: no hash of its sources"; exit 1; }; \
	done; \
	ran=0; tile=""; \
	for stage in $(SIGNOFF_FLOW_STAGES); do \
	  hash=$$($(STAGE_HASH) $$stage); \
	  if [ $$ran = 0 ] && [ "$$(cat $(SIGNOFF_STAMPS)/$$stage 2>/dev/null)" = "$$hash" ]; then note "$$stage kept (done at sources $$hash)"; \
	  else \
	    note "$$stage started at sources $$hash"; \
	    ran=1; $(MAKE) $$stage || { note "$$stage failed"; [ -z "$$tile" ] || wait $$tile; exit 1; }; \
	    echo $$hash > $(SIGNOFF_STAMPS)/$$stage; note "$$stage done"; \
	  fi; \
	  if [ $$stage = both-levels ]; then \
	    { check tile-signoff SIGNOFF_CORES=$(SIGNOFF_EARLY_CORES); touch $(SIGNOFF_STAMPS)/tile-signoff.ended; } & tile=$$!; \
	  fi; \
	done; \
	{ while [ ! -f $(SIGNOFF_STAMPS)/tile-signoff.ended ]; do sleep 30; done; \
	  [ ! -f $(SIGNOFF_STAMPS)/tile-signoff.failed ] && check strip-signoff; check check-targets; } & strip=$$!; \
	check flat-timing & flat=$$!; \
	{ check scan-shift-tile; check scan-shift-strip; check four-state-tile; check four-state-strip; } & simulation=$$!; \
	check floorplan-check-strip; \
	wait $$tile $$strip $$flat $$simulation; \
	[ ! -f $(SIGNOFF_STAMPS)/tile-signoff.failed ] || [ -f $(SIGNOFF_STAMPS)/strip-signoff.failed ] || \
	  { touch $(SIGNOFF_STAMPS)/strip-signoff.failed; note "strip-signoff not run: the tile's run failed"; }; \
	failed=$$(cd $(SIGNOFF_STAMPS) && ls *.failed 2>/dev/null | sed 's/\.failed$$//' | tr '\n' ' '); \
	if [ -n "$$failed" ]; then note "make signoff: failed: $$failed"; exit 1; fi; \
	note "make signoff: every stage and check passed"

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
