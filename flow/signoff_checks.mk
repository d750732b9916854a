CHECKS_TILE_RESULTS  ?= build/flow/tile/results/asap7/tile/vt
CHECKS_STRIP_RESULTS ?= build/flow/strip/results/asap7/strip/lrvt
CHECKS_OPENROAD      ?= openroad -no_init -no_splash -exit
CHECKS_STA           ?= sta -no_init -no_splash -exit

.PHONY: check-targets check-targets-fails flat-parasitics flat-timing flat-sessions flat-timing-fails

# TARGETS THAT SIGNOFF DOES NOT MEASURE
# TARGETS_STAGE names the databases, 6_final unless a placed stage is checked
# while the flow runs (the IR reports still come from signoff's own runs).
TARGETS_STAGE        ?= 6_final
TARGETS_DIR          ?= build/targets
TARGETS_TILE_DB      ?= $(CHECKS_TILE_RESULTS)/$(TARGETS_STAGE).odb
TARGETS_STRIP_DB     ?= $(CHECKS_STRIP_RESULTS)/$(TARGETS_STAGE).odb
# The floorplan's sizing report is the base variant's: ECO variants start
# from the routed database and size nothing.
TARGETS_SIZING       ?= $(subst /results/,/reports/,$(dir $(CHECKS_TILE_RESULTS)))base/floorplan_sizing.rpt
TARGETS_TILE_REPORT  ?= build/signoff/tile/report.json
TARGETS_STRIP_REPORT ?= build/signoff/strip/report.json

check_targets = TARGETS_TILE_DB=$(1) TARGETS_STRIP_DB=$(2) TARGETS_SIZING=$(TARGETS_SIZING) \
  TARGETS_TILE_REPORT=$(3) TARGETS_STRIP_REPORT=$(4) $(CHECKS_OPENROAD) scripts/check_targets.tcl

check-targets:
	mkdir -p $(TARGETS_DIR)
	$(call check_targets,$(TARGETS_TILE_DB),$(TARGETS_STRIP_DB),$(TARGETS_TILE_REPORT),$(TARGETS_STRIP_REPORT)) \
	  2>&1 | tee $(TARGETS_DIR)/check_targets.log
	grep -q "^TARGETS PASS$$" $(TARGETS_DIR)/check_targets.log

# The check must refuse a tile whose RVT cells were all swapped to SLVT, and
# IR reports whose VDD drops add to 2.1% and whose strip has no VSS figure.
check-targets-fails:
	mkdir -p $(TARGETS_DIR)
	GOOD_DB=$(TARGETS_TILE_DB) BAD_DB=$(TARGETS_DIR)/tile_slvt.odb $(CHECKS_OPENROAD) tests/cases/targets_slvt_swap.tcl
	cp tests/cases/targets_ir_tile.json $(TARGETS_DIR)/ir_tile.json
	cp tests/cases/targets_ir_strip.json $(TARGETS_DIR)/ir_strip.json
	if $(call check_targets,$(TARGETS_DIR)/tile_slvt.odb,$(TARGETS_STRIP_DB),$(TARGETS_DIR)/ir_tile.json,$(TARGETS_DIR)/ir_strip.json) \
	    > $(TARGETS_DIR)/fails.log 2>&1; then \
	  echo "FAIL: check_targets passed a bad tile and bad IR reports"; exit 1; fi
	grep "^FAIL: tile SLVT share" $(TARGETS_DIR)/fails.log
	grep "^FAIL: static IR drop on VDD 2.100% " $(TARGETS_DIR)/fails.log
	grep "^FAIL: static IR drop on VSS not measured: no item drop/VSS in the strip's report" $(TARGETS_DIR)/fails.log
	grep -q "^TARGETS FAIL$$" $(TARGETS_DIR)/fails.log
	@echo "PASS: check_targets refuses an SLVT-heavy tile, an IR sum over 2% and a missing rail"

