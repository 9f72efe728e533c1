# Fill's effect on parasitics and slack

# The router's extraction, unlike sign-off's, counts the floating fill in the
# database. Each level is extracted at each corner from the routed database
# without fill (eco) and with the fill step's metal fill (final), and the
# flat paths into the tiles are timed on both; a table then compares them.
# This is a measurement of release 1.1's top and no part of the checks.
FILL_PARASITICS_DIR = $(CHECKS_DIR)/fill_parasitics
fill_flat = CORNER=$(1) LIBERTY="$(2)" TOP_SPEF=$(FILL_PARASITICS_DIR)/lmm_top_$(3)_$(1).spef \
    TILE_SPEF=$(FILL_PARASITICS_DIR)/lmm_tile_$(3)_$(1).spef TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) \
    TOP_DEF=$(TOP_DEF) TILE_DEF=$(TILE_DEF) SDC=constraints/lmm_top.sdc \
    FIGURES=$(FILL_PARASITICS_DIR)/flat_$(3)_$(1).txt \
    timeout $(CHECKS_TIMEOUT) $(PNR) scripts/flat_timing.tcl > $(FILL_PARASITICS_DIR)/flat_$(3)_$(1).log 2>&1
.PHONY: fill-parasitics
fill-parasitics:
	@mkdir -p $(FILL_PARASITICS_DIR)
	@for level in lmm_tile lmm_top; do for stage in eco final; do for corner in slow fast; do \
	    echo "fill-parasitics: $$level $$stage at $$corner"; \
	    BLOCK=$$level BUILD_DIR=$(BUILD)/$$level TILE_VIEWS=$(TILE_VIEWS) STAGE=$$stage CORNER=$$corner \
	        SPEF=$(FILL_PARASITICS_DIR)/$${level}_$${stage}_$${corner}.spef timeout $(CHECKS_TIMEOUT) \
	        $(PNR) scripts/fill_parasitics.tcl > $(FILL_PARASITICS_DIR)/$${level}_$${stage}_$${corner}.log 2>&1 || \
	        { tail -20 $(FILL_PARASITICS_DIR)/$${level}_$${stage}_$${corner}.log; exit 1; }; \
	done; done; done
	@echo "fill-parasitics: flat paths without and with fill"
	$(call fill_flat,slow,$(SLOW_LIBS),eco)
	$(call fill_flat,slow,$(SLOW_LIBS),final)
	$(call fill_flat,fast,$(FAST_LIBS),eco)
	$(call fill_flat,fast,$(FAST_LIBS),final)
	python3 scripts/fill_parasitics.py table $(FILL_PARASITICS_DIR) | tee $(FILL_PARASITICS_DIR)/table.txt

# Timing with fill
# Sign-off's extraction leaves floating fill out, so this check stands in
# for it. Each level's routed database takes the fill step's whole metal
# fill and is extracted by the router at each corner. Its worst setup at the
# slow corner and worst hold at the fast corner, and the flat paths across
# the tiles' edges on these parasitics at both corners and in both modes,
# must be positive.
# The top's fill over the tiles reaches no tile net. The top sees each tile
# as an abstract, and the tile's parasitics hold its own Metal1 fill alone.
FILL_TIMING = $(CHECKS_DIR)/fill_timing
fill_session = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) TILE_VIEWS=$(call tile_views_of,$(1)) STAGE=final CORNER=$(2) SPEF=$(3) \
    timeout $(CHECKS_TIMEOUT) $(PNR) scripts/fill_parasitics.tcl
fill_judge = python3 scripts/fill_parasitics.py check $(1) $(2) $(3) $(4)
fill_timing_flat = MODE=$(3) CORNER=$(1) LIBERTY="$(2)" TOP_SPEF=$(FILL_TIMING)_$(TOP_BLOCK)_$(1)/final.spef \
    TILE_SPEF=$(FILL_TIMING)_$(TILE_BLOCK)_$(1)/final.spef TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) \
    TOP_DEF=$(TOP_DEF) TILE_DEF=$(TILE_DEF) SDC="$(FLAT_SDC)" CONSTANT_GROUPS="$(FLAT_CONSTANT)" \
    FIGURES=$(FILL_TIMING)_flat_$(1)_$(3)/figures.txt \
    timeout $(CHECKS_TIMEOUT) $(PNR) scripts/flat_timing.tcl
