FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    := build/flow
PLATFORM_COPY := build/platform/asap7
PYTHON_EXE    ?= python3
FLOW_CORES    ?= 12

# Each level runs ORFS in its own work area. FLOW_OPTIONS passes settings
# through, for example TILE_RTL or VERILOG_TOP_PARAMS for a scratch run.
ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(abspath $(PLATFORM_COPY)) NUM_CORES=$(FLOW_CORES) \
       YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
       OPENSTA_EXE=$(shell command -v sta)
TILE_WORK  ?= $(FLOW_BUILD)/tile
STRIP_WORK ?= $(FLOW_BUILD)/strip
TILE_ORFS  = $(ORFS) DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(abspath $(TILE_WORK)) $(FLOW_OPTIONS)
# The strip reads the tile's final views. STRIP_TILE_VIEWS can point a stage
# at views written from an earlier stage of the tile (tile-abstract with
# TILE_VIEWS_DIR), so that the strip starts while the tile is still routed.
STRIP_TILE_VIEWS ?= $(abspath $(TILE_WORK))/views
STRIP_ORFS = $(ORFS) DESIGN_CONFIG=flow/strip/config.mk WORK_HOME=$(abspath $(STRIP_WORK)) TILE_VIEWS=$(STRIP_TILE_VIEWS) $(FLOW_OPTIONS)
TILE_RESULTS  = $(TILE_WORK)/results/asap7/tile/base
STRIP_RESULTS = $(STRIP_WORK)/results/asap7/strip/base

# The strip's final database is its ECO stage's (flow/eco.mk): a round that
# sets the clock chains on the routed strip, one that repairs what routing
# left, a threshold-voltage swap (vt) on the setup paths that the repair
# round's routing left within 10 ps, two log_ready rounds (lr, lr2) that
# give the paths from log_ready the hold that flat timing needs, and a swap
# with a guard on those paths (lrvt). The hold round at a larger margin
# (strip-eco-hold) does not converge and stays out. The
# tile's final database is its threshold-voltage swap's (vt, flow/eco.mk),
# which moves the gates and flops of the setup paths within 10 ps to SLVT
# and routes nothing. Its useful-skew round (eco) leaves spacing faults on
# clock nets and stays out.
TILE_FINAL_VARIANT  ?= vt
TILE_FINAL_RESULTS   = $(TILE_WORK)/results/asap7/tile/$(TILE_FINAL_VARIANT)
STRIP_FINAL_VARIANT ?= lrvt
STRIP_FINAL_RESULTS  = $(STRIP_WORK)/results/asap7/strip/$(STRIP_FINAL_VARIANT)

.PHONY: flow-platform flow-platform-check
.PHONY: tile-synth tile-floorplan tile-place tile-gp tile-cts tile-route tile-final tile-abstract tile-views tile-lanes
.PHONY: strip-synth strip-floorplan strip-place strip-cts strip-route strip-final strip-views
.PHONY: ci-flow floorplan-check floorplan-check-fails layout-image flow-clean
.PHONY: tile-signoff strip-signoff

# PLATFORM
flow-platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: flow/platform/setup.sh
	sh flow/platform/setup.sh $(PLATFORM_COPY)

# The withdrawn 256x64 must stop the build. This runs the flow on a small
# netlist that instantiates it and passes only if that build fails at link.
flow-platform-check: flow-platform
	mkdir -p $(FLOW_BUILD)
	rm -rf $(FLOW_BUILD)/withdrawn
	if $(ORFS) DESIGN_CONFIG=tests/cases/withdrawn_macro.mk WORK_HOME=$(abspath $(FLOW_BUILD)/withdrawn) \
	    synth > $(FLOW_BUILD)/withdrawn.log 2>&1; then \
	  echo "FAIL: a netlist with fakeram_256x64 was built"; exit 1; fi
	grep -E "ERROR.*fakeram_256x64|fakeram_256x64.*not found" $(FLOW_BUILD)/withdrawn.log
	rm -rf $(FLOW_BUILD)/withdrawn-kit
	$(ORFS) DESIGN_CONFIG=tests/cases/withdrawn_macro.mk WORK_HOME=$(abspath $(FLOW_BUILD)/withdrawn-kit) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 synth > $(FLOW_BUILD)/withdrawn-kit.log 2>&1 || \
	  { echo "FAIL: the netlist does not build on the installed kit either"; exit 1; }
	@echo "PASS: the build refuses fakeram_256x64, which the installed kit would take"