# FLAT TIMING ACROSS BOTH LEVELS
# One sta session for each mode and corner, on the strip's netlist with the
# tile's netlist under every u_tile_k. FLAT_STAGE picks the databases, or
# FLAT_TILE_STAGE and FLAT_STRIP_STAGE each level's. At 6_final the flow's
# netlist and SPEF are read, extracted here if the flow wrote none. At an
# earlier stage the netlist and a SPEF estimated from placement are written
# here, which serves only to develop the run.
FLAT_STAGE       ?= 6_final
FLAT_TILE_STAGE  ?= $(FLAT_STAGE)
FLAT_STRIP_STAGE ?= $(FLAT_STAGE)
FLAT_DIR         ?= build/flat
FLAT_RUN_DIR      = $(FLAT_DIR)/tile_$(FLAT_TILE_STAGE)-strip_$(FLAT_STRIP_STAGE)
FLAT_JOBS        ?= 1
FLAT_MODES        = func shift
FLAT_CORNERS      = slow fast
FLAT_SESSIONS     = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

flat_written = $(FLAT_DIR)/parasitics/$(1)_$(2)
flat_netlist = $(if $(filter 6_final,$(2)),$(3)/6_final.v,$(call flat_written,$(1),$(2)).v)
flat_spef = $(if $(filter 6_final,$(2)),$(firstword $(wildcard $(3)/6_final.spef) $(call flat_written,$(1),$(2)).spef),$(call flat_written,$(1),$(2)).spef)
FLAT_TILE_NETLIST  ?= $(call flat_netlist,tile,$(FLAT_TILE_STAGE),$(CHECKS_TILE_RESULTS))
FLAT_STRIP_NETLIST ?= $(call flat_netlist,strip,$(FLAT_STRIP_STAGE),$(CHECKS_STRIP_RESULTS))
FLAT_TILE_SPEF     ?= $(call flat_spef,tile,$(FLAT_TILE_STAGE),$(CHECKS_TILE_RESULTS))
FLAT_STRIP_SPEF    ?= $(call flat_spef,strip,$(FLAT_STRIP_STAGE),$(CHECKS_STRIP_RESULTS))

# Liberty as the flow reads it: the platform's files for the flavours in use
# (the kit also ships a newer SIMPLE_RVT_FF, which the flow leaves out) and
# the memories' typical-only views.
FLAT_LIB_DIR ?= build/platform/asap7/lib/NLDM
FLAT_VTS     ?= LVT RVT SLVT
FLAT_MEMORIES = fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64
flat_liberty = $(foreach vt,$(FLAT_VTS),\
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach memory,$(FLAT_MEMORIES),$(FLAT_LIB_DIR)/$(memory).lib)
flat_corner_tag = $(if $(filter slow,$(1)),SS,FF)

# Netlist and SPEF of a level, written here only where the flow wrote none
flat_parasitics = mkdir -p $(FLAT_DIR)/parasitics; \
  if [ ! -f $(call flat_written,$(1),$(2)).spef ] || [ $(3)/$(2).odb -nt $(call flat_written,$(1),$(2)).spef ]; then \
    FLAT_DB=$(3)/$(2).odb FLAT_OUT=$(call flat_written,$(1),$(2)) FLAT_ESTIMATE=$(if $(filter 6_final,$(2)),0,1) \
    FLAT_LIBERTY="$(call flat_liberty,SS)" FLAT_RC_TCL=build/platform/asap7/setRC.tcl \
    FLAT_RCX_RULES=build/platform/asap7/rcx_patterns.rules \
    $(CHECKS_OPENROAD) scripts/flat_parasitics.tcl > $(call flat_written,$(1),$(2)).log 2>&1 \
    || { rm -f $(call flat_written,$(1),$(2)).spef; echo "FAIL: parasitics of the $(1) (see $(call flat_written,$(1),$(2)).log)"; exit 1; }; \
  fi

flat-parasitics:
	$(if $(filter $(call flat_written,tile,$(FLAT_TILE_STAGE)).spef,$(FLAT_TILE_SPEF)),$(call flat_parasitics,tile,$(FLAT_TILE_STAGE),$(CHECKS_TILE_RESULTS)))
	$(if $(filter $(call flat_written,strip,$(FLAT_STRIP_STAGE)).spef,$(FLAT_STRIP_SPEF)),$(call flat_parasitics,strip,$(FLAT_STRIP_STAGE),$(CHECKS_STRIP_RESULTS)))

flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBERTY="$(call flat_liberty,$(call flat_corner_tag,$(2)))" \
  FLAT_STRIP_NETLIST=$(FLAT_STRIP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_STRIP_SPEF=$(FLAT_STRIP_SPEF) FLAT_TILE_SPEF=$(3) FLAT_REPORTS=$(4) \
  $(CHECKS_STA) scripts/flat_timing.tcl

flat-session-%:
	mkdir -p $(FLAT_RUN_DIR)/reports
	rm -f $(FLAT_RUN_DIR)/$*.log
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_TILE_SPEF),$(FLAT_RUN_DIR)/reports) \
	  > $(FLAT_RUN_DIR)/$*.log 2>&1 || true

flat-sessions: $(addprefix flat-session-,$(FLAT_SESSIONS))

# A session that stopped before its verdict line counts as a failure.
flat-timing: flat-parasitics
	$(MAKE) --no-print-directory -f flow/signoff_checks.mk -j $(FLAT_JOBS) flat-sessions
	@status=0; for session in $(FLAT_SESSIONS); do \
	  log=$(FLAT_RUN_DIR)/$$session.log; \
	  grep -hE "^(PASS|FAIL):" $$log; \
	  if ! grep -qE "^FLAT .*: PASS$$" $$log; then status=1; fi; \
	  if ! grep -qE "^FLAT .*: (PASS|FAIL)$$" $$log; then echo "FAIL: $$session stopped early (see $$log)"; fi; \
	done; \
	rows=$$(for session in $(FLAT_SESSIONS); do sed -n "s/^PENDING: //p" $(FLAT_RUN_DIR)/$$session.log; done); \
	if [ -n "$$rows" ]; then printf "\nRows for signoff/pending:\n%s\n" "$$rows"; fi; \
	stages="tile $(FLAT_TILE_STAGE), strip $(FLAT_STRIP_STAGE)"; \
	if [ $$status = 0 ]; then echo "FLAT TIMING PASS ($$stages)"; else echo "FLAT TIMING FAIL ($$stages)"; exit 1; fi

# The flat run must refuse a tile without SPEF, and a tile SPEF whose
# capacitances are twenty times too large must break setup and skew.
flat-timing-fails: flat-parasitics
	mkdir -p $(FLAT_RUN_DIR)/fails/reports
	rm -f $(FLAT_RUN_DIR)/fails/missing.spef
	if $(call flat_session,func,slow,$(FLAT_RUN_DIR)/fails/missing.spef,$(FLAT_RUN_DIR)/fails/reports) > $(FLAT_RUN_DIR)/fails/missing.log 2>&1; then \
	  echo "FAIL: flat timing ran without the tile's SPEF"; exit 1; fi
	grep "^FAIL: func slow: no tile SPEF" $(FLAT_RUN_DIR)/fails/missing.log
	awk '/^\*D_NET/ { $$3 = $$3 * 20 } /^\*CAP/ { cap = 1 } /^\*(RES|CONN|END)/ { cap = 0 } \
	  cap && $$1 ~ /^[0-9]+$$/ && NF >= 3 { $$NF = $$NF * 20 } { print }' $(FLAT_TILE_SPEF) > $(FLAT_RUN_DIR)/fails/heavy.spef
	if $(call flat_session,func,slow,$(FLAT_RUN_DIR)/fails/heavy.spef,$(FLAT_RUN_DIR)/fails/reports) \
	    > $(FLAT_RUN_DIR)/fails/heavy.log 2>&1; then \
	  echo "FAIL: flat timing passed a tile with twenty times its capacitance"; exit 1; fi
	grep "^FAIL: func slow: setup WNS" $(FLAT_RUN_DIR)/fails/heavy.log
	grep "^FAIL: func slow: clk_core skew" $(FLAT_RUN_DIR)/fails/heavy.log
	@echo "PASS: flat timing refuses a missing SPEF and a tile with heavy parasitics"
