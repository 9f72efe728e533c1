# Hand-off views of both grades

# Hand-off, its work files and sign-off's runs, which must judge this build
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_PYTHON ?= python3
HANDOFF_TIMEOUT ?= 1800
STA ?= sta -no_splash -exit
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast

# Corners as sign-off and the kit's cell libraries name them, and the SRAM's
corner_name_slow := slow_1p08V_125C
corner_name_typ := typ_1p20V_25C
corner_name_fast := fast_1p32V_m40C
sram_corner_slow := slow_1p08V_125C
sram_corner_typ := typ_1p20V_25C
sram_corner_fast := fast_1p32V_m55C

# Views that each level is read with; each top reads its grade's tile
# from the hand-off
handoff_kit_lefs := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef
handoff_kit_libs = $(KIT)/lib/sg13g2_stdcell_$(corner_name_$(1)).lib $(KIT)/lib/$(SRAM)_$(sram_corner_$(1)).lib
handoff_lefs_lmm_tile := $(handoff_kit_lefs)
handoff_lefs_lmm_top := $(handoff_kit_lefs) $(HANDOFF)/lmm_tile/lmm_tile.lef
handoff_libs_lmm_tile = $(call handoff_kit_libs,$(1))
handoff_libs_lmm_top = $(call handoff_kit_libs,$(1)) $(HANDOFF)/lmm_tile/lmm_tile_$(1).lib
handoff_lefs_lmm_tile_150 := $(handoff_kit_lefs)
handoff_lefs_lmm_top_150 := $(handoff_kit_lefs) $(HANDOFF)/lmm_tile_150/lmm_tile.lef
handoff_libs_lmm_tile_150 = $(call handoff_kit_libs,$(1))
handoff_libs_lmm_top_150 = $(call handoff_kit_libs,$(1)) $(HANDOFF)/lmm_tile_150/lmm_tile_$(1).lib

# Sources of each level's hand-off
# A level's files come from a build folder of the same name as its sign-off
# run, and its constraints from the files that this run reads in order. The
# top of release 1.2 is the ECO top, whose module is still lmm_top, and whose
# sign-off reads the top's constraints alone in both modes. Set
# handoff_source_lmm_top=lmm_top to write release 1.1's hand-off.
handoff_source_lmm_tile := lmm_tile
handoff_sdc_lmm_tile := constraints/lmm_tile.sdc
handoff_source_lmm_top := $(ECO)
handoff_sdc_lmm_top := constraints/lmm_top.sdc

# The 150 MHz grade's levels come from their own build folders and sign-off
# runs. A level's files are named after its module and stand in a folder
# named after the level, such as handoff/lmm_tile_150/lmm_tile.gds.
handoff_source_lmm_tile_150 := lmm_tile_150
handoff_sdc_lmm_tile_150 := constraints/lmm_tile_150.sdc
handoff_source_lmm_top_150 := lmm_top_150
handoff_sdc_lmm_top_150 := constraints/lmm_top_150.sdc
handoff_name = $(call design_of,$(1))
handoff_stem = $(HANDOFF)/$(1)/$(call handoff_name,$(1))

# Constraints of the scan enable check
# Sign-off's shift mode holds scan_en at 1, so it does not time the switch
# between shift and capture. The scan enable check and the flat check time
# it from both clocks with the ECO's added file read after the top's. The
# top's hand-off gives these constraints as well, written in the shift mode
# beside the shift mode's own, under a name that says what they are for.
# The grade's top reads the same added file after its own constraints.
HANDOFF_SCAN_ENABLE_SDC := constraints/lmm_top.sdc constraints/lmm_top_eco.sdc
handoff_scan_enable_sdc_lmm_top := $(HANDOFF_SCAN_ENABLE_SDC)
handoff_scan_enable_sdc_lmm_top_150 := constraints/lmm_top_150.sdc constraints/lmm_top_eco.sdc
handoff_scan_enable_of = $(call handoff_stem,$(1))_shift_scan_enable.sdc
handoff_scan_enable := $(call handoff_scan_enable_of,lmm_top)
handoff_extra_lmm_top := $(handoff_scan_enable)
handoff_extra_lmm_top_150 := $(call handoff_scan_enable_of,lmm_top_150)

