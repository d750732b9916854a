TILE_WORK  ?= build/flow/tile
STRIP_WORK ?= build/flow/strip

HANDOFF_DIR       ?= build/handoff
HANDOFF_PLATFORM  ?= build/platform/asap7
HANDOFF_PYTHON    ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD  ?= openroad -no_init -no_splash -threads 2 -exit
HANDOFF_TILE_RUN  ?= not named
HANDOFF_STRIP_RUN ?= not named

TILE_FINAL_VARIANT ?= vt
HANDOFF_TILE_RESULTS  = $(TILE_WORK)/results/asap7/tile/$(TILE_FINAL_VARIANT)
STRIP_FINAL_VARIANT ?= lrvt
HANDOFF_STRIP_RESULTS = $(STRIP_WORK)/results/asap7/strip/$(STRIP_FINAL_VARIANT)
HANDOFF_TILE_VIEWS    = $(TILE_WORK)/views
HANDOFF_STRIP_VIEWS   = $(STRIP_WORK)/views
HANDOFF_MEMORIES      = fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64
HANDOFF_VIEW_CORNERS  = slow typical fast

ifeq ($(.DEFAULT_GOAL),)
.DEFAULT_GOAL := handoff
endif

.PHONY: handoff handoff-fails handoff-platform handoff-clocks handoff-pins handoff-memory

# FLOW OUTPUTS
# The hand-off reads the final databases and views as the flow left them.
# Only where one is missing does the flow run, through its views target.
HANDOFF_TILE_INPUTS = $(addprefix $(HANDOFF_TILE_RESULTS)/6_final.,odb gds v) $(HANDOFF_TILE_VIEWS)/tse_tile.lef \
                      $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(HANDOFF_TILE_VIEWS)/tse_tile_$(corner).lib)
HANDOFF_STRIP_INPUTS = $(addprefix $(HANDOFF_STRIP_RESULTS)/6_final.,odb gds v) $(HANDOFF_STRIP_VIEWS)/tse_strip.lef \
                       $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(HANDOFF_STRIP_VIEWS)/tse_strip_$(corner).lib)

$(HANDOFF_TILE_INPUTS) &:
	$(MAKE) -f flow/flow.mk tile-views TILE_WORK=$(TILE_WORK)

$(HANDOFF_STRIP_INPUTS) &: | $(HANDOFF_TILE_INPUTS)
	$(MAKE) -f flow/flow.mk strip-views TILE_WORK=$(TILE_WORK) STRIP_WORK=$(STRIP_WORK)

handoff-platform:
	@test -f $(HANDOFF_PLATFORM)/config.mk || $(MAKE) -f flow/flow.mk flow-platform PLATFORM_COPY=$(HANDOFF_PLATFORM)

