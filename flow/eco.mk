# TILE ECO
# One round on the routed tile: the frame counter's useful skew
# (eco_skew.tcl), with no repair, since hold and slew pass as routed. The stage reads the base results of
# TILE_WORK and writes 6_1_fill.odb and .sdc of its own variant, and ORFS's
# final report and GDS steps finish that variant from there.
#
# A stage that needs an earlier variant builds it unless its 6_final.gds is
# there: the GDS is the last file a stage writes, while 6_final.odb comes at
# the start of the final report, so a stage stopped in its report or GDS
# step is not taken for done.
TILE_ECO_VARIANT ?= eco
TILE_ECO_SOURCE  ?= 6_final
TILE_ECO_RESULTS  = $(TILE_WORK)/results/asap7/tile/$(TILE_ECO_VARIANT)
TILE_ECO_ORFS     = $(TILE_ORFS) FLOW_VARIANT=$(TILE_ECO_VARIANT)

# Slews and loads are repaired 10% under their limits, since no repair
# follows the reroute. Hold is repaired to the flow's HOLD_SLACK_MARGIN
# unless ECO_HOLD_MARGIN is given.
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN  ?= 10
ECO_HOLD_MARGIN ?=

.PHONY: tile-eco

# The router takes pin access and its first pass over the whole tile again,
# however few nets changed: about 25 minutes and 29 GB on four threads.
tile-eco: $(TILE_RESULTS)/$(TILE_ECO_SOURCE).odb $(TILE_RESULTS)/$(TILE_ECO_SOURCE).spef
	$(TILE_ECO_ORFS) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_DIR=$(abspath $(TILE_RESULTS)) ECO_SOURCE=$(TILE_ECO_SOURCE) ECO_EDIT_TCL=flow/tile/eco_skew.tcl ECO_REPAIR=0 \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	cp $(TILE_ECO_RESULTS)/6_1_fill.sdc $(TILE_ECO_RESULTS)/6_final.sdc
	$(TILE_ECO_ORFS) do-6_report do-gds
	sed -n '/^SUMMARY/,$$p' $(TILE_WORK)/reports/asap7/tile/$(TILE_ECO_VARIANT)/6_0_eco.rpt

# TILE THRESHOLD-VOLTAGE SWAP
# The gates and flops on the slow corner's setup paths within ECO_SWAP_MARGIN
# ps move to SLVT on the routed tile (flow/common/eco_swap.tcl). No wire changes, so
# the round routes nothing; the flow's final report extracts it again.
TILE_SWAP_VARIANT ?= vt
TILE_SWAP_RESULTS  = $(TILE_WORK)/results/asap7/tile/$(TILE_SWAP_VARIANT)
ECO_SWAP_MARGIN ?= 10
ECO_SWAP_HOLD_FLOOR ?= 5
ECO_SWAP_FLOPS ?= 1

.PHONY: tile-swap

tile-swap: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef
	$(TILE_ORFS) FLOW_VARIANT=$(TILE_SWAP_VARIANT) run RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_DIR=$(abspath $(TILE_RESULTS)) ECO_SOURCE=6_final \
	  ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN) ECO_SWAP_HOLD_FLOOR=$(ECO_SWAP_HOLD_FLOOR) ECO_SWAP_FLOPS=$(ECO_SWAP_FLOPS)
	cp $(TILE_SWAP_RESULTS)/6_1_fill.sdc $(TILE_SWAP_RESULTS)/6_final.sdc
	$(TILE_ORFS) FLOW_VARIANT=$(TILE_SWAP_VARIANT) do-6_report do-gds
	sed -n '/^SUMMARY/,$$p' $(TILE_WORK)/reports/asap7/tile/$(TILE_SWAP_VARIANT)/6_0_eco.rpt

# STRIP ECO
# Two rounds on the routed strip. The first sets the clock chains on its
# extracted parasitics (eco_balance.tcl) and routes them; the second repairs
# the hold, setup and slew that are left. A round that edits the netlist by
# odb cannot repair in the same session (flow/common/eco.tcl).
STRIP_BALANCE_VARIANT ?= balance
STRIP_BALANCE_RESULTS  = $(STRIP_WORK)/results/asap7/strip/$(STRIP_BALANCE_VARIANT)
STRIP_ECO_VARIANT     ?= eco
STRIP_ECO_RESULTS      = $(STRIP_WORK)/results/asap7/strip/$(STRIP_ECO_VARIANT)

