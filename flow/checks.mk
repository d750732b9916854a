CHECKS_BUILD ?= build/checks
CHECK_PYTHON ?= python3
GATE_MODELS = $(CHECKS_BUILD)/gate_models.v

# The placed databases by default. The chains are stitched at placement, so
# the stitch report sits in the reports folder of the flow's base variant;
# an ECO variant (eco, vt) keeps the chains' order and reads the base's.
SCAN_TILE_DB  ?= build/flow/tile/results/asap7/tile/base/3_place.odb
SCAN_STRIP_DB ?= build/flow/strip/results/asap7/strip/base/3_place.odb
scan_report = $(subst /results/,/reports/,$(dir $(patsubst %/,%,$(dir $(1)))))base/scan_chains.rpt
TILE_SCAN_REPORT  ?= $(call scan_report,$(SCAN_TILE_DB))
STRIP_SCAN_REPORT ?= $(call scan_report,$(SCAN_STRIP_DB))

TILE_SYNTH_NETLIST  ?= build/flow/tile/results/asap7/tile/base/1_2_yosys.v
STRIP_SYNTH_NETLIST ?= build/flow/strip/results/asap7/strip/base/1_2_yosys.v

SCAN_BUILD = $(CHECKS_BUILD)/scan_shift
SCAN_TILE_NETLIST  = $(SCAN_BUILD)/tile/tse_tile.v
SCAN_STRIP_NETLIST = $(SCAN_BUILD)/strip/tse_strip.v
write_netlist = SCAN_DB=$(1) SCAN_NETLIST=$(2) openroad -no_init -no_splash -exit -threads 1 \
  scripts/scan_shift/write_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
SCAN_JOBS ?= 4
SCAN_SHIFT = $(CHECK_PYTHON) scripts/scan_shift/scan_shift.py --jobs $(SCAN_JOBS)
FOUR_STATE = $(CHECK_PYTHON) scripts/four_state/four_state.py
FOUR_STATE_BUILD = $(CHECKS_BUILD)/four_state

.PHONY: scan-shift-tile scan-shift-strip scan-shift-fails four-state-tile four-state-strip four-state-fails
.PHONY: floorplan-check-strip floorplan-check-strip-fails

