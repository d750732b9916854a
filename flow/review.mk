# REVIEW CHECKS S9 AND S10
# Both compare the frozen RTL with the RTL before the change that they review,
# which is taken from git history, so they need a checkout with its history.
# They run outside CI.
REVIEW_DIR    ?= build/review-targets
REVIEW_BASE   ?= 84a6696^
REVIEW_PYTHON ?= python3

.PHONY: review-s9 review-s9-fails review-s10 review-s10-fails

# Old copies of the reviewed modules, renamed old_NAME so that both can be read at once.
OLD_NAMES = s/\b(tse_band_fields|tse_band_stage|tse_band_centre|tse_record_credit|tse_band|tse_tile_if)\b/old_\1/g

old_module = git show $(REVIEW_BASE):rtl/$(1).v > $(2)/base_$(1).v \
  && sed -E '$(OLD_NAMES)' $(2)/base_$(1).v > $(2)/old_$(1).v

# S9: READ DATA ON THE BAND'S TREE
# k-induction on old and new tse_band, read data equal from cycle 4. The same
# assertion from cycle 3 must fail, which shows that it is reached.
S9_BAND ?= rtl/tse_band.v
S9_DIR  ?= $(REVIEW_DIR)/s9
S9_SOURCES = tse_band_fields tse_band_stage tse_band_centre tse_record_credit

review-s9:
	rm -rf $(S9_DIR)
	mkdir -p $(S9_DIR)
	$(call old_module,tse_band,$(S9_DIR))
	for module in $(S9_SOURCES); do $(call old_module,$$module,$(S9_DIR)) || exit 1; done
	cp $(S9_BAND) $(S9_DIR)/tse_band.v
	cp $(addprefix rtl/,$(addsuffix .v,$(S9_SOURCES))) tests/review/band_miter.sv tests/review/band.sby $(S9_DIR)/
	cd $(S9_DIR) && { sby -f band.sby prove > prove.log 2>&1; tail -n 3 prove.log; test -f band_prove/PASS; }
	cd $(S9_DIR) && { sby -f band.sby cycle3 > cycle3.log 2>&1; tail -n 1 cycle3.log; test -f band_cycle3/FAIL; }
	@echo "PASS: review-s9, read data equal from cycle 4 by k-induction, and unequal in cycle 3"

# A band whose centre register drops one side's read data must be refused.
review-s9-fails:
	mkdir -p $(REVIEW_DIR)
	sed 's/centre_rdata <= side_rdata\[31:0\] | side_rdata\[63:32\];/centre_rdata <= side_rdata[31:0];/' \
	  rtl/tse_band.v > $(REVIEW_DIR)/one_side_tse_band.v
	! cmp -s rtl/tse_band.v $(REVIEW_DIR)/one_side_tse_band.v
	if $(MAKE) -f flow/review.mk review-s9 S9_BAND=$(REVIEW_DIR)/one_side_tse_band.v S9_DIR=$(REVIEW_DIR)/s9-one-side \
	    > $(REVIEW_DIR)/s9-one-side.log 2>&1; then \
	  echo "FAIL: review-s9 passed a band without one side's read data"; exit 1; fi
	test -f $(REVIEW_DIR)/s9-one-side/band_prove/FAIL
	grep "Assert failed" $(REVIEW_DIR)/s9-one-side/prove.log | head -n 3
	@echo "PASS: review-s9 refuses a band that drops one side from the centre OR"

# S10: TWO-STAGE REGISTER READ
# Old and new tse_tile_if on shared random inputs. Seeds 5 and 6 reset every
# 300 cycles or so.
S10_TILE_IF ?= rtl/tse_tile_if.v
S10_DIR     ?= $(REVIEW_DIR)/s10
S10_CYCLES  ?= 250000
S10_RUNS    ?= 1 2 3 4 5:300 6:300

review-s10:
	rm -rf $(S10_DIR)
	mkdir -p $(S10_DIR)
	$(call old_module,tse_tile_if,$(S10_DIR))
	$(REVIEW_PYTHON) tests/review/tile_if_pair.py $(S10_TILE_IF) > $(S10_DIR)/tile_if_pair.vh
	iverilog -g2012 -I $(S10_DIR) -o $(S10_DIR)/compare.vvp tests/review/tile_if_compare.v $(S10_DIR)/old_tse_tile_if.v \
	  $(S10_TILE_IF) rtl/tse_skid_buffer.v
	for run in $(S10_RUNS); do \
	  seed=$${run%%:*}; every=$${run#*:}; [ "$$every" = "$$run" ] && every=4000; \
	  vvp -n $(S10_DIR)/compare.vvp +seed=$$seed +cycles=$(S10_CYCLES) +reset_every=$$every \
	    > $(S10_DIR)/seed$$seed.log 2>&1; \
	  tail -n 5 $(S10_DIR)/seed$$seed.log | head -n 4; \
	  grep -q "^COMPARE PASS$$" $(S10_DIR)/seed$$seed.log || exit 1; \
	done
	@echo "PASS: review-s10, equal outputs and register read data one cycle later on every seed"

# A copy that takes the other registers' word one cycle late must be refused.
review-s10-fails:
	mkdir -p $(REVIEW_DIR)
	sed 's/default: register_value <= register_other;/default: register_value <= register_select;/' \
	  rtl/tse_tile_if.v > $(REVIEW_DIR)/late_tse_tile_if.v
	! cmp -s rtl/tse_tile_if.v $(REVIEW_DIR)/late_tse_tile_if.v
	if $(MAKE) -f flow/review.mk review-s10 S10_TILE_IF=$(REVIEW_DIR)/late_tse_tile_if.v S10_DIR=$(REVIEW_DIR)/s10-late \
	    S10_CYCLES=20000 S10_RUNS=1 > $(REVIEW_DIR)/s10-late.log 2>&1; then \
	  echo "FAIL: review-s10 passed a tile interface that reads the other registers a cycle late"; exit 1; fi
	grep -m 3 "^ERROR" $(REVIEW_DIR)/s10-late/seed1.log
	grep "^COMPARE FAIL" $(REVIEW_DIR)/s10-late/seed1.log
	@echo "PASS: review-s10 refuses a copy that takes the other registers' word a cycle late"