# LIBERTY
# The cell views of one corner as the flow reads them, with the memories'
# typical-only views at every corner and, for the strip, the tile's own.
HANDOFF_LIB_DIR = $(HANDOFF_PLATFORM)/lib/NLDM
handoff_cells = $(foreach vt,LVT RVT SLVT,\
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(HANDOFF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
handoff_tile_liberty = $(call handoff_cells,$(1)) $(foreach memory,$(HANDOFF_MEMORIES),$(HANDOFF_LIB_DIR)/$(memory).lib)
handoff_strip_liberty = $(call handoff_cells,$(1)) $(HANDOFF_TILE_VIEWS)/tse_tile_$(2).lib

# PARASITICS
# One extraction of each final database with the kit's rules. They hold a
# single model, so the one SPEF serves SS, TT and FF.
$(HANDOFF_DIR)/tse_tile.spef: $(HANDOFF_TILE_RESULTS)/6_final.odb
$(HANDOFF_DIR)/tse_strip.spef: $(HANDOFF_STRIP_RESULTS)/6_final.odb
$(HANDOFF_DIR)/tse_tile.spef $(HANDOFF_DIR)/tse_strip.spef: $(HANDOFF_DIR)/tse_%.spef: scripts/handoff_spef.tcl | handoff-platform
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: extracting $@ (log $(HANDOFF_DIR)/logs/spef_$*.log)"
	@HANDOFF_DB=$(if $(filter tile,$*),$(HANDOFF_TILE_RESULTS),$(HANDOFF_STRIP_RESULTS))/6_final.odb \
	HANDOFF_LIBERTY="$(firstword $(call handoff_cells,SS))" HANDOFF_RC=$(HANDOFF_PLATFORM)/setRC.tcl \
	HANDOFF_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules HANDOFF_SPEF=$@.part \
	  $(HANDOFF_OPENROAD) scripts/handoff_spef.tcl > $(HANDOFF_DIR)/logs/spef_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/logs/spef_$*.log; exit 1; }
	@mv $@.part $@

# CONSTRAINTS
# The committed SDC of each mode and the SDC it sources, in constraints/ so
# that they can be read from the hand-off folder, and the same constraints
# as OpenROAD writes them on the final database: there every port delay
# already names its reference register, and nothing is sourced.
$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

handoff_written_sdc = mkdir -p $(HANDOFF_DIR)/logs; \
  echo "handoff: writing $(HANDOFF_DIR)/tse_$(1)_$(2).sdc (log $(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log)"; \
  HANDOFF_MODE=$(2) HANDOFF_DB=$(3)/6_final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/tse_$(1).spef \
  HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_OUT=$(HANDOFF_DIR)/tse_$(1)_$(2).sdc.part \
  HANDOFF_LIBERTY_SS="$(call handoff_$(1)_liberty,SS,slow)" HANDOFF_LIBERTY_TT="$(call handoff_$(1)_liberty,TT,typical)" \
  HANDOFF_LIBERTY_FF="$(call handoff_$(1)_liberty,FF,fast)" \
    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log 2>&1 \
    || { tail -5 $(HANDOFF_DIR)/logs/sdc_$(1)_$(2).log; exit 1; }; \
  mv $(HANDOFF_DIR)/tse_$(1)_$(2).sdc.part $(HANDOFF_DIR)/tse_$(1)_$(2).sdc

$(HANDOFF_DIR)/tse_tile_%.sdc: constraints/tile_%.sdc constraints/tile.sdc $(HANDOFF_DIR)/tse_tile.spef \
    $(HANDOFF_TILE_RESULTS)/6_final.odb scripts/handoff_sdc.tcl | handoff-platform
	@$(call handoff_written_sdc,tile,$*,$(HANDOFF_TILE_RESULTS))

$(HANDOFF_DIR)/tse_strip_%.sdc: constraints/strip_%.sdc constraints/strip.sdc $(HANDOFF_DIR)/tse_strip.spef \
    $(HANDOFF_STRIP_RESULTS)/6_final.odb $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(HANDOFF_TILE_VIEWS)/tse_tile_$(corner).lib) \
    scripts/handoff_sdc.tcl | handoff-platform
	@$(call handoff_written_sdc,strip,$*,$(HANDOFF_STRIP_RESULTS))

# GDS
# The strip's GDS must hold the tile's GDS as it is now, and both must keep
# the memories as empty cells, since the kit has only LEF abstracts of them.
$(HANDOFF_DIR)/tse_tile.gds: $(HANDOFF_TILE_RESULTS)/6_final.gds scripts/handoff_gds.py
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $< tse_tile --abstract $(HANDOFF_MEMORIES)
	cp $< $@

$(HANDOFF_DIR)/tse_strip.gds: $(HANDOFF_STRIP_RESULTS)/6_final.gds $(HANDOFF_TILE_RESULTS)/6_final.gds scripts/handoff_gds.py
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $< tse_strip --block tse_tile $(HANDOFF_TILE_RESULTS)/6_final.gds \
	  --abstract $(HANDOFF_MEMORIES)
	cp $< $@

# NETLISTS, ABSTRACTS AND KIT SET-UP
$(HANDOFF_DIR)/tse_tile.v: $(HANDOFF_TILE_RESULTS)/6_final.v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/tse_strip.v: $(HANDOFF_STRIP_RESULTS)/6_final.v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

HANDOFF_TILE_VIEW_FILES  = tse_tile.lef $(foreach corner,$(HANDOFF_VIEW_CORNERS),tse_tile_$(corner).lib)
HANDOFF_STRIP_VIEW_FILES = tse_strip.lef $(foreach corner,$(HANDOFF_VIEW_CORNERS),tse_strip_$(corner).lib)

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TILE_VIEW_FILES)): $(HANDOFF_DIR)/%: $(HANDOFF_TILE_VIEWS)/%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_STRIP_VIEW_FILES)): $(HANDOFF_DIR)/%: $(HANDOFF_STRIP_VIEWS)/%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/platform/setup.sh: flow/platform/setup.sh
	@mkdir -p $(dir $@)
	cp $< $@