# TILE
tile-synth: flow-platform
	$(TILE_ORFS) synth

tile-floorplan: tile-synth
	$(TILE_ORFS) floorplan

tile-gp: tile-floorplan
	$(TILE_ORFS) $(abspath $(TILE_RESULTS))/3_3_place_gp.odb

tile-place: tile-floorplan
	$(TILE_ORFS) place

tile-cts: tile-place
	$(TILE_ORFS) cts

tile-route: tile-cts
	$(TILE_ORFS) route

tile-final: tile-route
	$(TILE_ORFS) finish

# The strip reads the tile through its abstract. TILE_ABSTRACT_SOURCE picks
# the stage it is written from (3_place until the tile is routed).
TILE_ABSTRACT_SOURCE ?= 6_final
TILE_VIEWS_DIR ?= $(abspath $(TILE_WORK))/views

tile-abstract:
	for corner in slow fast typical; do \
	  $(TILE_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl CORNERS=$$corner \
	    ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) VIEWS_DIR=$(TILE_VIEWS_DIR) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# The hand-off set: abstract and Liberty by corner, and the final GDS,
# netlist, parasitics and functional constraints beside them
tile-views: tile-final
	$(if $(filter base,$(TILE_FINAL_VARIANT)),,test -f $(TILE_FINAL_RESULTS)/6_final.gds || $(MAKE) -f flow/flow.mk $(if $(filter vt,$(TILE_FINAL_VARIANT)),tile-swap,tile-eco))
	$(MAKE) -f flow/flow.mk tile-abstract TILE_ABSTRACT_SOURCE=6_final FLOW_OPTIONS="$(FLOW_OPTIONS) FLOW_VARIANT=$(TILE_FINAL_VARIANT)"
	cp $(TILE_FINAL_RESULTS)/6_final.gds $(TILE_VIEWS_DIR)/tse_tile.gds
	cp $(TILE_FINAL_RESULTS)/6_final.v $(TILE_VIEWS_DIR)/tse_tile.v
	cp $(TILE_FINAL_RESULTS)/6_final.spef $(TILE_VIEWS_DIR)/tse_tile.spef
	cp constraints/tile.sdc constraints/tile_func.sdc constraints/tile_shift.sdc $(TILE_VIEWS_DIR)/

# Cell counts per unit at each accepted lane count, from scratch runs that
# keep the hierarchy and set NOISE_LANES by chparam (VERILOG_TOP_PARAMS)
tile-lanes: flow-platform
	for lanes in 4 5 6; do \
	  $(ORFS) DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(abspath $(FLOW_BUILD))/lanes-$$lanes \
	    SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 VERILOG_TOP_PARAMS="NOISE_LANES $$lanes" synth || exit 1; \
	  echo "NOISE_LANES $$lanes: $(FLOW_BUILD)/lanes-$$lanes/reports/asap7/tile/base/synth_stat.txt"; \
	done

# STRIP
strip-synth: flow-platform
	$(STRIP_ORFS) synth

strip-floorplan: strip-synth
	$(STRIP_ORFS) floorplan

strip-place: strip-floorplan
	$(STRIP_ORFS) place

strip-cts: strip-place
	$(STRIP_ORFS) cts

strip-route: strip-cts
	$(STRIP_ORFS) route

strip-final: strip-route
	$(STRIP_ORFS) finish

# The views read the final database as the flow left it, and run the flow
# only where a database is missing. With strip-final as a prerequisite, ORFS
# would route the base strip again whenever a hook file is newer than its
# route.
STRIP_VARIANT_TARGET_hold = strip-eco-hold
STRIP_VARIANT_TARGET_vt   = strip-swap
STRIP_VARIANT_TARGET_lr   = strip-eco-log
STRIP_VARIANT_TARGET_lrvt = strip-swap-log

