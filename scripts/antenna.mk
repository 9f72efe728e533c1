# Stricter antenna check of the final layouts

# The kit's antenna deck, edited at run time in the build folder so that a
# diode gets no credit for layers below the one that reaches it. Each
# level's final GDS is read whole; at the top that is the tiles and SRAMs
# merged, so the nets across a tile's edge are judged too.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 8
ANTENNA_STRICT = $(FILL_PYTHON) scripts/antenna_strict.py --kit-decks $(ANTENNA_DECKS) --threads $(ANTENNA_THREADS) \
    --timeout 3600

# The levels are those handed off: the tile and the ECO top of release 1.2,
# unless ANTENNA_TOP names release 1.1's top (lmm_top), and the 150 MHz
# grade's tile and top. ANTENNA_LEVELS names other levels. Each is read
# under its module's name.
ANTENNA_TOP ?= lmm_top_eco
ANTENNA_LEVELS ?= lmm_tile $(ANTENNA_TOP) lmm_tile_150 lmm_top_150
antenna_module = $(if $(filter lmm_tile%,$(1)),lmm_tile,lmm_top)

# One level a target, run in the order of ANTENNA_LEVELS
.PHONY: antenna-strict antenna-strict-bad $(ANTENNA_LEVELS:%=antenna-strict-%)
antenna-strict: $(ANTENNA_LEVELS:%=antenna-strict-%)
$(ANTENNA_LEVELS:%=antenna-strict-%): antenna-strict-%:
	$(call check_run,antenna_strict_$*,$(ANTENNA_STRICT) --gds $(BUILD)/$*/final.gds --top $(call antenna_module,$*) \
	    --work $(CHECKS_DIR)/antenna_strict_$*)

# One gate on a 200 um Metal1 wire with no diode
antenna-strict-bad:
	@mkdir -p $(CHECKS_DIR)/antenna_strict_bad
	$(FILL_PYTHON) tests/cases/antenna_strict/make_bad.py $(CHECKS_DIR)/antenna_strict_bad/bad.gds
	$(call check_bad,antenna_strict_bad,$(ANTENNA_STRICT) --gds $(CHECKS_DIR)/antenna_strict_bad/bad.gds \
	    --top antenna_bad --work $(CHECKS_DIR)/antenna_strict_bad,"FAIL  antenna_bad Ant.b_Metal1")
