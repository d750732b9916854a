export DESIGN_NAME     = tse_tile
export DESIGN_NICKNAME = tile
export PLATFORM        = asap7

TILE_DIR   = flow/tile
COMMON_DIR = flow/common

# DESIGN
# The tile's own sources, as listed in its design file, so that a change in
# the spine's RTL does not rebuild the tile
TILE_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tile.json'))['files']))")
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE      = constraints/tile.sdc
export TSE_SDC       = $(abspath constraints/tile.sdc)

TILE_MACROS = fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(TILE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(TILE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# LVT comes first, so flops and clock buffers are LVT. Every corner carries
# the memories' views, which are typical-only and derated in the SDC.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map and ABC pass are slow at this size on ASAP7, so the
# adders go through the generic map and the single final ABC run.
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0
export ABC_CLOCK_PERIOD_IN_PS = 937
export SYNTH_HIERARCHICAL    = 0

# Each noise lane's inverse-CDF table (256 x 20) is a ROM, which synthesis
# maps to logic. Register files and SRAMs are macros, so no larger array is
# ever inferred.
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
# Synthesis buffers are removed at the floorplan, with no timing repair
# there: without wires it only chases logic depth that repair cannot fix.
export REMOVE_ABC_BUFFERS  = 1

# The die is sized in the PRE_FLOORPLAN hook from the synthesized netlist at
# the starting utilization, with the aspect that gives the strip its outline.
include flow/common/outline.mk
export TILE_UTILIZATION  = 52
export TILE_CORE_MARGIN  = 1.08
export PRE_FLOORPLAN_TCL  = $(TILE_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TILE_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(TILE_DIR)/pdn.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# PLACEMENT
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
# Repair leaves slews 30% and loads 20% under their limits, since routing
# adds to nets that were repaired to the limit. At 20% the 128-fanout
# enable nets still came out 0.1 ps over the slew limit at FF.
export SLEW_MARGIN           = 30
export CAP_MARGIN            = 20
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supply_connect.tcl
export SCAN_CHAINS           = clk_core {0 1 2 3 4 5 6 7}

# CLOCK TREE
export PRE_CTS_TCL            = $(COMMON_DIR)/memory_clock.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MEMORY_CLOCK_TAP_LEVEL = 2
# Hold is repaired 15 ps past zero, because flat timing across the levels
# reads a few ps worse inside the tile than the tile alone.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

export SKIP_REPORT_METRICS ?= 0