# The repair round repairs setup to 10 ps, since its routing takes up to
# about 5 ps back on the log merger's endpoints. It sizes the AHB
# channel's drivers first (flow/strip/eco_ahb.tcl), routes again with the
# strip's own global-route settings, and routes every net that crosses the
# AHB channel again, on M7 through the channel's middle
# (flow/strip/eco_channel.tcl).
STRIP_ECO_SETUP_MARGIN ?= 10
# The paths from the tiles' outputs get their hold buffers first, to 20 ps
# (flow/strip/tile_loads_patch.tcl). Then repair_timing -hold takes every
# endpoint to 8 ps and the hold patch to 12, while setup at SS keeps 20.
# The log port buffer's data inputs reach about 8 ps of hold at most with
# setup met, and with a larger margin repair_timing -hold never stops there
# (-max_passes and -max_iterations do not end it), so the repair margin
# stays at 8 ps.
STRIP_ECO_HOLD_MARGIN ?= 12
STRIP_ECO_HOLD_REPAIR_MARGIN ?= 8
# Slews are repaired 20% under the limit, since signoff reads the band's
# INVx2 drivers up to 4% slower than the round's estimates.
STRIP_ECO_SLEW_MARGIN ?= 20
# The round's own detailed route stops after this many iterations. Its last
# violations, shorts against tile 3's edge, do not clear in later
# iterations, and the reroute in a new session clears them.
STRIP_ECO_ROUTE_END_ITERATION ?= 12

# The route of a round that ends with violations runs again in a new session
# (flow/common/eco_reroute.tcl), and once more, in another, from the first
# one's result if that one fails. Violations that stand unchanged over many
# iterations in one session, such as the root clock nets' double spacing
# against the supply rails, can route clean in the next.
define strip_reroute
$(STRIP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/common/eco_reroute.tcl RUN_LOG_NAME_STEM=6_0_eco_reroute || \
	  $(STRIP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/common/eco_reroute.tcl RUN_LOG_NAME_STEM=6_0_eco_reroute2 || exit 1
endef

.PHONY: strip-eco-balance strip-eco

strip-eco-balance: $(STRIP_RESULTS)/6_final.odb $(STRIP_RESULTS)/6_final.spef
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_BALANCE_VARIANT) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_DIR=$(abspath $(STRIP_RESULTS)) ECO_SOURCE=6_final ECO_PRE_REPAIR_TCL=flow/strip/eco_balance.tcl ECO_REPAIR=0 \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	cp $(STRIP_BALANCE_RESULTS)/6_1_fill.sdc $(STRIP_BALANCE_RESULTS)/6_final.sdc
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_BALANCE_VARIANT) do-6_report do-gds
	sed -n '/^SUMMARY/,$$p' $(STRIP_WORK)/reports/asap7/strip/$(STRIP_BALANCE_VARIANT)/6_0_eco.rpt

strip-eco:
	test -f $(STRIP_BALANCE_RESULTS)/6_final.gds || $(MAKE) -f flow/flow.mk strip-eco-balance
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_ECO_VARIANT) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_DIR=$(abspath $(STRIP_BALANCE_RESULTS)) ECO_SOURCE=6_final ECO_SIZE_TCL=flow/strip/eco_ahb.tcl \
	  ECO_PRE_ROUTE_TCL=flow/strip/eco_channel.tcl \
	  ECO_SLEW_MARGIN=$(STRIP_ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_HOLD_MARGIN=$(STRIP_ECO_HOLD_MARGIN) \
	  ECO_HOLD_REPAIR_MARGIN=$(STRIP_ECO_HOLD_REPAIR_MARGIN) ECO_SETUP_MARGIN=$(STRIP_ECO_SETUP_MARGIN) \
	  ECO_PRE_HOLD_TCL=flow/strip/tile_loads_patch.tcl DETAILED_ROUTE_END_ITERATION=$(STRIP_ECO_ROUTE_END_ITERATION)
	if grep -q 'violation type' $(STRIP_WORK)/reports/asap7/strip/$(STRIP_ECO_VARIANT)/6_0_eco_drc.rpt; then \
	  $(call strip_reroute,$(STRIP_ECO_VARIANT)); \
	fi
	cp $(STRIP_ECO_RESULTS)/6_1_fill.sdc $(STRIP_ECO_RESULTS)/6_final.sdc
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_ECO_VARIANT) do-6_report do-gds
	sed -n '/^SUMMARY/,$$p' $(STRIP_WORK)/reports/asap7/strip/$(STRIP_ECO_VARIANT)/6_0_eco.rpt

