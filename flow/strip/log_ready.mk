# STRIP LOG_READY ROUNDS (included by flow/flow.mk after flow/eco.mk)
# make signoff leaves this file, flow/strip/log_ready_patch.tcl,
# flow/common/hold_patch_branch.tcl and flow/strip/slew_swap.tcl (below)
# out of the stamps of the stages before
# strip-eco-log, so that a change here redoes only these rounds (Makefile).
#
# Flat timing reads hold on the paths from log_ready 17.2 ps worse than the
# strip does, since its port reference is chosen over both levels'
# registers. This round, on the swapped strip, patches those paths alone
# (flow/strip/log_ready_patch.tcl) with every other repair at a zero margin.
# The AHB channel's nets are held from the repairs, because their guides, cut
# by eco_channel.tcl, stop repair_design with RSZ-0074. The changed nets and
# the channel's are routed again through their lanes, since the incremental
# global route leaves the cut guides unjoined (DRT-0218), and the route runs
# again in a new session if violations are left. A second pass
# (strip-eco-log2) and a swap with a guard on the log_ready paths
# (strip-swap-log) follow.
STRIP_LOG_VARIANT ?= lr
STRIP_LOG_RESULTS  = $(STRIP_WORK)/results/asap7/strip/$(STRIP_LOG_VARIANT)
# Flat timing reads these paths 17.2 ps worse than the strip; the margin
# leaves about 6 ps for routing and the swap after it. The setup floor is
# checked ahead of each buffer (log_ready_patch.tcl).
STRIP_LOG_READY_HOLD_MARGIN ?= 24
STRIP_LOG_READY_SETUP_FLOOR ?= 10
# Before the parasitics, the gates in log_ready's fanout go to SLVT
# (STRIP_LOG_READY_SLVT = 1), and the patch's buffers are SLVT, which cost
# less setup at SS for each ps of hold at FF (log_ready_patch.tcl).
STRIP_LOG_READY_SLVT ?= 1
STRIP_LOG_READY_BUFFER ?= BUFx2_ASAP7_75t_SL
# Hold and removal at the AHB slave's output registers, on the round's
# estimates, since routing takes about 23 ps from them (log_ready_patch.tcl).
STRIP_AHB_OUTPUT_HOLD_MARGIN ?= 35
# Weak buffers on nets over this many um into the tiles' inputs are set to
# BUFx6f before the parasitics (log_ready_patch.tcl); empty leaves them.
STRIP_TILE_INPUT_MAX_RUN ?= 60
# The round's own detailed route stops after this many iterations. Its last
# violations are M6 shorts against tile 3, where the AHB channel's M7 lane
# starts at the tile's edge, and they do not clear in later iterations. The
# reroute in a new session (flow/common/eco_reroute.tcl) obstructs that edge
# and routes whatever is left.
STRIP_LOG_ROUTE_END_ITERATION ?= 12

.PHONY: strip-eco-log strip-eco-log2 strip-swap-log