# Timing models: the functional mode's at each corner, and the shift mode's,
# which ends in _shift
HANDOFF_MODEL_VIEWS := $(HANDOFF_CORNERS) $(HANDOFF_CORNERS:%=%_shift)
view_corner = $(firstword $(subst _, ,$(1)))
view_mode = $(if $(findstring _shift,$(1)),shift,func)

handoff_files = $(addprefix $(call handoff_stem,$(1)),.gds .lef .v $(foreach view,$(HANDOFF_MODEL_VIEWS),_$(view).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) $(handoff_extra_$(1))

# Files of a level
# The netlist and the layout are the final stage's. The SPEF of each corner
# is sign-off's extraction, which its timing read. Every file also depends
# on a stamp of the level's sources, so that a file is copied again when
# the sources change to older ones.
define handoff_level
$(HANDOFF_WORK)/$(1)/sources.txt: FORCE
	@mkdir -p $$(@D)
	@echo "$(handoff_source_$(1)) $(handoff_sdc_$(1))" > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; \
	    echo "handoff: $(1) now comes from $(handoff_source_$(1)) with $(handoff_sdc_$(1))"; fi

$(call handoff_stem,$(1)).gds: $(BUILD)/$(handoff_source_$(1))/final.gds $(HANDOFF_WORK)/$(1)/sources.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_stem,$(1)).v: $(BUILD)/$(handoff_source_$(1))/final.odb $(HANDOFF_WORK)/$(1)/sources.txt
	@mkdir -p $$(@D)
	cp $(BUILD)/$(handoff_source_$(1))/final.v $$@

$(call handoff_stem,$(1)).lef: $(BUILD)/$(handoff_source_$(1))/views/$(call handoff_name,$(1)).lef \
    $(HANDOFF_WORK)/$(1)/sources.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_stem,$(1))_%.lib: $(BUILD)/$(handoff_source_$(1))/views/$(call handoff_name,$(1))_%.lib \
    $(HANDOFF_WORK)/$(1)/sources.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_stem,$(1))_%.spef: $(HANDOFF_SIGNOFF)/$(handoff_source_$(1))/parasitics/$$$$(corner_name_$$$$*).spef \
    $(HANDOFF_WORK)/$(1)/sources.txt
	@mkdir -p $$(@D)
	cp $$< $$@

# Constraints of one mode, written by the timer on the final layout with
# every corner loaded, then given the reasons of their exceptions
$(call handoff_stem,$(1))_%.sdc: $(BUILD)/$(handoff_source_$(1))/final.odb $(handoff_sdc_$(1)) \
    $(HANDOFF_WORK)/$(1)/sources.txt scripts/handoff_sdc.tcl scripts/handoff_sdc.py $(handoff_lefs_$(1)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_stem,$(1))_$(corner).spef $(call handoff_libs_$(1),$(corner)))
	@mkdir -p $(HANDOFF_WORK)/$(1)
	$$(call logged,$(handoff_source_$(1)),handoff_sdc_$$*,LEVEL=$(1) MODE=$$* CORNERS="$(HANDOFF_CORNERS)" SDC="$(handoff_sdc_$(1))" \
	    LEFS="$(handoff_lefs_$(1))" DEF=$(BUILD)/$(handoff_source_$(1))/final.def \
	    $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))" \
	    SPEF_$(corner)=$(call handoff_stem,$(1))_$(corner).spef) \
	    OUT=$(HANDOFF_WORK)/$(1)/$(1)_$$*.raw.sdc PIN_REPORT=$(HANDOFF_WORK)/$(1)/$(1)_$$*.pins.tsv \
	    APPLIED=$(HANDOFF_WORK)/$(1)/$(1)_$$*.applied.sdc timeout $(HANDOFF_TIMEOUT) $(OPENROAD) scripts/handoff_sdc.tcl)
	@grep "^handoff_sdc:" $(BUILD)/$(handoff_source_$(1))/logs/handoff_sdc_$$*.log
	$(HANDOFF_PYTHON) scripts/handoff_sdc.py --raw $(HANDOFF_WORK)/$(1)/$(1)_$$*.raw.sdc \
	    --applied $(HANDOFF_WORK)/$(1)/$(1)_$$*.applied.sdc --committed $(handoff_sdc_$(1)) --level $(1) \
	    --name $(call handoff_name,$(1)) --mode $$* --out $$@
endef
$(foreach block,$(BLOCKS),$(eval $(call handoff_level,$(block))))

