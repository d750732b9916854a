export DESIGN_NAME     = tse_strip
export DESIGN_NICKNAME = strip
export PLATFORM        = asap7

STRIP_DIR  = flow/strip
COMMON_DIR = flow/common

# DESIGN
# The tile is a hardened block: synthesis keeps it as a black box, and the
# flow reads its abstract (LEF, and Liberty written one corner a session).
STRIP_RTL  ?= $(sort $(wildcard rtl/*.v rtl/*/*.v))
TILE_VIEWS ?= $(abspath build/flow/tile/views)
export TILE_VIEWS
export VERILOG_FILES    = $(STRIP_RTL)
export SDC_FILE         = constraints/strip.sdc
export TSE_SDC          = $(abspath constraints/strip.sdc)
export SYNTH_BLACKBOXES = tse_tile
export ADDITIONAL_LEFS  = $(TILE_VIEWS)/tse_tile.lef
export ADDITIONAL_LIBS  = $(TILE_VIEWS)/tse_tile_slow.lib
# The tile's GDS is merged into the strip's, so that the strip's GDS is whole
export ADDITIONAL_GDS   = $(TILE_VIEWS)/tse_tile.gds
# The tile's memories are fakes with no layout, as in the tile's own GDS
export GDS_ALLOW_EMPTY  = fake.*

# LIBRARIES AND CORNERS
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/tse_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/tse_tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/tse_tile_typical.lib

# SYNTHESIS
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 937
export SYNTH_HIERARCHICAL     = 0

# FLOORPLAN
# Synthesis buffers are removed at the floorplan, with no timing repair
# there: without wires it only chases logic depth that repair cannot fix.
export REMOVE_ABC_BUFFERS  = 1

# Eight tiles in a row above the spine band, with the channels and margins
# of the outline that sized the tile. The die is built from the tile's LEF
# size in the PRE_FLOORPLAN hook. Rows exist only in the band.
include flow/common/outline.mk
export PRE_FLOORPLAN_TCL   = $(STRIP_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(STRIP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export SCAN_SKIP_CELLS     = *_sync.stage1* *_sync.stage2*
export MACRO_PLACEMENT_TCL = $(STRIP_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 0.54
export TAPCELL_TCL         = $(STRIP_DIR)/tapcell.tcl
# Rows at the AHB channel's north end for the port's buffers (ahb_rows.tcl),
# a site more than the macro halo in from either tile
export STRIP_AHB_ROWS       = 60
export STRIP_AHB_ROWS_INSET = 1.08
# The repair round routes the AHB channel's nets whose pins lie this far
# apart on M7 through the channel's middle, the others off M3
# (eco_channel.tcl), and leaves M3 open this far into the channel at either
# end for their turns
export STRIP_CHANNEL_M7_SPAN = 160.0
export STRIP_CHANNEL_M3_END  = 2.0
export STRIP_CHANNEL_STRAP_GAP = 0.3
export PDN_TCL             = $(STRIP_DIR)/pdn.tcl

# PLACEMENT
# The band's register stages are placed along the band by query before
# global placement and released after it. The band pattern yields the tile, the
# stage and the stage register of each stage flop, the fields pattern the
# level and index of each register of the shared fields' tree.
# The centre's logic was placed at 55 to 74% in the band's 27 um, more than
# its horizontal tracks carry past it, so the band is placed at 45%.
export PLACE_DENSITY         = 0.45
export BAND_STAGE_PATTERN    = g_tile\[([0-7])\]\.g_stage\[([0-9]+)\]\.u_stage\.([A-Za-z0-9_]+)
export BAND_FIELDS_PATTERN   = u_band\.g_(side|pair|tile)\[([0-7])\]\.u_fields\.
export BAND_CENTRE_CLEARANCE = 120
export PRE_GLOBAL_PLACE_TCL  = $(STRIP_DIR)/band_stages.tcl
export PRE_RESIZE_TCL        = $(STRIP_DIR)/band_release.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supply_connect.tcl
export SCAN_CHAINS           = clk_core {64 65 66} clk_ahb {67}

# CLOCK TREE
# Our trunk feeds a tap under each tile (clock_trunk.tcl), and the tree
# builder adds only the register subtrees below the taps and the centre's
# buffer, and clk_ahb.
# The tap buffer and a subtree take about 145 ps at SS, a BUFx12f of the
# delay chain about 17. Every buffer type runs 0.48 to 0.55 as long at FF as
# at SS, against 0.67 for the tile's wire-heavy tree, so no chain of cells
# matches both corners. BUFx12f comes nearest in the finest steps.
export PRE_CTS_TCL            = $(STRIP_DIR)/clock_trunk.tcl
export BAND_CLOCK_SUBTREE_PS  = 145
export BAND_CLOCK_STAGE_PS    = 17
export BAND_CLOCK_DELAY_CELL  = BUFx12f_ASAP7_75t_L
export BAND_CENTRE_STAGES     = 3
export CTS_ARGS               = -clk_nets {band_clock_0_net band_clock_1_net band_clock_2_net band_clock_3_net \
                                band_clock_4_net band_clock_5_net band_clock_6_net band_clock_7_net band_clock_centre_net \
                                clk_ahb} \
                                -sink_clustering_enable -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# After the tree, and again after global routing, each chain is set to the
# length whose worse error over SS and FF is least (clock_balance.tcl).
export POST_CTS_TCL           = $(STRIP_DIR)/post_cts.tcl
# Leaves whose sinks stand farther than this from their buffer get a copy of
# it for the far ones (clock_leaves.tcl)
export STRIP_CLOCK_LEAF_REACH = 40
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired 15 ps past zero, as in the tile, since the tile's views
# read its boundary a few ps better than flat timing does.
export HOLD_SLACK_MARGIN      = 15
# Paths from the tiles' outputs are held to 20 ps in the ECO stage's repair
# round (tile_loads_patch.tcl): the strip reads them 15 ps better than flat
# timing does.
export STRIP_TILE_OUTPUT_HOLD_MARGIN = 20
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Global routing leaves a small overflow in the band next to the centre's
# clearance, which detailed routing clears, so the
# overflow is allowed here and the routed database's DRC count is what
# counts.
export GLOBAL_ROUTE_ARGS = -allow_congestion -congestion_iterations 10 -congestion_report_iter_step 5 -verbose
# The repairs after global routing run on its parasitics. With 277 gcells
# over, each incremental reroute ran its congestion iterations again and had
# not ended after 30 minutes; the horizontal layers' smaller reserve
# (global_route.tcl) leaves little for them to do.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL   = $(STRIP_DIR)/global_route.tcl
# Antenna repair at global routing also drops the routes while overflow
# remains (EST-0005 at the next step); the repair after detailed routing
# still runs.
export SKIP_ANTENNA_REPAIR    = 1

# FINISH
export PRE_FINAL_REPORT_TCL  = $(STRIP_DIR)/final_rc.tcl

export SKIP_REPORT_METRICS ?= 0
