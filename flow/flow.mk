# Physical flow: OpenROAD-flow-scripts driven from the repository root, on a
# run-time copy of the ASAP7 platform. Included from the top Makefile.

FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    := build/flow
PLATFORM_COPY := build/platform/asap7
FLOW_CORES    ?= 4

# Each level runs ORFS in its own work area. FLOW_OPTIONS passes settings
# through, for example TILE_RTL or VERILOG_TOP_PARAMS for a scratch run.
ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(abspath $(PLATFORM_COPY)) NUM_CORES=$(FLOW_CORES) \
       YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
       OPENSTA_EXE=$(shell command -v sta)
TILE_WORK  ?= $(FLOW_BUILD)/tile
STRIP_WORK ?= $(FLOW_BUILD)/strip
TILE_ORFS  = $(ORFS) DESIGN_CONFIG=flow/tile/config.mk WORK_HOME=$(abspath $(TILE_WORK)) $(FLOW_OPTIONS)
STRIP_ORFS = $(ORFS) DESIGN_CONFIG=flow/strip/config.mk WORK_HOME=$(abspath $(STRIP_WORK)) $(FLOW_OPTIONS)
TILE_RESULTS  = $(TILE_WORK)/results/asap7/tile/base
STRIP_RESULTS = $(STRIP_WORK)/results/asap7/strip/base

.PHONY: flow-platform flow-platform-check
.PHONY: tile-synth tile-floorplan tile-place tile-gp tile-cts tile-route tile-final tile-views
.PHONY: strip-synth strip-floorplan strip-place strip-cts strip-route strip-final strip-views
.PHONY: ci-flow floorplan-check floorplan-check-fails flow-clean

# PLATFORM
flow-platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: flow/platform/setup.sh
	sh flow/platform/setup.sh $(PLATFORM_COPY)

# The withdrawn 256x64 must stop the build. This runs the flow on a small
# netlist that instantiates it and passes only if that build fails at link.
flow-platform-check: flow-platform
	rm -rf $(FLOW_BUILD)/withdrawn
	if $(ORFS) DESIGN_CONFIG=tests/cases/withdrawn_macro.mk WORK_HOME=$(abspath $(FLOW_BUILD)/withdrawn) \
	    synth > $(FLOW_BUILD)/withdrawn.log 2>&1; then \
	  echo "FAIL: a netlist with fakeram_256x64 was built"; exit 1; fi
	grep -E "ERROR.*fakeram_256x64|fakeram_256x64.*not found" $(FLOW_BUILD)/withdrawn.log
	@echo "PASS: the build refuses fakeram_256x64"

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

tile-views: tile-final
	$(TILE_ORFS) generate_abstract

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

strip-views: strip-final
	$(STRIP_ORFS) generate_abstract

flow-clean:
	rm -rf $(FLOW_BUILD)/tile $(FLOW_BUILD)/strip $(FLOW_BUILD)/withdrawn $(PLATFORM_COPY)