# STRIP THRESHOLD-VOLTAGE SWAP
# The repair round can leave setup a few ps short on the log_ready input
# path, because its repairs are judged on global-route estimates of the
# changed nets and routing takes up to about 10 ps back. The tile's swap
# stage (eco_swap.tcl)
# then moves the gates and flops of the setup paths within STRIP_SWAP_MARGIN
# ps at SS to SLVT on the routed, extracted strip, changes no wire, and takes
# back each swap on a hold path at FF below ECO_SWAP_HOLD_FLOOR.
STRIP_SWAP_VARIANT ?= vt
STRIP_SWAP_RESULTS  = $(STRIP_WORK)/results/asap7/strip/$(STRIP_SWAP_VARIANT)
STRIP_SWAP_MARGIN  ?= 10

.PHONY: strip-swap

strip-swap:
	test -f $(STRIP_ECO_RESULTS)/6_final.gds || $(MAKE) -f flow/flow.mk strip-eco
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_SWAP_VARIANT) run RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_DIR=$(abspath $(STRIP_ECO_RESULTS)) ECO_SOURCE=6_final \
	  ECO_SWAP_MARGIN=$(STRIP_SWAP_MARGIN) ECO_SWAP_HOLD_FLOOR=$(ECO_SWAP_HOLD_FLOOR) ECO_SWAP_FLOPS=$(ECO_SWAP_FLOPS)
	cp $(STRIP_SWAP_RESULTS)/6_1_fill.sdc $(STRIP_SWAP_RESULTS)/6_final.sdc
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_SWAP_VARIANT) do-6_report do-gds
	sed -n '/^SUMMARY/,$$p' $(STRIP_WORK)/reports/asap7/strip/$(STRIP_SWAP_VARIANT)/6_0_eco.rpt

# STRIP HOLD ROUND
# Flat timing over both levels reads hold at FF 5 to 7 ps worse than the
# strip alone, on the tiles' scan inputs and the record ports into the band.
# This round repairs hold to STRIP_HOLD_MARGIN on the routed strip. Above
# 17 ps repair does not converge on the log port buffer's data registers.
# The round leaves route violations and is not part of make signoff.
STRIP_HOLD_VARIANT ?= hold
STRIP_HOLD_RESULTS  = $(STRIP_WORK)/results/asap7/strip/$(STRIP_HOLD_VARIANT)
STRIP_HOLD_MARGIN  ?= 17
STRIP_HOLD_ITERATIONS ?=

.PHONY: strip-eco-hold

strip-eco-hold:
	test -f $(STRIP_ECO_RESULTS)/6_final.gds || $(MAKE) -f flow/flow.mk strip-eco
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_HOLD_VARIANT) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_DIR=$(abspath $(STRIP_ECO_RESULTS)) ECO_SOURCE=6_final \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_HOLD_MARGIN=$(STRIP_HOLD_MARGIN) \
	  ECO_HOLD_MAX_ITERATIONS=$(STRIP_HOLD_ITERATIONS)
	cp $(STRIP_HOLD_RESULTS)/6_1_fill.sdc $(STRIP_HOLD_RESULTS)/6_final.sdc
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_HOLD_VARIANT) do-6_report do-gds
	sed -n '/^SUMMARY/,$$p' $(STRIP_WORK)/reports/asap7/strip/$(STRIP_HOLD_VARIANT)/6_0_eco.rpt
