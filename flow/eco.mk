# TILE ECO
# One round on the routed tile: the frame counter's useful skew
# (eco_skew.tcl), with no repair, since hold and slew pass as routed. The stage reads the base results of
# TILE_WORK and writes 6_1_fill.odb and .sdc of its own variant, and ORFS's
# final report and GDS steps finish that variant from there.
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

# STRIP ECO
# Two rounds on the routed strip. The first sets the clock chains on its
# extracted parasitics (eco_balance.tcl) and routes them; the second repairs
# the hold, setup and slew that are left. A round that edits the netlist by
# odb cannot repair in the same session (flow/common/eco.tcl).
STRIP_BALANCE_VARIANT ?= balance
STRIP_BALANCE_RESULTS  = $(STRIP_WORK)/results/asap7/strip/$(STRIP_BALANCE_VARIANT)
STRIP_ECO_VARIANT     ?= eco
STRIP_ECO_RESULTS      = $(STRIP_WORK)/results/asap7/strip/$(STRIP_ECO_VARIANT)

.PHONY: strip-eco-balance strip-eco

strip-eco-balance: $(STRIP_RESULTS)/6_final.odb $(STRIP_RESULTS)/6_final.spef
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_BALANCE_VARIANT) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_DIR=$(abspath $(STRIP_RESULTS)) ECO_SOURCE=6_final ECO_PRE_REPAIR_TCL=flow/strip/eco_balance.tcl ECO_REPAIR=0 \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	cp $(STRIP_BALANCE_RESULTS)/6_1_fill.sdc $(STRIP_BALANCE_RESULTS)/6_final.sdc
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_BALANCE_VARIANT) do-6_report do-gds
	sed -n '/^SUMMARY/,$$p' $(STRIP_WORK)/reports/asap7/strip/$(STRIP_BALANCE_VARIANT)/6_0_eco.rpt

strip-eco:
	test -f $(STRIP_BALANCE_RESULTS)/6_final.odb || $(MAKE) -f flow/flow.mk strip-eco-balance
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_ECO_VARIANT) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_DIR=$(abspath $(STRIP_BALANCE_RESULTS)) ECO_SOURCE=6_final \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	cp $(STRIP_ECO_RESULTS)/6_1_fill.sdc $(STRIP_ECO_RESULTS)/6_final.sdc
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_ECO_VARIANT) do-6_report do-gds
	sed -n '/^SUMMARY/,$$p' $(STRIP_WORK)/reports/asap7/strip/$(STRIP_ECO_VARIANT)/6_0_eco.rpt