.PHONY: fill-timing fill-timing-bad
fill-timing:
	@rm -f $(FILL_TIMING)_*/final.spef $(FILL_TIMING)_*/check.log $(FILL_TIMING)_flat_*/figures.txt
	$(call check_run,fill_timing_$(TILE_BLOCK)_slow,$(call fill_session,$(TILE_BLOCK),slow,$(FILL_TIMING)_$(TILE_BLOCK)_slow/final.spef))
	$(call check_run,fill_timing_$(TILE_BLOCK)_fast,$(call fill_session,$(TILE_BLOCK),fast,$(FILL_TIMING)_$(TILE_BLOCK)_fast/final.spef))
	$(call check_run,fill_timing_$(TOP_BLOCK)_slow,$(call fill_session,$(TOP_BLOCK),slow,$(FILL_TIMING)_$(TOP_BLOCK)_slow/final.spef))
	$(call check_run,fill_timing_$(TOP_BLOCK)_fast,$(call fill_session,$(TOP_BLOCK),fast,$(FILL_TIMING)_$(TOP_BLOCK)_fast/final.spef))
	$(call check_run,fill_timing_$(TILE_BLOCK),$(call fill_judge,$(TILE_BLOCK),$(BUILD)/$(TILE_BLOCK)/fill.txt,\
	    $(FILL_TIMING)_$(TILE_BLOCK)_slow/check.log,$(FILL_TIMING)_$(TILE_BLOCK)_fast/check.log))
	$(call check_run,fill_timing_$(TOP_BLOCK),$(call fill_judge,$(TOP_BLOCK),$(BUILD)/$(TOP_BLOCK)/fill.txt,\
	    $(FILL_TIMING)_$(TOP_BLOCK)_slow/check.log,$(FILL_TIMING)_$(TOP_BLOCK)_fast/check.log))
	$(call check_run,fill_timing_flat_slow_func,$(call fill_timing_flat,slow,$(SLOW_LIBS),func))
	$(call check_run,fill_timing_flat_slow_shift,$(call fill_timing_flat,slow,$(SLOW_LIBS),shift))
	$(call check_run,fill_timing_flat_fast_func,$(call fill_timing_flat,fast,$(FAST_LIBS),func))
	$(call check_run,fill_timing_flat_fast_shift,$(call fill_timing_flat,fast,$(FAST_LIBS),shift))
	$(call check_run,fill_timing_flat_table,$(flat_timing_table) $(FILL_TIMING)_flat_slow_func/figures.txt \
	    $(FILL_TIMING)_flat_slow_shift/figures.txt $(FILL_TIMING)_flat_fast_func/figures.txt \
	    $(FILL_TIMING)_flat_fast_shift/figures.txt $(FILL_TIMING)_flat_table/table.rst)

# A tile whose database lacks half of its fill, and the top's sessions with
# its hold figure missing and with a negative setup figure
FILL_TIMING_BAD = $(CHECKS_DIR)/fill_timing_bad
FILL_TIMING_CASE = python3 tests/cases/fill_timing/make_bad.py
fill-timing-bad: fill-timing
	@mkdir -p $(FILL_TIMING_BAD)
	$(FILL_TIMING_CASE) thin $(BUILD)/$(TILE_BLOCK)/fill.txt $(FILL_TIMING_BAD)/$(TILE_BLOCK)_fill.txt
	FILL=$(FILL_TIMING_BAD)/$(TILE_BLOCK)_fill.txt $(call fill_session,$(TILE_BLOCK),slow,$(FILL_TIMING_BAD)/$(TILE_BLOCK)_slow.spef) \
	    > $(FILL_TIMING_BAD)/$(TILE_BLOCK)_slow.log 2>&1 || { tail -20 $(FILL_TIMING_BAD)/$(TILE_BLOCK)_slow.log; false; }
	$(call check_bad,fill_timing_bad_fill,$(call fill_judge,$(TILE_BLOCK),$(BUILD)/$(TILE_BLOCK)/fill.txt,\
	    $(FILL_TIMING_BAD)/$(TILE_BLOCK)_slow.log,$(FILL_TIMING)_$(TILE_BLOCK)_fast/check.log),\
	    "FAIL  $(TILE_BLOCK) at slow: [0-9]* fill shapes in the database")
	$(FILL_TIMING_CASE) drop-hold $(FILL_TIMING)_$(TOP_BLOCK)_fast/check.log $(FILL_TIMING_BAD)/$(TOP_BLOCK)_fast_no_hold.log
	$(call check_bad,fill_timing_bad_figure,$(call fill_judge,$(TOP_BLOCK),$(BUILD)/$(TOP_BLOCK)/fill.txt,\
	    $(FILL_TIMING)_$(TOP_BLOCK)_slow/check.log,$(FILL_TIMING_BAD)/$(TOP_BLOCK)_fast_no_hold.log),\
	    "FAIL  $(TOP_BLOCK) hold at fast: no figure")
	$(FILL_TIMING_CASE) negative-setup $(FILL_TIMING)_$(TOP_BLOCK)_slow/check.log $(FILL_TIMING_BAD)/$(TOP_BLOCK)_slow_negative.log
	$(call check_bad,fill_timing_bad_slack,$(call fill_judge,$(TOP_BLOCK),$(BUILD)/$(TOP_BLOCK)/fill.txt,\
	    $(FILL_TIMING_BAD)/$(TOP_BLOCK)_slow_negative.log,$(FILL_TIMING)_$(TOP_BLOCK)_fast/check.log),\
	    "FAIL  $(TOP_BLOCK) setup at slow: slack -0.012 ns is not positive")