strip-views:
	test -f $(STRIP_RESULTS)/6_final.gds || $(MAKE) -f flow/flow.mk strip-final
	$(if $(filter base,$(STRIP_FINAL_VARIANT)),,test -f $(STRIP_FINAL_RESULTS)/6_final.gds || $(MAKE) -f flow/flow.mk $(or $(STRIP_VARIANT_TARGET_$(STRIP_FINAL_VARIANT)),strip-eco))
	for corner in slow fast typical; do \
	  $(STRIP_ORFS) FLOW_VARIANT=$(STRIP_FINAL_VARIANT) run RUN_SCRIPT=flow/common/abstract.tcl CORNERS=$$corner \
	    ABSTRACT_SOURCE=6_final VIEWS_DIR=$(abspath $(STRIP_WORK))/views RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	cp $(STRIP_FINAL_RESULTS)/6_final.gds $(STRIP_WORK)/views/tse_strip.gds
	cp $(STRIP_FINAL_RESULTS)/6_final.v $(STRIP_WORK)/views/tse_strip.v
	cp $(STRIP_FINAL_RESULTS)/6_final.spef $(STRIP_WORK)/views/tse_strip.spef
	cp constraints/strip_func.sdc constraints/strip_shift.sdc constraints/strip.sdc $(STRIP_WORK)/views/

# BOTH LEVELS, SIDE BY SIDE
# The strip starts once the tile is routed globally: its synthesis, placement,
# clock tree and routing read views written from the tile's global route
# (5_1_grt, tree built), while the tile is routed, swapped and its final
# views written beside it. The strip's final report, GDS and ECO rounds then
# read the final views. The final views' dates are set back to before the
# strip's synthesis, so that make does not take them for a reason to build
# the strip again from synthesis; the ECO rounds' balance is made with them.
# The strip's routing waits for the tile to finish: the two detailed routers
# take about 30 and 11 GB. Thread counts are fixed (tile 12, strip 3 up to
# the tree and 8 for routing), since detailed routing repeats only at a
# fixed count.
TILE_EARLY_VIEWS = $(abspath $(TILE_WORK))/views-grt
STRIP_EARLY_CORES ?= 3
STRIP_ROUTE_CORES ?= 8

.PHONY: tile-grt both-levels

tile-grt: tile-cts
	$(TILE_ORFS) $(abspath $(TILE_RESULTS))/5_1_grt.odb

# The early views are written once for each global route of the tile: were
# they written again when make signoff goes on after a stop, their new dates
# would send the strip back to synthesis. The typical view is the last one
# that tile-abstract writes.
$(TILE_EARLY_VIEWS)/tse_tile_typical.lib: $(TILE_RESULTS)/5_1_grt.odb
	$(MAKE) -f flow/flow.mk tile-abstract TILE_ABSTRACT_SOURCE=5_1_grt TILE_VIEWS_DIR=$(TILE_EARLY_VIEWS) FLOW_CORES=2