# One log_ready round: variant, source results, the largest fanout of a
# net that takes a buffer (empty: any)
define strip_log_round
	$(STRIP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_DIR=$(abspath $(2)) ECO_SOURCE=6_final ECO_SIZE_TCL=flow/strip/log_ready_patch.tcl \
	  STRIP_LOG_READY_SIZE_TCL=flow/strip/eco_ahb.tcl STRIP_LOG_READY_SLVT=$(STRIP_LOG_READY_SLVT) \
	  ECO_SLEW_MARGIN=0 ECO_CAP_MARGIN=0 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 ECO_HOLD_REPAIR_MARGIN=0 \
	  ECO_PRE_HOLD_TCL=flow/strip/log_ready_patch.tcl STRIP_LOG_READY_HOLD_MARGIN=$(STRIP_LOG_READY_HOLD_MARGIN) \
	  STRIP_LOG_READY_SETUP_FLOOR=$(STRIP_LOG_READY_SETUP_FLOOR) STRIP_LOG_READY_MAX_FANOUT=$(3) \
	  STRIP_LOG_READY_BUFFER=$(STRIP_LOG_READY_BUFFER) \
	  STRIP_AHB_OUTPUT_HOLD_MARGIN=$(STRIP_AHB_OUTPUT_HOLD_MARGIN) STRIP_TILE_INPUT_MAX_RUN=$(STRIP_TILE_INPUT_MAX_RUN) \
	  ECO_PRE_ROUTE_TCL=flow/strip/eco_channel.tcl DETAILED_ROUTE_END_ITERATION=$(STRIP_LOG_ROUTE_END_ITERATION)
	if grep -q 'violation type' $(STRIP_WORK)/reports/asap7/strip/$(1)/6_0_eco_drc.rpt; then \
	  $(call strip_reroute,$(1)); \
	fi
	cp $(STRIP_WORK)/results/asap7/strip/$(1)/6_1_fill.sdc $(STRIP_WORK)/results/asap7/strip/$(1)/6_final.sdc
	$(STRIP_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
	sed -n '/^SUMMARY/,$$p' $(STRIP_WORK)/reports/asap7/strip/$(1)/6_0_eco.rpt
endef

strip-eco-log:
	test -f $(STRIP_SWAP_RESULTS)/6_final.gds || $(MAKE) -f flow/flow.mk strip-swap
	$(call strip_log_round,$(STRIP_LOG_VARIANT),$(STRIP_SWAP_RESULTS),)

# The second pass, on the first pass's routed and extracted strip. Routing
# a net of many loads again after the first pass can take 20 to 28 ps of
# hold from the paths behind it, so this pass leaves nets of more than
# STRIP_LOG2_MAX_FANOUT loads alone.
STRIP_LOG2_VARIANT    ?= lr2
STRIP_LOG2_RESULTS     = $(STRIP_WORK)/results/asap7/strip/$(STRIP_LOG2_VARIANT)
STRIP_LOG2_MAX_FANOUT ?= 4

strip-eco-log2:
	test -f $(STRIP_LOG_RESULTS)/6_final.gds || $(MAKE) -f flow/flow.mk strip-eco-log
	$(call strip_log_round,$(STRIP_LOG2_VARIANT),$(STRIP_LOG_RESULTS),$(STRIP_LOG2_MAX_FANOUT))

# The swap after the log_ready round: the setup paths within
# STRIP_SWAP_MARGIN at SS go to SLVT as in strip-swap, and a swap on a path
# from log_ready whose hold at FF falls under STRIP_LOG_SWAP_GUARD ps at the
# strip is taken back (flat timing reads those paths 17.2 ps worse).
STRIP_LOG_SWAP_VARIANT ?= lrvt
STRIP_LOG_SWAP_RESULTS  = $(STRIP_WORK)/results/asap7/strip/$(STRIP_LOG_SWAP_VARIANT)
STRIP_LOG_SWAP_GUARD   ?= 20
# After the guarded swap, the driver of each pin over its slew limit goes to
# SLVT (flow/strip/slew_swap.tcl), since the rounds hold the AHB channel's
# buffered nets from their repairs. The script is read by this stage alone.
STAGE_FILES_strip_eco_log += flow/strip/slew_swap.tcl

strip-swap-log:
	test -f $(STRIP_LOG2_RESULTS)/6_final.gds || $(MAKE) -f flow/flow.mk strip-eco-log2
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_LOG_SWAP_VARIANT) run RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE_DIR=$(abspath $(STRIP_LOG2_RESULTS)) ECO_SOURCE=6_final \
	  ECO_SWAP_MARGIN=$(STRIP_SWAP_MARGIN) ECO_SWAP_HOLD_FLOOR=$(ECO_SWAP_HOLD_FLOOR) ECO_SWAP_FLOPS=$(ECO_SWAP_FLOPS) \
	  ECO_SWAP_GUARD_FROM=log_ready ECO_SWAP_GUARD_FLOOR=$(STRIP_LOG_SWAP_GUARD)
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_LOG_SWAP_VARIANT) run RUN_SCRIPT=flow/strip/slew_swap.tcl RUN_LOG_NAME_STEM=6_0_slew \
	  ECO_BASE_DIR=$(abspath $(STRIP_LOG_SWAP_RESULTS)) ECO_SOURCE=6_1_fill ECO_SPEF=$(abspath $(STRIP_LOG2_RESULTS))/6_final.spef \
	  ECO_SWAP_HOLD_FLOOR=$(ECO_SWAP_HOLD_FLOOR)
	cp $(STRIP_LOG_SWAP_RESULTS)/6_1_fill.sdc $(STRIP_LOG_SWAP_RESULTS)/6_final.sdc
	$(STRIP_ORFS) FLOW_VARIANT=$(STRIP_LOG_SWAP_VARIANT) do-6_report do-gds
	sed -n '/^SUMMARY/,$$p' $(STRIP_WORK)/reports/asap7/strip/$(STRIP_LOG_SWAP_VARIANT)/6_0_eco.rpt
	sed -n '/^SUMMARY/,$$p' $(STRIP_WORK)/reports/asap7/strip/$(STRIP_LOG_SWAP_VARIANT)/6_0_slew.rpt