# Shift views
# A shift view is made from the functional view of its corner. Naming that
# view here lets make take the shift view's rule when neither view exists
# yet, and not the functional view's rule, whose pattern matches it too.
define handoff_shift_view
$(BUILD)/$(handoff_source_$(1))/views/$(call handoff_name,$(1))_$(2)_shift.lib: \
    $(BUILD)/$(handoff_source_$(1))/views/$(call handoff_name,$(1))_$(2).lib
endef
$(foreach block,$(BLOCKS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_shift_view,$(block),$(corner)))))

# Scan enable constraints of each top, written as the shift mode's are. No
# readback compares them with sign-off, which does not read them; the
# exception check holds them to what the two files apply.
define handoff_scan_enable_level
$(call handoff_scan_enable_of,$(1)): $(BUILD)/$(handoff_source_$(1))/final.odb $(handoff_scan_enable_sdc_$(1)) \
    $(HANDOFF_WORK)/$(1)/sources.txt scripts/handoff_sdc.tcl scripts/handoff_sdc.py $(handoff_lefs_$(1)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_stem,$(1))_$(corner).spef $(call handoff_libs_$(1),$(corner)))
	@mkdir -p $(HANDOFF_WORK)/$(1)
	$$(call logged,$(handoff_source_$(1)),handoff_sdc_shift_scan_enable,LEVEL=$(1) MODE=shift \
	    CORNERS="$(HANDOFF_CORNERS)" SDC="$(handoff_scan_enable_sdc_$(1))" LEFS="$(handoff_lefs_$(1))" \
	    DEF=$(BUILD)/$(handoff_source_$(1))/final.def \
	    $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))" \
	    SPEF_$(corner)=$(call handoff_stem,$(1))_$(corner).spef) \
	    OUT=$(HANDOFF_WORK)/$(1)/$(1)_shift_scan_enable.raw.sdc PIN_REPORT=$(HANDOFF_WORK)/$(1)/$(1)_shift_scan_enable.pins.tsv \
	    APPLIED=$(HANDOFF_WORK)/$(1)/$(1)_shift_scan_enable.applied.sdc timeout $(HANDOFF_TIMEOUT) $(OPENROAD) scripts/handoff_sdc.tcl)
	@grep "^handoff_sdc:" $(BUILD)/$(handoff_source_$(1))/logs/handoff_sdc_shift_scan_enable.log
	$(HANDOFF_PYTHON) scripts/handoff_sdc.py --raw $(HANDOFF_WORK)/$(1)/$(1)_shift_scan_enable.raw.sdc \
	    --applied $(HANDOFF_WORK)/$(1)/$(1)_shift_scan_enable.applied.sdc --committed $(handoff_scan_enable_sdc_$(1)) \
	    --level $(1) --name $(call handoff_name,$(1)) --mode shift --scan-enable --out $$@
endef
$(foreach block,$(filter $(BLOCKS),lmm_top lmm_top_150),$(eval $(call handoff_scan_enable_level,$(block))))

# Readback of one level, mode and corner in a plain timer, from the
# hand-off files alone: level, mode, corner, constraints, figures folder
# and log name
define handoff_readback
$(strip $(5))/$(1)_$(2)_$(3).txt: $(4) $(call handoff_stem,$(1))_$(3).spef $(call handoff_stem,$(1)).v \
    $(call handoff_libs_$(1),$(3)) scripts/handoff_readback.tcl
	@mkdir -p $$(@D)
	$$(call logged,$(handoff_source_$(1)),$(strip $(6))_$(2)_$(3),LEVEL=$(call handoff_name,$(1)) MODE=$(2) CORNER=$(3) \
	    LIBS="$(call handoff_libs_$(1),$(3))" NETLIST=$(call handoff_stem,$(1)).v SDC=$(strip $(4)) \
	    SPEF=$(call handoff_stem,$(1))_$(3).spef FIGURES=$$@ timeout $(HANDOFF_TIMEOUT) $(STA) scripts/handoff_readback.tcl)
endef
$(foreach block,$(BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_readback,$(block),$(mode),$(corner),$(call handoff_stem,$(block))_$(mode).sdc, \
    $(HANDOFF_WORK)/readback,readback)))))