# MANIFEST
# One entry a file: name, level, corner and source, with + for a space
handoff_entries = \
  tse_$(1).gds:$(1):all:$(2)/6_final.gds \
  tse_$(1).lef:$(1):all:$(3)/tse_$(1).lef+(abstract+of+6_final.odb) \
  tse_$(1)_slow.lib:$(1):SS+0.63+V+100+C:$(3)/tse_$(1)_slow.lib+(model+of+6_final.odb) \
  tse_$(1)_typical.lib:$(1):TT+0.70+V+25+C:$(3)/tse_$(1)_typical.lib+(model+of+6_final.odb) \
  tse_$(1)_fast.lib:$(1):FF+0.77+V+0+C:$(3)/tse_$(1)_fast.lib+(model+of+6_final.odb) \
  tse_$(1).v:$(1):all:$(2)/6_final.v \
  tse_$(1).spef:$(1):SS,+TT,+FF+(one+model):$(2)/6_final.odb+(extracted+here) \
  tse_$(1)_func.sdc:$(1):SS,+TT,+FF:constraints/$(1)_func.sdc+(written+on+6_final.odb) \
  tse_$(1)_shift.sdc:$(1):SS,+TT,+FF:constraints/$(1)_shift.sdc+(written+on+6_final.odb) \
  constraints/$(1).sdc:$(1):all:constraints/$(1).sdc \
  constraints/$(1)_func.sdc:$(1):all:constraints/$(1)_func.sdc \
  constraints/$(1)_shift.sdc:$(1):all:constraints/$(1)_shift.sdc
HANDOFF_ENTRIES = $(call handoff_entries,tile,$(HANDOFF_TILE_RESULTS),$(HANDOFF_TILE_VIEWS)) \
                  $(call handoff_entries,strip,$(HANDOFF_STRIP_RESULTS),$(HANDOFF_STRIP_VIEWS)) \
                  platform/setup.sh:both:all:flow/platform/setup.sh
HANDOFF_FILES = $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF_DIR)/$(word 1,$(subst :, ,$(entry))))

handoff: $(HANDOFF_FILES)
	@missing=0; for file in $(HANDOFF_FILES); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing or empty"; missing=1; fi; \
	done; [ $$missing = 0 ]
	@commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain)" ]; then commit="$$commit (dirty)"; fi; \
	stamp() { date -u -r $$1 '+%Y-%m-%d %H:%M UTC'; }; \
	{ echo "Khujand-TSE hand-off views"; \
	  echo "commit: $$commit"; \
	  echo "written: $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "tile: run $(HANDOFF_TILE_RUN), database $(HANDOFF_TILE_RESULTS)/6_final.odb of $$(stamp $(HANDOFF_TILE_RESULTS)/6_final.odb)"; \
	  echo "strip: run $(HANDOFF_STRIP_RUN), database $(HANDOFF_STRIP_RESULTS)/6_final.odb of $$(stamp $(HANDOFF_STRIP_RESULTS)/6_final.odb)"; \
	  echo "memories: $(HANDOFF_MEMORIES) are empty cells in both GDS files;"; \
	  echo "  the ASAP7 kit has no layout for them, and its LEF abstracts (platforms/asap7/lef) are their only physical view"; \
	  echo "parasitics: the kit's extraction rules hold one model, so each level has one SPEF, for SS, TT and FF alike"; \
	  echo "constraints: constraints/*.sdc as committed, read from this folder (they call the sign-off tool's clock-arrival"; \
	  echo "  procedures); tse_LEVEL_MODE.sdc hold the same constraints as OpenROAD wrote them, and stand alone"; \
	  echo; \
	  printf "%-28s %-6s %-22s %-17s %s\n" file level corner sha256 source; \
	  for entry in $(foreach entry,$(HANDOFF_ENTRIES),'$(entry)'); do \
	    set -- $$(echo "$$entry" | tr ':' ' '); \
	    printf "%-28s %-6s %-22s %-17s %s\n" "$$1" "$$2" "$$(echo "$$3" | tr '+' ' ')" \
	      "$$(sha256sum $(HANDOFF_DIR)/$$1 | cut -c1-16)" "$$(echo "$$4" | tr '+' ' ')"; \
	  done; } > $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) files and manifest.txt in $(HANDOFF_DIR)"