both-levels: tile-grt
	$(MAKE) -f flow/flow.mk $(TILE_EARLY_VIEWS)/tse_tile_typical.lib
	{ $(MAKE) -f flow/flow.mk tile-views > $(FLOW_BUILD)/tile-views.log 2>&1; echo $$? > $(FLOW_BUILD)/tile-views.rc; } & \
	$(MAKE) -f flow/flow.mk strip-cts STRIP_TILE_VIEWS=$(TILE_EARLY_VIEWS) FLOW_CORES=$(STRIP_EARLY_CORES); \
	strip=$$?; wait; \
	test "$$(cat $(FLOW_BUILD)/tile-views.rc)" = 0 || { echo "both-levels: the tile failed (tile-views.log)"; tail -20 $(FLOW_BUILD)/tile-views.log; exit 1; }; \
	test $$strip = 0 || { echo "both-levels: the strip failed before routing"; exit 1; }
	$(MAKE) -f flow/flow.mk strip-route STRIP_TILE_VIEWS=$(TILE_EARLY_VIEWS) FLOW_CORES=$(STRIP_ROUTE_CORES)
	touch -r $(STRIP_RESULTS)/1_synth.odb -d '-1 hour' $(TILE_VIEWS_DIR)/*
	$(MAKE) -f flow/flow.mk strip-final FLOW_CORES=$(STRIP_ROUTE_CORES)

# SIGN-OFF
# Each level whole, from the databases and views that the flow left. The
# strip's run also needs the tile's run to have passed on the same GDS.
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8

tile-signoff:
	$(SIGNOFF) run signoff/tile.toml -j $(SIGNOFF_CORES) --out build/signoff/tile

strip-signoff:
	$(SIGNOFF) run signoff/strip.toml -j $(SIGNOFF_CORES) --out build/signoff/strip

# FLOORPLAN AND SCAN TARGETS
TILE_REPORTS  = $(TILE_WORK)/reports/asap7/tile/base
CHECK_FLOORPLAN = openroad -no_init -exit scripts/check_floorplan.tcl

# The tile's check, on its placement. The strip's runs on its final database
# (floorplan-check-strip in flow/checks.mk).
floorplan-check:
	CHECK_LEVEL=tile CHECK_DB=$(TILE_RESULTS)/3_place.odb CHECK_SETTINGS=flow/tile/config.mk \
	  CHECK_SIZING=$(TILE_REPORTS)/floorplan_sizing.rpt $(CHECK_FLOORPLAN)

# The check must fail on the placed tile with one macro turned to R180
floorplan-check-fails:
	mkdir -p $(FLOW_BUILD)/check
	GOOD_DB=$(TILE_RESULTS)/3_place.odb BAD_DB=$(FLOW_BUILD)/check/tile_r180.odb \
	  openroad -no_init -exit tests/cases/macro_r180.tcl
	if CHECK_LEVEL=tile CHECK_DB=$(FLOW_BUILD)/check/tile_r180.odb CHECK_SETTINGS=flow/tile/config.mk \
	    CHECK_SIZING=$(TILE_REPORTS)/floorplan_sizing.rpt $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check/r180.log 2>&1; then \
	  echo "FAIL: check_floorplan passed a macro in R180"; exit 1; fi
	grep "FAIL: macro .* is R180" $(FLOW_BUILD)/check/r180.log
	@echo "PASS: check_floorplan refuses a macro in R180"

# LAYOUT PICTURE
# A small PNG of a placed or routed level, or of a window of it (IMAGE_WINDOW
# as x0,y0,x1,y1 in um), for example
#   make -f flow/flow.mk layout-image IMAGE_DB=build/flow/tile/results/asap7/tile/base/3_place.odb IMAGE_PNG=tile.png
IMAGE_WIDTH ?= 560
layout-image:
	IMAGE_DB=$(IMAGE_DB) IMAGE_DUMP=$(abspath $(FLOW_BUILD))/layout.rects openroad -no_init -exit flow/common/layout_dump.tcl
	$(PYTHON_EXE) flow/common/layout_image.py $(FLOW_BUILD)/layout.rects $(IMAGE_PNG) $(IMAGE_WIDTH) $(IMAGE_WINDOW)

# CI
# The tile through placement in a fresh work area, the tools' own reports on
# it in every mode, and the floorplan and scan check.
CI_WORK = $(FLOW_BUILD)/ci-tile
CI_RESULTS = $(CI_WORK)/results/asap7/tile/base
CI_ORFS = $(ORFS) DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(abspath $(CI_WORK)) $(FLOW_OPTIONS)

ci-flow: flow-platform
	rm -rf $(CI_WORK)
	$(CI_ORFS) place
	for mode in func shift flow; do \
	  sdc=constraints/tile_$$mode.sdc; [ $$mode = flow ] && sdc=constraints/tile.sdc; \
	  $(CI_ORFS) run RUN_SCRIPT=flow/common/ci_reports.tcl CI_MODE=$$mode CI_SDC=$$sdc \
	    CI_DB=$(abspath $(CI_RESULTS))/3_place.odb CI_REPORTS=$(abspath $(CI_WORK))/ci RUN_LOG_NAME_STEM=ci_$$mode \
	    > $(CI_WORK)/ci_$$mode.log 2>&1 || { echo "ci-flow: the $$mode report run failed"; tail -20 $(CI_WORK)/ci_$$mode.log; exit 1; }; \
	done
	tclsh flow/common/ci_verdict.tcl $(CI_WORK)/ci func shift flow
	$(MAKE) -f flow/flow.mk floorplan-check TILE_WORK=$(CI_WORK)

flow-clean:
	rm -rf $(FLOW_BUILD)/tile $(FLOW_BUILD)/strip $(FLOW_BUILD)/withdrawn $(PLATFORM_COPY)

-include flow/eco.mk
include flow/strip/log_ready.mk