# Port timing of one level and model view (a corner, and the mode that the
# view's name gives), from its layout and from its model. The layout's
# session writes the hand-off constraints of that mode with the port
# budgets at 0, and again with the exceptions at the ports, which the
# model's session reads.
define handoff_port_timing
$(HANDOFF_WORK)/model/$(1)_layout_$(2).tsv: $(call handoff_stem,$(1))_$(call view_mode,$(2)).sdc \
    $(call handoff_stem,$(1))_$(call view_corner,$(2)).spef $(call handoff_stem,$(1)).v \
    $(call handoff_libs_$(1),$(call view_corner,$(2))) scripts/handoff_model.tcl
	@mkdir -p $$(@D)
	$$(call logged,$(handoff_source_$(1)),model_layout_$(2),FORM=layout LEVEL=$(call handoff_name,$(1)) \
	    CORNER=$(call view_corner,$(2)) LIBS="$(call handoff_libs_$(1),$(call view_corner,$(2)))" \
	    NETLIST=$(call handoff_stem,$(1)).v SDC=$(call handoff_stem,$(1))_$(call view_mode,$(2)).sdc \
	    SPEF=$(call handoff_stem,$(1))_$(call view_corner,$(2)).spef OUT=$$@ \
	    timeout $(HANDOFF_TIMEOUT) $(STA) scripts/handoff_model.tcl)

$(HANDOFF_WORK)/model/$(1)_model_$(2).tsv: $(HANDOFF_WORK)/model/$(1)_layout_$(2).tsv $(call handoff_stem,$(1))_$(2).lib \
    $(call handoff_stem,$(1)).v $(call handoff_libs_$(1),$(call view_corner,$(2))) scripts/handoff_model.tcl
	@mkdir -p $$(@D)
	$$(call logged,$(handoff_source_$(1)),model_model_$(2),FORM=model LEVEL=$(call handoff_name,$(1)) \
	    CORNER=$(call view_corner,$(2)) LIBS="$(call handoff_libs_$(1),$(call view_corner,$(2)))" \
	    MODEL=$(call handoff_stem,$(1))_$(2).lib NETLIST=$(call handoff_stem,$(1)).v \
	    SDC=$(HANDOFF_WORK)/model/$(1)_layout_$(2).ports.sdc OUT=$$@ \
	    timeout $(HANDOFF_TIMEOUT) $(STA) scripts/handoff_model.tcl)
endef
$(foreach block,$(BLOCKS),$(foreach view,$(HANDOFF_MODEL_VIEWS),$(eval $(call handoff_port_timing,$(block),$(view)))))

# Sign-off's files come from its own run
$(HANDOFF_SIGNOFF)/%.spef:
	@echo "handoff: $@ is missing; run sign-off on this build first"; false

# Hand-off and its checks
# The readback must agree with sign-off within 2% of the period. The model
# check lists every port whose model timing is beyond its tolerance, and
# fails then too. Both checks run when one fails, and the target fails at
# the end.
.PHONY: handoff handoff-files handoff-readback handoff-model handoff-bad
handoff: handoff-files
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-readback || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-model || status=1; \
	if [ $$status -ne 0 ]; then echo "make: handoff failed a check, see $(HANDOFF)/readback.txt and model_error.txt"; fi; \
	exit $$status

handoff-files: $(foreach block,$(BLOCKS),$(call handoff_files,$(block)))
	@cd $(HANDOFF) && sha256sum $(foreach block,$(BLOCKS),$(patsubst $(HANDOFF)/%,%,$(call handoff_files,$(block)))) > SHA256SUMS
	@echo "handoff: files of $(BLOCKS) in $(HANDOFF), with their checksums in SHA256SUMS"

handoff_corner_pairs := $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(corner_name_$(corner)))
handoff_sources = $(foreach block,$(1),--source $(block)=$(handoff_source_$(block)) --design $(block)=$(call handoff_name,$(block)) \
    $(addprefix --sdc $(block)=,$(handoff_sdc_$(block))))

handoff-readback: $(foreach block,$(BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_WORK)/readback/$(block)_$(mode)_$(corner).txt)))
	$(HANDOFF_PYTHON) scripts/handoff_readback.py --figures $(HANDOFF_WORK)/readback --handoff $(HANDOFF) \
	    --signoff $(HANDOFF_SIGNOFF) --build $(BUILD) --levels "$(BLOCKS)" $(call handoff_sources,$(BLOCKS)) \
	    --modes "$(HANDOFF_MODES)" --corners "$(handoff_corner_pairs)" --table $(HANDOFF)/readback.txt