# The GDS check must refuse the strip's GDS with the tile's cell emptied.
handoff-fails: $(HANDOFF_STRIP_RESULTS)/6_final.gds $(HANDOFF_TILE_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR)-fails
	$(HANDOFF_PYTHON) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell('tse_tile').clear(); layout.write(sys.argv[2])" $< $(HANDOFF_DIR)-fails/tile_empty.gds
	if $(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF_DIR)-fails/tile_empty.gds tse_strip \
	    --block tse_tile $(HANDOFF_TILE_RESULTS)/6_final.gds --abstract $(HANDOFF_MEMORIES) > $(HANDOFF_DIR)-fails/gds.log 2>&1; then \
	  echo "FAIL: the hand-off took a strip GDS whose tile is empty"; exit 1; fi
	grep "FAIL: .*tse_tile is missing or empty" $(HANDOFF_DIR)-fails/gds.log
	rm -f $(HANDOFF_DIR)-fails/tile_empty.gds
	@echo "PASS: the hand-off refuses a strip GDS without the tile"

# FIGURES FOR THE INTEGRATION NOTES
# Clock arrival at the strip's registers, tile pins and tile leaves, one
# corner a session, and the strip's pins by edge and layer
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports

handoff-clocks: $(addprefix $(HANDOFF_REPORTS)/clock_insertion_,$(addsuffix .log,SS TT FF))
	grep -hE "^(SS|TT|FF) " $^ > $(HANDOFF_REPORTS)/clock_insertion.txt
	@cat $(HANDOFF_REPORTS)/clock_insertion.txt

handoff_clock_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

$(HANDOFF_REPORTS)/clock_insertion_%.log: $(HANDOFF_STRIP_INPUTS) $(HANDOFF_DIR)/tse_strip.spef scripts/clock_insertion.tcl \
    | handoff-platform
	@mkdir -p $(HANDOFF_REPORTS)
	@echo "handoff: clock arrival at $* (log $@)"
	@INSERTION_CORNER=$* INSERTION_LIBERTY="$(call handoff_strip_liberty,$*,$(call handoff_clock_view,$*))" \
	INSERTION_TILE_LIB=$(HANDOFF_TILE_VIEWS)/tse_tile_$(call handoff_clock_view,$*).lib \
	INSERTION_DB=$(HANDOFF_STRIP_RESULTS)/6_final.odb INSERTION_SPEF=$(HANDOFF_DIR)/tse_strip.spef \
	  openroad -no_init -no_splash -threads 1 -exit scripts/clock_insertion.tcl > $@.part 2>&1 \
	  || { tail -5 $@.part; exit 1; }
	@mv $@.part $@

handoff-pins: $(HANDOFF_STRIP_INPUTS)
	@mkdir -p $(HANDOFF_REPORTS)
	@PINS_DB=$(HANDOFF_STRIP_RESULTS)/6_final.odb openroad -no_init -no_splash -threads 1 -exit scripts/handoff_pins.tcl \
	  > $(HANDOFF_REPORTS)/pins_strip.log 2>&1 || { tail -5 $(HANDOFF_REPORTS)/pins_strip.log; exit 1; }
	grep -E "^(die|supply|port) " $(HANDOFF_REPORTS)/pins_strip.log > $(HANDOFF_REPORTS)/pins_strip.txt
	@cat $(HANDOFF_REPORTS)/pins_strip.txt

# Macro places and areas, the table lookup path at SS on the tile's final
# database, and the drop at each SRAM bank from the tile's sign-off run
HANDOFF_KIT           ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
HANDOFF_TILE_SIGNOFF  ?= build/signoff/tile

handoff-memory: $(HANDOFF_TILE_INPUTS) $(HANDOFF_DIR)/tse_tile.spef | handoff-platform
	@mkdir -p $(HANDOFF_REPORTS)
	@echo "handoff: memory figures on the tile (log $(HANDOFF_REPORTS)/memory_figures.log)"
	@MEMORY_LIBERTY="$(call handoff_tile_liberty,SS)" MEMORY_DB=$(HANDOFF_TILE_RESULTS)/6_final.odb \
	MEMORY_SPEF=$(HANDOFF_DIR)/tse_tile.spef MEMORY_WITHDRAWN_LEF=$(HANDOFF_KIT)/lef/fakeram_256x64.lef \
	  $(HANDOFF_OPENROAD) scripts/memory_figures.tcl > $(HANDOFF_REPORTS)/memory_figures.log 2>&1 \
	  || { tail -5 $(HANDOFF_REPORTS)/memory_figures.log; exit 1; }
	grep -E "^(macro|area|withdrawn|path) " $(HANDOFF_REPORTS)/memory_figures.log > $(HANDOFF_REPORTS)/memory.txt
	$(HANDOFF_PYTHON) scripts/memory_ir.py $(HANDOFF_TILE_SIGNOFF)/ir 0.7 >> $(HANDOFF_REPORTS)/memory.txt
	@cat $(HANDOFF_REPORTS)/memory.txt
