# Ashwell-LMM build

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE
.SECONDEXPANSION:

BUILD ?= build
BLOCKS := lmm_tile lmm_top lmm_tile_150 lmm_top_150
export PDK_ROOT FLOW_HOME

# Kit views at the slow corner, macros last, as the flow platform holds them
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
SLOW_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/lib/$(SRAM)_slow_1p08V_125C.lib
KIT_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef

# Sources of a block: the file list of designs/NAME.json, else every file in rtl/
json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
rtl_files = $(or $(RTL_$(1)),$(if $(wildcard designs/$(1).json),$(call json_files,designs/$(1).json),$(sort $(wildcard rtl/*.sv))))

# Hardened tile as the top sees it
TILE_VIEWS := $(BUILD)/lmm_tile/views
TILE_VIEW_FILES := $(TILE_VIEWS)/lmm_tile.lef $(TILE_VIEWS)/lmm_tile.gds $(foreach corner,slow typ fast,$(TILE_VIEWS)/lmm_tile_$(corner).lib)
blackboxes_lmm_top := lmm_tile
resets_lmm_tile := rst_n
resets_lmm_top := rst_n presetn
views_lmm_top := $(TILE_VIEW_FILES)
view_libs_lmm_top := $(TILE_VIEWS)/lmm_tile_slow.lib

# The 150 MHz grade
# Its levels keep the module names and read their own settings in
# flow/NAME, which start from the 133 MHz level's files in flow/BASE. The
# grade's top is built from the sources with release 1.2's patch, and reads
# the grade's tile.
TILE150_VIEWS := $(BUILD)/lmm_tile_150/views
TILE150_VIEW_FILES := $(TILE150_VIEWS)/lmm_tile.lef $(TILE150_VIEWS)/lmm_tile.gds \
    $(foreach corner,slow typ fast,$(TILE150_VIEWS)/lmm_tile_$(corner).lib)
design_lmm_tile_150 := lmm_tile
design_lmm_top_150 := lmm_top
flow_base_lmm_tile_150 := lmm_tile
flow_base_lmm_top_150 := lmm_top
tile_views_lmm_top_150 := $(TILE150_VIEWS)
blackboxes_lmm_top_150 := lmm_tile
resets_lmm_tile_150 := rst_n
resets_lmm_top_150 := rst_n presetn
views_lmm_top_150 := $(TILE150_VIEW_FILES)
view_libs_lmm_top_150 := $(TILE150_VIEWS)/lmm_tile_slow.lib
# Both levels' floorplans place the pins of release 1.3.1, and both build
# scan_en's tree by location; the top's ECO stage keeps its wires at the
# wide spacing from the tiles' Metal4
flow_extra_lmm_tile_150 := flow/grade_150/pins.tcl flow/grade_150/scan_enable.tcl
flow_extra_lmm_top_150 := flow/grade_150/pins.tcl flow/grade_150/scan_enable.tcl flow/grade_150/wide_spacing.tcl
design_of = $(or $(design_$(1)),$(1))
tile_views_of = $(or $(tile_views_$(1)),$(TILE_VIEWS))

# Content stamps
# A stage runs again only when the content of one of its inputs changes. Its
# stamp holds the inputs' hashes and is rewritten only when they differ, so
# make's dates follow content. Paths in the build folder are written from
# the folder's root, so that a copied build folder keeps its stages.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sed 's|  $(BUILD)/|  BUILD/|' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "make: inputs of $(@F) changed"; fi
endef

# Run a step with its log, and show the log's end if it fails
define logged
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "make: $(2) of $(1)"
	@start=$$SECONDS; if $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
	    echo "make: $(2) of $(1) done in $$((SECONDS - start)) s"; else \
	    tail -40 $(BUILD)/$(1)/logs/$(2).log; echo "make: $(2) of $(1) failed, see $(BUILD)/$(1)/logs/$(2).log"; false; fi
endef

# Synthesis
$(BUILD)/%/synth.stamp: FORCE | $$(views_$$*)
	$(call stamp,$(call rtl_files,$*) constraints/$*.sdc tools/synth.tcl $(views_$*))

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth.stamp
	$(call logged,$*,synth,DESIGN=$(call design_of,$*) SYNTH_DIR=$(BUILD)/$*/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	    LIB_FILES="$(SLOW_LIBS) $(view_libs_$*)" LEF_FILES="$(KIT_LEFS)" BLACKBOXES="$(blackboxes_$*)" RESET_INPUTS="$(resets_$*)" \
	    RTL_FILES="$(call rtl_files,$*)" SDC_FILE=constraints/$*.sdc $(SYNTH))
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(BUILD)/$*/synth/results.txt

synth-%: $(BUILD)/%/synth/netlist.v ;

# Layout stages
# Each saves its database, DEF and netlist, and starts from the one before.
flow_files = flow/stages/$(2).tcl $(wildcard flow/lib/*.tcl flow/$(1)/*.tcl) $(if $(flow_base_$(1)),$(wildcard \
    flow/$(flow_base_$(1))/*.tcl)) $(flow_extra_$(1)) $(LAYOUT_HOOKS) constraints/$(1).sdc $(views_$(1))

define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(addprefix $(BUILD)/$(1)/,$(3)) FORCE
	$$(call stamp,$(addprefix $(BUILD)/$(1)/,$(3)) $(call flow_files,$(1),$(2)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$$(call logged,$(1),$(2),BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) SYNTH_NETLIST=$(BUILD)/$(1)/synth/netlist.v \
	    TILE_VIEWS=$(call tile_views_of,$(1)) $(PNR) flow/stages/$(2).tcl)
	@grep -hE "^(flow|scan|floorplan):|^Design area|^(worst slack|tns)" $(BUILD)/$(1)/logs/$(2).log | tail -20

$(2)-$(1): $(BUILD)/$(1)/$(2).odb ;
endef

$(foreach block,$(BLOCKS),$(eval $(call layout_stage,$(block),floorplan,synth/netlist.v)))
$(foreach block,$(BLOCKS),$(eval $(call layout_stage,$(block),place_global,floorplan.odb)))
$(foreach block,$(BLOCKS),$(eval $(call layout_stage,$(block),place,place_global.odb)))
$(foreach block,$(BLOCKS),$(eval $(call layout_stage,$(block),clock,place.odb)))
$(foreach block,$(BLOCKS),$(eval $(call layout_stage,$(block),route,clock.odb)))
$(foreach block,$(BLOCKS),$(eval $(call layout_stage,$(block),eco,route.odb)))

# Merge and fill
# The routed database is merged with the cells' layouts into a GDS, which
# the fill step fills with metal and Activ on the kit's filler layers. It
# writes final.gds and the metal fill as boxes, which the final stage adds
# to the database before it extracts parasitics. The tile's GDS view, and
# so the top's merge, hold the tile's fill.
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
# Layers filled side by side; the count changes the time, never the fill
FILL_WORKERS ?= 8
fill_level_lmm_tile := tile
fill_level_lmm_top := top
fill_level_lmm_tile_150 := tile
fill_level_lmm_top_150 := top
# The grade's top fills Metal3 with its own shapes (flow/grade_150/fill_top.py)
fill_script_lmm_top_150 := flow/grade_150/fill_top.py
define fill_stage
$(BUILD)/$(1)/merge.stamp: $(BUILD)/$(1)/eco.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/eco.odb $(call flow_files,$(1),merge) flow/merge_blocks.py)

$(BUILD)/$(1)/unfilled.gds: $(BUILD)/$(1)/merge.stamp
	$$(call logged,$(1),merge,BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) TILE_VIEWS=$(call tile_views_of,$(1)) MERGE_PYTHON=$(FILL_PYTHON) \
	    $(PNR) flow/stages/merge.tcl)
	@grep -h "^merge:" $(BUILD)/$(1)/logs/merge.log

$(BUILD)/$(1)/fill.stamp: $(BUILD)/$(1)/unfilled.gds FORCE
	$$(call stamp,$(BUILD)/$(1)/unfilled.gds $(BUILD)/$(1)/eco.def flow/fill.py $(fill_script_$(1)))

$(BUILD)/$(1)/final.gds $(BUILD)/$(1)/fill.txt &: $(BUILD)/$(1)/fill.stamp
	@mkdir -p $(BUILD)/$(1)/reports
	$$(call logged,$(1),fill,$(FILL_PYTHON) $(or $(fill_script_$(1)),flow/fill.py) --level $(fill_level_$(1)) --workers $(FILL_WORKERS) --def $(BUILD)/$(1)/eco.def \
	    --in $(BUILD)/$(1)/unfilled.gds --out $(BUILD)/$(1)/final.gds --report $(BUILD)/$(1)/reports/fill.rpt \
	    --shapes $(BUILD)/$(1)/fill.txt)
	@cat $(BUILD)/$(1)/reports/fill.rpt
	$$(call logged,$(1),fill_names,$(FILL_PYTHON) flow/merge_blocks.py --check $(BUILD)/$(1)/final.gds)

fill-$(1): $(BUILD)/$(1)/final.gds ;
endef
$(foreach block,$(BLOCKS),$(eval $(call fill_stage,$(block))))
$(foreach block,$(BLOCKS),$(eval $(call layout_stage,$(block),final,eco.odb fill.txt)))

# The merge must refuse a GDS that defines a structure twice, a tile whose
# copy of a kit cell differs from the top's by one shape, and a GDS whose
# records carry a date
.PHONY: gds-merge-bad
gds-merge-bad: $(BUILD)/lmm_top/unfilled.gds
	@mkdir -p $(CHECKS_DIR)/gds_merge_bad
	$(FILL_PYTHON) tests/cases/gds_merge_repeat/make_bad.py --level $(BUILD)/lmm_top/unfilled.gds \
	    --block $(TILE_VIEWS)/lmm_tile.gds --cell sg13g2_inv_1 --out $(CHECKS_DIR)/gds_merge_bad
	$(call check_bad,gds_merge_repeated,$(FILL_PYTHON) flow/merge_blocks.py \
	    --check $(CHECKS_DIR)/gds_merge_bad/repeated.gds,"structure sg13g2_inv_1 is defined 2 times")
	$(call check_bad,gds_merge_differing,$(FILL_PYTHON) flow/merge_blocks.py --in $(BUILD)/lmm_top/cells.gds \
	    --block $(CHECKS_DIR)/gds_merge_bad/lmm_tile.gds --out $(CHECKS_DIR)/gds_merge_bad/unfilled.gds,"FAIL cell sg13g2_inv_1 differs")
	$(call check_bad,gds_merge_dated,$(FILL_PYTHON) flow/merge_blocks.py \
	    --check $(CHECKS_DIR)/gds_merge_bad/dated.gds,"carry a date")

# Block views
# One corner a session, from the routed block and from constraints without
# the drivers, which a view would otherwise count into every arc. The top
# reads the tile's; both go into the hand-off. The grade's top reads the
# ECO's added file after its own, as the ECO top's views do, so that its
# shift views carry the arcs of scan_en.
views_sdc_lmm_top_150 := constraints/lmm_top_150.sdc constraints/lmm_top_eco.sdc
define block_views
$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds FORCE
	$$(call stamp,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $(call flow_files,$(1),views) $(views_sdc_$(1)))

$(BUILD)/$(1)/views/$(call design_of,$(1))_%.lib: $(BUILD)/$(1)/views.stamp
	@mkdir -p $(BUILD)/$(1)/views
	cat $(or $(views_sdc_$(1)),constraints/$(1).sdc) | grep -v set_driving_cell > $(BUILD)/$(1)/views/views_$$*.sdc
	$$(call logged,$(1),views_$$*,BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) TILE_VIEWS=$(call tile_views_of,$(1)) CORNER=$$* VIEW_MODE=func \
	    VIEW_SDC=$(BUILD)/$(1)/views/views_$$*.sdc $(PNR) flow/stages/views.tcl)

# The shift mode's view of a corner reads the functional view's parasitics
$(BUILD)/$(1)/views/$(call design_of,$(1))_%_shift.lib: $(BUILD)/$(1)/views/$(call design_of,$(1))_%.lib
	$$(call logged,$(1),views_$$*_shift,BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) TILE_VIEWS=$(call tile_views_of,$(1)) CORNER=$$* VIEW_MODE=shift \
	    VIEW_SDC=$(BUILD)/$(1)/views/views_$$*.sdc $(PNR) flow/stages/views.tcl)

$(BUILD)/$(1)/views/$(call design_of,$(1)).lef $(BUILD)/$(1)/views/$(call design_of,$(1)).gds: $(BUILD)/$(1)/views/$(call design_of,$(1))_slow.lib ;
endef
$(foreach block,$(BLOCKS),$(eval $(call block_views,$(block))))

# Release 1.2's ECO of the top
include scripts/eco.mk

# The 150 MHz grade's patched sources
include scripts/grade.mk

# Design descriptions derived from the 133 MHz levels', which must be what
# their generator writes
DERIVED_DESIGNS := lmm_top_eco lmm_tile_150 lmm_top_150
design_args_lmm_top_eco := --base designs/lmm_top.json --source build/lmm_top_eco/src
design_args_lmm_tile_150 := --base designs/lmm_tile.json --source build/lmm_tile_150/src --period 6.666 --sdc constraints/lmm_tile_150.sdc
design_args_lmm_top_150 := --base designs/lmm_top.json --source build/lmm_top_150/src --period 6.666 --sdc constraints/lmm_top_150.sdc
.PHONY: designs designs-check
designs:
	$(foreach design,$(DERIVED_DESIGNS),$(PYTHON) scripts/design_json.py $(design_args_$(design)) --out designs/$(design).json;)

designs-check:
	@mkdir -p $(BUILD)/designs
	$(foreach design,$(DERIVED_DESIGNS),$(PYTHON) scripts/design_json.py $(design_args_$(design)) --out $(BUILD)/designs/$(design).json;)
	$(foreach design,$(DERIVED_DESIGNS),diff designs/$(design).json $(BUILD)/designs/$(design).json &&) \
	    echo "designs-check: the derived design descriptions match their generator"

# Hand-off views of both levels, and their checks
include scripts/handoff.mk

.PHONY: lmm_tile lmm_top lmm_tile_150 lmm_top_150
lmm_tile: final-lmm_tile
lmm_top: final-lmm_top
lmm_tile_150: final-lmm_tile_150
lmm_top_150: final-lmm_top_150

# Layout pictures for runs/, 800 pixels across
.PHONY: pictures
pictures: runs/lmm_tile.png runs/lmm_top.png runs/lmm_tile_150.png runs/lmm_top_150.png

runs/%.png: $(BUILD)/%/final.odb $$(call tile_views_of,$$*)/lmm_tile.lef
	EXTRA_LEFS="$(if $(filter lmm_top%,$*),$(call tile_views_of,$*)/lmm_tile.lef)" DEF=$(BUILD)/$*/final.def RESOLUTION=2 \
	    PICTURE=$(BUILD)/$*/final.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/stages/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	convert $(BUILD)/$*/final.png -resize 800x -colors 64 $@

# Sign-off
# Every level is built to GDS, then signed off tile first, since the top's
# run reads the tile's. The project's own checks follow. Each run goes on
# when one before it fails, and the target fails at the end.
include scripts/checks.mk

# scan_en's timing in the ECO top's shift mode
include scripts/scan_enable.mk

# Power by group and unit, and the clock gate and SRAM counts, of the
# sustained workload
include scripts/power.mk

# Worst paths by class of a level's stage
include scripts/path_classes.mk

# Equivalence of the final netlists with the RTL
include scripts/equiv.mk

# The stricter antenna deck on both final layouts
include scripts/antenna.mk

# Mutant proofs, the tile's own bench, and the benches on planted mutants
include tests/mutants.mk

# SIGNOFF_FLAGS passes options to each level's run, and SIGNOFF_FLAGS_NAME
# to one level's: --record, which writes the figures to runs/signoff.csv, or
# --release, which compares them with the committed record. A release
# needs a record made by an earlier run.
# Both grades are signed off: release 1.1's tile and top, the ECO top of
# release 1.2, and the 150 MHz grade's tile and top. A top's run reads its
# tile's verdict, so each tile runs first and its tops follow side by side;
# the project's checks then run on the three tops side by side, each with
# its tile, and the 133 MHz grade's final DEF files are compared with R14's.
# Each line that a run prints starts with its level's name. A failing run
# leaves a file in the status folder, the others go on, and the target
# fails at the end.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := lmm_tile lmm_top lmm_top_eco lmm_tile_150 lmm_top_150
SIGNOFF_TOPS := lmm_top lmm_top_eco lmm_top_150
signoff_tile_lmm_top := lmm_tile
signoff_tile_lmm_top_eco := lmm_tile
signoff_tile_lmm_top_150 := lmm_tile_150
checks_dir_lmm_top := $(BUILD)/checks
SIGNOFF_JOBS ?= 3
SIGNOFF_STATUS = $(BUILD)/signoff/status
labelled = set -o pipefail; ( $(2) ) 2>&1 | sed -u 's/^/$(1): /' || touch $(SIGNOFF_STATUS)/$(1)

.PHONY: signoff signoff-runs $(SIGNOFF_LEVELS:%=signoff-run-%) $(SIGNOFF_TOPS:%=signoff-checks-%)
signoff: $(SIGNOFF_LEVELS)
	@rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) $(SIGNOFF_LEVELS:%=signoff-run-%)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) $(SIGNOFF_TOPS:%=signoff-checks-%)
	@$(call labelled,def_checksums,$(MAKE) --no-print-directory def-checksums)
	@failed="$$(ls $(SIGNOFF_STATUS))"; if [ -n "$$failed" ]; then echo "make: signoff failed:" $$failed; exit 1; fi
	@echo "make: signoff passed"

$(SIGNOFF_LEVELS:%=signoff-run-%): signoff-run-%: $$(addprefix signoff-run-,$$(signoff_tile_$$*))
	@$(call labelled,$*,$(SIGNOFF) run signoff/$*.toml -D build=$(BUILD) --out $(BUILD)/signoff/$* $(SIGNOFF_FLAGS) \
	    $(SIGNOFF_FLAGS_$*))

$(SIGNOFF_TOPS:%=signoff-checks-%): signoff-checks-%:
	@$(call labelled,checks_$*,$(MAKE) --no-print-directory checks TOP_BLOCK=$* \
	    CHECKS_DIR=$(or $(checks_dir_$*),$(BUILD)/checks/$*))

# Final DEF files of the 133 MHz grade
# The 150 MHz grade is built beside it from the same scripts, and none of
# its layouts may move. runs/def_checksums.txt holds the checksums of
# release run R14's final DEF files, which each build's must equal.
# def-checksums-list writes the list from DEF_CHECKSUMS_BUILD.
DEF_CHECKSUM_LEVELS := lmm_tile lmm_top lmm_top_eco
DEF_CHECKSUM_LIST := runs/def_checksums.txt
DEF_CHECKSUMS_BUILD ?= $(BUILD)
DEF_CHECKSUMS = $(PYTHON) scripts/def_checksums.py --levels $(DEF_CHECKSUM_LEVELS)
.PHONY: def-checksums def-checksums-list def-checksums-bad
def-checksums:
	$(call check_run,def_checksums,$(DEF_CHECKSUMS) --build $(DEF_CHECKSUMS_BUILD) --list $(DEF_CHECKSUM_LIST))

def-checksums-list:
	$(DEF_CHECKSUMS) --build $(DEF_CHECKSUMS_BUILD) --list $(DEF_CHECKSUM_LIST) --write

# A build whose tile has one cell moved by one database unit
DEF_CHECKSUMS_BAD = $(CHECKS_DIR)/def_checksums_bad
def-checksums-bad:
	@rm -rf $(DEF_CHECKSUMS_BAD) && mkdir -p $(addprefix $(DEF_CHECKSUMS_BAD)/build/,$(DEF_CHECKSUM_LEVELS))
	$(PYTHON) tests/cases/def_checksums/make_bad.py $(DEF_CHECKSUMS_BUILD)/lmm_tile/final.def \
	    $(DEF_CHECKSUMS_BAD)/build/lmm_tile/final.def
	$(foreach level,$(filter-out lmm_tile,$(DEF_CHECKSUM_LEVELS)),ln -s $(abspath $(DEF_CHECKSUMS_BUILD)/$(level)/final.def) \
	    $(DEF_CHECKSUMS_BAD)/build/$(level)/final.def;)
	$(call check_bad,def_checksums_bad,$(DEF_CHECKSUMS) --build $(DEF_CHECKSUMS_BAD)/build --list $(DEF_CHECKSUM_LIST),\
	    "FAIL  lmm_tile/final.def differs")

# CI checks
# ci-flow takes the tile of each grade through global placement. Its stages
# fail on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin. Each top reads its tile's
# views, so each tile is built to them first.
.PHONY: ci ci-flow ci-equiv ci-early ci-floorplan ci-floorplan-bad
ci: ci-flow ci-equiv ci-early ci-floorplan ci-floorplan-bad

ci-flow: place_global-lmm_tile place_global-lmm_tile_150

ci-equiv: $(BUILD)/lmm_tile/place_global.odb
	$(call logged,lmm_tile,equiv,$(EQUIV) $(BUILD)/lmm_tile/equiv lmm_tile $(BUILD)/lmm_tile/place_global.v \
	    $(BUILD)/lmm_tile/synth/stages "$(SLOW_LIBS)" "$(call rtl_files,lmm_tile)" clk "scan_en=0" scan_out 900)
	@tail -1 $(BUILD)/lmm_tile/logs/equiv.log

# Sign-off's early run on every level: each placed level on its globally
# placed DEF, and the ECO top, which has no placed stage of its own, on its
# synthesized netlist. Each level's run is a target of its own.
CI_EARLY_LEVELS := lmm_tile lmm_top lmm_top_eco lmm_tile_150 lmm_top_150
ci_early_input_lmm_top_eco := $(ECO_BUILD)/synth/netlist.v
ci_early_input = $(or $(ci_early_input_$(1)),$(BUILD)/$(1)/place_global.def)
ci_early_database = $(if $(ci_early_input_$(1)),$(ci_early_input_$(1)),$(BUILD)/$(1)/place_global.odb)
.PHONY: $(CI_EARLY_LEVELS:%=ci-early-%)
ci-early: $(CI_EARLY_LEVELS:%=ci-early-%)

$(CI_EARLY_LEVELS:%=ci-early-%): ci-early-%: $$(call ci_early_database,$$*)
	$(SIGNOFF) run signoff/$*.toml -D build=$(BUILD) --early $(call ci_early_input,$*) --out $(BUILD)/signoff/$*.early

# The tiles are held at their global placement, as CI leaves them, and the
# tops once legalized, since globally placed cells still overlap their
# macros. A level of the 150 MHz grade is checked as its module, with the
# grade's tile views. Each level's checks are a target of their own.
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl
check_floorplan = BLOCK=$(1) DESIGN=$(call design_of,$(1)) STAGE=$(2) DEF=$(3) TILE_VIEWS=$(call tile_views_of,$(1)) \
    $(CHECK_FLOORPLAN)
CI_FLOORPLAN_LEVELS := lmm_tile lmm_tile_150 lmm_top lmm_top_150
ci_placed_stage_lmm_top := place
ci_placed_stage_lmm_top_150 := place
ci_placed_stage = $(or $(ci_placed_stage_$(1)),place_global)
.PHONY: $(CI_FLOORPLAN_LEVELS:%=ci-floorplan-%)
ci-floorplan: $(CI_FLOORPLAN_LEVELS:%=ci-floorplan-%)

$(CI_FLOORPLAN_LEVELS:%=ci-floorplan-%): ci-floorplan-%: $(BUILD)/%/$$(call ci_placed_stage,$$*).odb
	$(call check_floorplan,$*,floorplan,$(BUILD)/$*/floorplan.def)
	$(call check_floorplan,$*,placed,$(BUILD)/$*/$(call ci_placed_stage,$*).def)

# The check must fail on a tile whose cost output was moved to the west edge
ci-floorplan-bad: $(BUILD)/lmm_tile/place_global.odb
	@mkdir -p $(BUILD)/tests/floorplan_pin_side
	BLOCK=lmm_tile DEF=$(BUILD)/lmm_tile/place_global.def OUT=$(BUILD)/tests/floorplan_pin_side/bad.def \
	    $(OPENROAD) tests/cases/floorplan_pin_side/make_bad.tcl
	@if $(call check_floorplan,lmm_tile,placed,$(BUILD)/tests/floorplan_pin_side/bad.def) \
	    > $(BUILD)/tests/floorplan_pin_side/check.log 2>&1; then \
	    echo "ci-floorplan-bad: FAIL, the check passed a tile with an output on the west edge"; false; \
	elif grep -q "cost_valid is on the west edge" $(BUILD)/tests/floorplan_pin_side/check.log; then \
	    echo "ci-floorplan-bad: PASS, the check refused the bad tile"; \
	else \
	    tail -5 $(BUILD)/tests/floorplan_pin_side/check.log; echo "ci-floorplan-bad: FAIL, the check failed for another reason"; false; \
	fi

# Tests
# make test is what CI runs: the model's self-test, the cases as committed,
# the RTL checks of sign-off at every level, the derived design
# descriptions, the bad inputs of the 150 MHz grade's RTL assertions, and
# the flow's CI targets. Once the patched sources are made, these parts
# run side by side, since the RTL checks of the 133 MHz
# levels take most of the time and wait for none of the others. Each line
# that a part prints starts with its name. A failing part leaves a file in
# the status folder, the others run to their end, and the target fails at
# the end.
PYTHON ?= python3
RTL_LEVELS := lmm_tile lmm_top lmm_top_eco lmm_tile_150 lmm_top_150
TEST_PARTS := $(RTL_LEVELS:%=rtl-signoff-%) ci model-test cases-check designs-check grade-rtl-bad
TEST_STATUS = $(BUILD)/tests/status
.PHONY: test $(TEST_PARTS:%=test-part-%) model-test cases-check rtl-signoff $(RTL_LEVELS:%=rtl-signoff-%)

# The flow's CI targets run three at a time, each stage with the thread
# counts of the tools' settings. Each target's output is printed whole when
# it ends, and a failing target stops only the targets that need it.
CI_JOBS ?= 3
test_flags_ci := -k -j$(CI_JOBS) --output-sync=target

test:
	@rm -rf $(TEST_STATUS) && mkdir -p $(TEST_STATUS)
	$(MAKE) --no-print-directory eco-src grade-src
	@$(MAKE) --no-print-directory -j$(words $(TEST_PARTS)) $(TEST_PARTS:%=test-part-%)
	@failed="$$(ls $(TEST_STATUS))"; if [ -n "$$failed" ]; then echo "make: test failed:" $$failed; exit 1; fi
	@echo "make: test passed"

# Run one part with its lines labelled, and time it
$(TEST_PARTS:%=test-part-%): test-part-%:
	@start=$$SECONDS; set -o pipefail; \
	if ( $(MAKE) --no-print-directory $(test_flags_$*) $* ) 2>&1 | sed -u 's/^/$*: /'; then \
	    echo "$*: passed in $$((SECONDS - start)) s"; else \
	    touch $(TEST_STATUS)/$*; echo "$*: FAILED after $$((SECONDS - start)) s"; fi

model-test:
	$(PYTHON) -m model.selftest
	@if $(PYTHON) -m model.selftest --deliberately-wrong > $(BUILD)/model_wrong.log 2>&1; then \
	    echo "model-test: FAIL, the self-test passed a wrong census code"; false; \
	else echo "model-test: the self-test refused a wrong census code"; fi

# The committed cases must be exactly what the generator writes
cases-check:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(PYTHON) -m model.make_cases --out $(BUILD)/cases
	diff -r -x floorplan_pin_side -x scan_shift_enable -x reset_state_floating -x flat_timing_stall \
	    -x layout_targets_wide_line -x fill_clearance -x handoff_constraints -x antenna_strict -x equiv_final -x fill_timing \
	    -x gds_merge_repeat -x scan_enable -x def_checksums -x path_classes -x power_counts -x pins_frozen \
    -x tile_input_rule -x result_taken_twice -x wide_spacing -x fill_size \
	    tests/cases $(BUILD)/cases
	@echo "cases-check: the committed cases match the generator"

# Lock, design, testbench, coverage and mutants of each level and of the ECO
# top, each in its own folder; coverage counts from the RTL freeze on
RTL_CHECKS ?= lock,design,bench,coverage,mutants
# The 150 MHz grade's levels run their own patched sources with the locked
# bench and the cases of the tile and the ECO top, with clk at 6.666 ns
# against pclk's 20 ns. Since release 1.4 changes the grade's RTL, its
# coverage and mutants run here as well.
RTL_CHECKS_150 ?= $(RTL_CHECKS)
rtl_checks_lmm_tile_150 = $(RTL_CHECKS_150)
rtl_checks_lmm_top_150 = $(RTL_CHECKS_150)
# The levels, for which the patched sources are made first, run side by
# side, each in its own folder.
rtl-signoff:
	$(MAKE) --no-print-directory eco-src grade-src
	$(MAKE) --no-print-directory -j$(words $(RTL_LEVELS)) $(RTL_LEVELS:%=rtl-signoff-%)

$(RTL_LEVELS:%=rtl-signoff-%): rtl-signoff-%:
	$(SIGNOFF) run signoff/$*.toml --only $(or $(rtl_checks_$*),$(RTL_CHECKS)) --out $(BUILD)/signoff/rtl_$*

.PHONY: clean
clean:
	rm -rf $(BUILD)/lmm_tile $(BUILD)/lmm_top $(BUILD)/tests