handoff-model: $(foreach block,$(BLOCKS),$(foreach view,$(HANDOFF_MODEL_VIEWS), \
    $(HANDOFF_WORK)/model/$(block)_layout_$(view).tsv $(HANDOFF_WORK)/model/$(block)_model_$(view).tsv))
	$(HANDOFF_PYTHON) scripts/handoff_model.py --work $(HANDOFF_WORK)/model --levels "$(BLOCKS)" \
	    --corners "$(HANDOFF_MODEL_VIEWS)" --table $(HANDOFF)/model_error.txt

# Bad inputs
# The readback must fail on the tile's functional constraints with one
# output budget 5 ns larger, and on tile constraints that differ from those
# that sign-off read. The constraints step must refuse written constraints
# that source sign-off's SDC library, an exception without a reason, the
# top's functional constraints without the hold false path from the reset
# ports, a record of the applied exceptions that ends early, and a written
# case analysis that a later command of the constraints removed. It must
# also refuse the top's scan enable constraints when their last file has no
# reason above its first false path. The readback must refuse the 150 MHz
# grade's tile folder when it holds the 133 MHz tile's functional
# constraints, whose clock period is not the one that the grade's sign-off
# timed. That case reads the good readback's figures, since the period is
# checked from the constraints alone.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_MAKE_BAD := $(HANDOFF_PYTHON) tests/cases/handoff_constraints/make_bad.py
handoff_tile_applied := $(HANDOFF_WORK)/lmm_tile/lmm_tile_func.applied.sdc
handoff_top_applied := $(HANDOFF_WORK)/lmm_top/lmm_top_func.applied.sdc
handoff_top_shift_applied := $(HANDOFF_WORK)/lmm_top/lmm_top_shift.applied.sdc
handoff_scan_enable_work := $(HANDOFF_WORK)/lmm_top/lmm_top_shift_scan_enable
handoff_scan_enable_last := $(lastword $(HANDOFF_SCAN_ENABLE_SDC))
handoff_scan_enable_bad := $(filter-out $(handoff_scan_enable_last),$(HANDOFF_SCAN_ENABLE_SDC)) $(HANDOFF_BAD)/reason_last.sdc
handoff_grade_bad := $(HANDOFF_BAD)/grade/lmm_tile_150/lmm_tile_func.sdc
$(HANDOFF_BAD)/lmm_tile/lmm_tile_func.sdc: $(HANDOFF)/lmm_tile/lmm_tile_func.sdc tests/cases/handoff_constraints/make_bad.py
	@mkdir -p $(@D)
	$(HANDOFF_MAKE_BAD) budget $< $@ "cost_data[0]" 5.0

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_readback,lmm_tile,func,$(corner), \
    $(HANDOFF_BAD)/lmm_tile/lmm_tile_func.sdc,$(HANDOFF_BAD)/readback,readback_bad)))