$(GATE_MODELS): scripts/gate_models.py $(wildcard sim/*.v)
	mkdir -p $(dir $@)
	$(CHECK_PYTHON) scripts/gate_models.py sim $@

# SCAN SHIFT
scan-shift-tile: $(GATE_MODELS)
	@test -f $(SCAN_TILE_DB) || { echo "scan-shift-tile: no database $(SCAN_TILE_DB)"; exit 1; }
	mkdir -p $(SCAN_BUILD)/tile
	$(call write_netlist,$(SCAN_TILE_DB),$(SCAN_TILE_NETLIST))
	$(SCAN_SHIFT) tile $(SCAN_BUILD)/tile --netlist $(SCAN_TILE_NETLIST) --report $(TILE_SCAN_REPORT) \
	  --gate-models $(GATE_MODELS)

# The tiles are hard blocks in the strip's netlist, so the tile's own placed
# netlist is read as tse_tile and chains 0 to 63 shift through its flops.
scan-shift-strip: $(GATE_MODELS)
	@test -f $(SCAN_TILE_DB) || { echo "scan-shift-strip: no database $(SCAN_TILE_DB)"; exit 1; }
	@test -f $(SCAN_STRIP_DB) || { echo "scan-shift-strip: no database $(SCAN_STRIP_DB)"; exit 1; }
	mkdir -p $(SCAN_BUILD)/strip
	$(call write_netlist,$(SCAN_TILE_DB),$(SCAN_BUILD)/strip/tse_tile.v)
	$(call write_netlist,$(SCAN_STRIP_DB),$(SCAN_STRIP_NETLIST))
	$(SCAN_SHIFT) strip $(SCAN_BUILD)/strip --netlist $(SCAN_STRIP_NETLIST) --report $(STRIP_SCAN_REPORT) \
	  --tile-netlist $(SCAN_BUILD)/strip/tse_tile.v --tile-report $(TILE_SCAN_REPORT) --gate-models $(GATE_MODELS)

# The check must refuse the tile netlist with chains 2 and 5 crossed at their
# 800th flop, where every length and count still agrees with the report.
scan-shift-fails: $(GATE_MODELS)
	@test -f $(SCAN_TILE_DB) || { echo "scan-shift-fails: no database $(SCAN_TILE_DB)"; exit 1; }
	mkdir -p $(SCAN_BUILD)/swap
	$(call write_netlist,$(SCAN_TILE_DB),$(SCAN_BUILD)/swap/good.v)
	$(CHECK_PYTHON) tests/cases/scan_chain_swap.py $(SCAN_BUILD)/swap/good.v $(SCAN_BUILD)/swap/tse_tile.v
	if $(SCAN_SHIFT) tile $(SCAN_BUILD)/swap --netlist $(SCAN_BUILD)/swap/tse_tile.v --report $(TILE_SCAN_REPORT) \
	    --gate-models $(GATE_MODELS) > $(SCAN_BUILD)/swap/verdict.log 2>&1; then \
	  cat $(SCAN_BUILD)/swap/verdict.log; echo "FAIL: scan shift passed crossed chains"; exit 1; fi
	cat $(SCAN_BUILD)/swap/verdict.log
	grep -q "^chain  2 .*shift broken: .*netlist: chain ends at scan_out\[5\]" $(SCAN_BUILD)/swap/verdict.log
	grep -q "^chain  5 .*shift broken: .*netlist: chain ends at scan_out\[2\]" $(SCAN_BUILD)/swap/verdict.log
	grep -q "^SCAN SHIFT FAIL tile" $(SCAN_BUILD)/swap/verdict.log
	@echo "PASS: scan shift refuses crossed chains"

# FOUR-STATE RESET
# RTL and synthesized netlist both run, and either failing fails the target.
four-state-tile: $(GATE_MODELS)
	status=0; \
	$(FOUR_STATE) tile $(FOUR_STATE_BUILD)/tile_rtl --rtl rtl || status=1; \
	$(FOUR_STATE) tile $(FOUR_STATE_BUILD)/tile_netlist --netlist $(TILE_SYNTH_NETLIST) \
	  --gate-models $(GATE_MODELS) || status=1; \
	exit $$status

four-state-strip: $(GATE_MODELS)
	status=0; \
	$(FOUR_STATE) strip $(FOUR_STATE_BUILD)/strip_rtl --rtl rtl || status=1; \
	$(FOUR_STATE) strip $(FOUR_STATE_BUILD)/strip_netlist --netlist $(STRIP_SYNTH_NETLIST) \
	  --tile-netlist $(TILE_SYNTH_NETLIST) --gate-models $(GATE_MODELS) || status=1; \
	exit $$status

# The check must refuse the RTL with the reset of the tile's cfg_rvalid removed
four-state-fails:
	$(CHECK_PYTHON) tests/cases/four_state_no_reset.py rtl $(FOUR_STATE_BUILD)/no_reset_rtl
	if $(FOUR_STATE) tile $(FOUR_STATE_BUILD)/no_reset --rtl $(FOUR_STATE_BUILD)/no_reset_rtl \
	    > $(FOUR_STATE_BUILD)/no_reset.log 2>&1; then \
	  cat $(FOUR_STATE_BUILD)/no_reset.log; echo "FAIL: four-state passed RTL without the cfg_rvalid reset"; exit 1; fi
	cat $(FOUR_STATE_BUILD)/no_reset.log
	grep -q "^four_state: tile cfg_rvalid unknown" $(FOUR_STATE_BUILD)/no_reset.log
	grep -q "^FOUR-STATE FAIL tile" $(FOUR_STATE_BUILD)/no_reset.log
	@echo "PASS: four-state refuses the RTL without the cfg_rvalid reset"

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_BUILD = $(CHECKS_BUILD)/floorplan
check_strip_floorplan = CHECK_LEVEL=strip CHECK_DB=$(1) CHECK_SETTINGS=flow/strip/config.mk CHECK_SIZING=none \
  openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

floorplan-check-strip:
	@test -f $(SCAN_STRIP_DB) || { echo "floorplan-check-strip: no database $(SCAN_STRIP_DB)"; exit 1; }
	@echo "floorplan-check-strip: judging $(SCAN_STRIP_DB)"
	$(call check_strip_floorplan,$(SCAN_STRIP_DB))

# The check must refuse the strip with one AHB pin moved to the south edge,
# with one moved onto M4, and with a spine register in the AHB rows
floorplan-check-strip-fails:
	@test -f $(SCAN_STRIP_DB) || { echo "floorplan-check-strip-fails: no database $(SCAN_STRIP_DB)"; exit 1; }
	mkdir -p $(FLOORPLAN_BUILD)
	for move in south M4; do \
	  GOOD_DB=$(SCAN_STRIP_DB) BAD_DB=$(FLOORPLAN_BUILD)/strip_$$move.odb BAD_PIN='ahb_hwdata[7]' BAD_PIN_MOVE=$$move \
	    openroad -no_init -no_splash -exit -threads 1 tests/cases/ahb_pin_moved.tcl > $(FLOORPLAN_BUILD)/strip_$$move.log 2>&1 || \
	    { tail -20 $(FLOORPLAN_BUILD)/strip_$$move.log; exit 1; }; \
	  if $(call check_strip_floorplan,$(FLOORPLAN_BUILD)/strip_$$move.odb) > $(FLOORPLAN_BUILD)/verdict_$$move.log 2>&1; then \
	    cat $(FLOORPLAN_BUILD)/verdict_$$move.log; echo "FAIL: check_floorplan passed ahb_hwdata[7] moved to $$move"; exit 1; fi; \
	  grep "^FAIL: " $(FLOORPLAN_BUILD)/verdict_$$move.log; \
	done
	grep -q "^FAIL: port ahb_hwdata\[7\] on the south edge on M[357], where the AHB port is on the north edge" \
	  $(FLOORPLAN_BUILD)/verdict_south.log
	grep -q "^FAIL: port ahb_hwdata\[7\] on the north edge on M4, where the AHB port is on the north edge" \
	  $(FLOORPLAN_BUILD)/verdict_M4.log
	GOOD_DB=$(SCAN_STRIP_DB) BAD_DB=$(FLOORPLAN_BUILD)/strip_intruder.odb \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/ahb_rows_intruder.tcl > $(FLOORPLAN_BUILD)/strip_intruder.log 2>&1 || \
	  { tail -20 $(FLOORPLAN_BUILD)/strip_intruder.log; exit 1; }
	if $(call check_strip_floorplan,$(FLOORPLAN_BUILD)/strip_intruder.odb) > $(FLOORPLAN_BUILD)/verdict_intruder.log 2>&1; then \
	  cat $(FLOORPLAN_BUILD)/verdict_intruder.log; echo "FAIL: check_floorplan passed a spine register in the AHB rows"; exit 1; fi
	grep "^FAIL: cell u_spine.u_regs.* stands in the AHB rows" $(FLOORPLAN_BUILD)/verdict_intruder.log
	@echo "PASS: check_floorplan refuses an AHB pin on the south edge, one on M4 and a spine register in the AHB rows"
