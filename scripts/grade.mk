# Release 1.4: the 150 MHz grade's sources

# The grade's RTL change is a patch on a copy of the sources: the tile's
# copy takes it alone, the top's after release 1.2's patches. The frozen
# RTL, the model and the locked testbench stay as they are; each copy's
# cases are generated again by its own model, and its self-test runs.
GRADE_TILE_SRC := $(BUILD)/lmm_tile_150/src
GRADE_TOP_SRC := $(BUILD)/lmm_top_150/src
grade_patches_lmm_tile_150 := grade/tile.patch
grade_patches_lmm_top_150 := $(ECO_PATCHES) grade/tile.patch grade/top.patch
GRADE_LEVELS := lmm_tile_150 lmm_top_150

define grade_source
$(BUILD)/$(1)/src.stamp: FORCE
	$$(call stamp,$(grade_patches_$(1)) $$(sort $$(wildcard rtl/*.sv tb/*.sv model/*.py)))

$(BUILD)/$(1)/src/patched: $(BUILD)/$(1)/src.stamp
	@rm -rf $(BUILD)/$(1)/src && mkdir -p $(BUILD)/$(1)/src/tests
	cp -r rtl tb model $(BUILD)/$(1)/src/
	@for patch in $(grade_patches_$(1)); do \
	    echo "grade: applying $$$$patch to the sources of $(1)"; \
	    patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(BUILD)/$(1)/src < $$$$patch || exit 1; \
	done
	cd $(BUILD)/$(1)/src && $$(PYTHON) -m model.make_cases --out tests/cases > make_cases.log
	cd $(BUILD)/$(1)/src && $$(PYTHON) -m model.selftest
	@touch $$@

$(BUILD)/$(1)/synth.stamp: $(BUILD)/$(1)/src/patched
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_source,$(level))))

RTL_lmm_tile_150 = $(addprefix $(GRADE_TILE_SRC)/,$(call json_files,designs/lmm_tile.json))
RTL_lmm_top_150 = $(addprefix $(GRADE_TOP_SRC)/,$(call json_files,designs/lmm_top.json))

.PHONY: grade-src
grade-src: $(GRADE_LEVELS:%=$(BUILD)/%/src/patched)

# Pins of the grade's final layouts against release 1.3.1's
# runs/pins holds the signal pins of release 1.3.1's final layouts, written
# by scripts/pin_list.py, which each revision's must equal box for box.
PIN_LIST = $(PYTHON) scripts/pin_list.py
PINS_FROZEN_BAD = $(CHECKS_DIR)/pins_frozen_bad
.PHONY: pins-frozen pins-frozen-bad
pins-frozen:
	$(call check_run,pins_frozen_lmm_tile_150,$(PIN_LIST) compare --def $(BUILD)/lmm_tile_150/final.def \
	    --table runs/pins/lmm_tile_150.tsv)
	$(call check_run,pins_frozen_lmm_top_150,$(PIN_LIST) compare --def $(BUILD)/lmm_top_150/final.def \
	    --table runs/pins/lmm_top_150.tsv)

# A tile with scan_en moved one row north
pins-frozen-bad:
	@mkdir -p $(PINS_FROZEN_BAD)
	$(PYTHON) tests/cases/pins_frozen/make_bad.py $(BUILD)/lmm_tile_150/final.def $(PINS_FROZEN_BAD)/lmm_tile.def scan_en 3780
	$(call check_bad,pins_frozen_bad,$(PIN_LIST) compare --def $(PINS_FROZEN_BAD)/lmm_tile.def \
	    --table runs/pins/lmm_tile_150.tsv,"FAIL. 2 pin boxes of .* differ")

# Spacing of the grade top's wires from the tiles' wide Metal4 (kit rule
# M4.e), which the router does not keep beside the tiles' straps and the
# top's ECO stage mends
WIDE_SPACING = timeout $(CHECKS_TIMEOUT) $(PNR) scripts/wide_spacing.tcl
.PHONY: wide-spacing wide-spacing-bad
wide-spacing:
	$(call check_run,wide_spacing_lmm_top_150,DB=$(BUILD)/lmm_top_150/$(CHECKS_STAGE).odb $(WIDE_SPACING))

# The final top with a wire 0.22 um beside a tile's strap
wide-spacing-bad:
	@mkdir -p $(CHECKS_DIR)/wide_spacing_bad
	DB=$(BUILD)/lmm_top_150/$(CHECKS_STAGE).odb OUT=$(CHECKS_DIR)/wide_spacing_bad/lmm_top.odb \
	    $(PNR) tests/cases/wide_spacing/make_bad.tcl
	$(call check_bad,wide_spacing_bad,DB=$(CHECKS_DIR)/wide_spacing_bad/lmm_top.odb $(WIDE_SPACING), \
	    "wide_spacing: wide_spacing_bad at .* on its right")

# Pin lists of release 1.3.1
# pins-lists writes them again from PINS_SOURCE_BUILD, a build of release
# 1.3.1 (commit b2efcb8): the floorplans' lists from its floorplan stage and
# the tables from its final layouts.
PINS_SOURCE_BUILD ?=
.PHONY: pins-lists
pins-lists:
	@test -n "$(PINS_SOURCE_BUILD)" || { echo "pins-lists: set PINS_SOURCE_BUILD to a build of release 1.3.1"; false; }
	$(foreach level,$(GRADE_LEVELS),$(PIN_LIST) tcl --def $(PINS_SOURCE_BUILD)/$(level)/floorplan.def --level $(level) \
	    --origin "release 1.3.1's floorplan stage" --out flow/$(level)/pins.tcl && \
	    $(PIN_LIST) table --def $(PINS_SOURCE_BUILD)/$(level)/final.def --level $(level) \
	    --origin "the final layout of release 1.3.1" --out runs/pins/$(level).tsv &&) true

# Bad inputs of the grade's RTL assertions
# A copy of the grade top whose result queue's gates also take the stall
# (the fault of review row G1) must fail the bench on the assertion that no
# result word is taken twice, and the tile's own bench with one map beat
# dropped must fail on the tile's input rule. Each runs sign-off's bench on
# a design description and configuration of its own.
comma := ,
GRADE_BAD = $(BUILD)/tests/grade_rtl_bad
RESULT_TWICE = $(GRADE_BAD)/result_taken_twice
TILE_RULE = $(GRADE_BAD)/tile_input_rule
.PHONY: grade-rtl-bad
grade-rtl-bad: CHECKS_DIR = $(BUILD)/tests/grade_rtl_bad_checks
grade-rtl-bad: grade-src
	@rm -rf $(GRADE_BAD) && mkdir -p $(RESULT_TWICE) $(TILE_RULE)
	$(PYTHON) tests/cases/result_taken_twice/make_bad.py $(GRADE_TOP_SRC) $(RESULT_TWICE)/src
	$(PYTHON) scripts/design_json.py --base designs/lmm_top.json --source $(RESULT_TWICE)/src --period 6.666 \
	    --sdc constraints/lmm_top_150.sdc --out $(RESULT_TWICE)/design.json
	sed 's|^design = .*|design = "$(RESULT_TWICE)/design.json"|' signoff/lmm_top_150.toml > $(RESULT_TWICE)/config.toml
	$(call check_bad,result_taken_twice,$(SIGNOFF) run $(RESULT_TWICE)/config.toml -D build=$(BUILD) --only design$(comma)bench \
	    --out $(RESULT_TWICE)/signoff -v,"u_result_queue.result_taken_once")
	$(PYTHON) tests/cases/tile_input_rule/make_bad.py tb/lmm_tile_tb.sv $(TILE_RULE)/lmm_tile_tb.sv
	$(call check_bad,tile_input_rule,$(SIM_RTL) $(CELL_MODELS) $(addprefix $(GRADE_TILE_SRC)/rtl/,lmm_clock_gate.sv \
	    lmm_engine.sv lmm_tile.sv) $(TILE_RULE)/lmm_tile_tb.sv --top lmm_tile_tb +test=stalls +seed=1 +period_ns=6.666,"input_rule_swap")