handoff-bad: $(HANDOFF)/lmm_tile/lmm_tile_func.sdc $(HANDOFF)/lmm_top/lmm_top_func.sdc $(HANDOFF)/lmm_top/lmm_top_shift.sdc \
    $(handoff_scan_enable) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/readback/lmm_tile_func_$(corner).txt \
    $(HANDOFF_BAD)/readback/lmm_tile_func_$(corner).txt $(HANDOFF_WORK)/readback/lmm_tile_150_func_$(corner).txt)
	$(call check_bad,handoff_bad,$(HANDOFF_PYTHON) scripts/handoff_readback.py --figures $(HANDOFF_BAD)/readback \
	    --handoff $(HANDOFF_BAD) --signoff $(HANDOFF_SIGNOFF) --build $(BUILD) --levels lmm_tile \
	    $(call handoff_sources,lmm_tile) --modes func --corners "$(handoff_corner_pairs)" \
	    --table $(HANDOFF_BAD)/readback.txt,"FAIL  lmm_tile func slow setup")
	$(HANDOFF_MAKE_BAD) reason constraints/lmm_tile.sdc $(HANDOFF_BAD)/constraints/lmm_tile.sdc
	$(call check_bad,handoff_readback_constraints,$(HANDOFF_PYTHON) scripts/handoff_readback.py \
	    --figures $(HANDOFF_WORK)/readback --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) --build $(BUILD) \
	    --levels lmm_tile --source lmm_tile=$(handoff_source_lmm_tile) --sdc lmm_tile=$(HANDOFF_BAD)/constraints/lmm_tile.sdc \
	    --modes func --corners "$(handoff_corner_pairs)" --table $(HANDOFF_BAD)/readback_constraints.txt,"differs from the file that sign-off read")
	$(HANDOFF_MAKE_BAD) library $(HANDOFF_WORK)/lmm_tile/lmm_tile_func.raw.sdc $(HANDOFF_BAD)/library.raw.sdc
	$(call check_bad,handoff_sdc_library,$(HANDOFF_PYTHON) scripts/handoff_sdc.py --raw $(HANDOFF_BAD)/library.raw.sdc \
	    --applied $(handoff_tile_applied) --committed $(handoff_sdc_lmm_tile) --level lmm_tile --mode func \
	    --out $(HANDOFF_BAD)/library.sdc,"names sign-off's SDC library")
	$(call check_bad,handoff_sdc_reason,$(HANDOFF_PYTHON) scripts/handoff_sdc.py --raw $(HANDOFF_WORK)/lmm_tile/lmm_tile_func.raw.sdc \
	    --applied $(handoff_tile_applied) --committed $(HANDOFF_BAD)/constraints/lmm_tile.sdc --level lmm_tile --mode func \
	    --out $(HANDOFF_BAD)/reason_out.sdc,"no written reason")
	$(HANDOFF_MAKE_BAD) drop $(HANDOFF_WORK)/lmm_top/lmm_top_func.raw.sdc $(HANDOFF_BAD)/missing.raw.sdc set_false_path rst_n
	$(call check_bad,handoff_sdc_missing,$(HANDOFF_PYTHON) scripts/handoff_sdc.py --raw $(HANDOFF_BAD)/missing.raw.sdc \
	    --applied $(handoff_top_applied) --committed $(handoff_sdc_lmm_top) --level lmm_top --mode func \
	    --out $(HANDOFF_BAD)/missing.sdc,"not written: set_false_path -hold -from port rst_n")
	head -n -1 $(handoff_top_applied) > $(HANDOFF_BAD)/cut.applied.sdc
	$(call check_bad,handoff_sdc_cut,$(HANDOFF_PYTHON) scripts/handoff_sdc.py --raw $(HANDOFF_WORK)/lmm_top/lmm_top_func.raw.sdc \
	    --applied $(HANDOFF_BAD)/cut.applied.sdc --committed $(handoff_sdc_lmm_top) --level lmm_top --mode func \
	    --out $(HANDOFF_BAD)/cut.sdc,"has no closing count")
	$(HANDOFF_MAKE_BAD) unset $(handoff_top_shift_applied) $(HANDOFF_BAD)/unset.applied.sdc test_mode
	$(call check_bad,handoff_sdc_unset,$(HANDOFF_PYTHON) scripts/handoff_sdc.py --raw $(HANDOFF_WORK)/lmm_top/lmm_top_shift.raw.sdc \
	    --applied $(HANDOFF_BAD)/unset.applied.sdc --committed $(handoff_sdc_lmm_top) --level lmm_top --mode shift \
	    --out $(HANDOFF_BAD)/unset.sdc,"not applied: set_case_analysis 1 port test_mode")
	$(HANDOFF_MAKE_BAD) reason $(handoff_scan_enable_last) $(HANDOFF_BAD)/reason_last.sdc set_false_path
	$(call check_bad,handoff_sdc_reason_last,$(HANDOFF_PYTHON) scripts/handoff_sdc.py \
	    --raw $(handoff_scan_enable_work).raw.sdc --applied $(handoff_scan_enable_work).applied.sdc \
	    --committed $(handoff_scan_enable_bad) --level lmm_top --mode shift --scan-enable \
	    --out $(HANDOFF_BAD)/reason_last_out.sdc,"no written reason")
	@mkdir -p $(dir $(handoff_grade_bad))
	cp $(HANDOFF)/lmm_tile/lmm_tile_func.sdc $(handoff_grade_bad)
	$(call check_bad,handoff_readback_grade,$(HANDOFF_PYTHON) scripts/handoff_readback.py \
	    --figures $(HANDOFF_WORK)/readback --handoff $(HANDOFF_BAD)/grade --signoff $(HANDOFF_SIGNOFF) --build $(BUILD) \
	    --levels lmm_tile_150 $(call handoff_sources,lmm_tile_150) --modes func --corners "$(handoff_corner_pairs)" \
	    --table $(HANDOFF_BAD)/readback_grade.txt,"give clk a period of 7.518 ns")
