# Hand-off views of both levels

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

# Views that each level is read with; the top reads the tile's hand-off
handoff_kit_lefs := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef
handoff_kit_libs = $(KIT)/lib/sg13g2_stdcell_$(corner_name_$(1)).lib $(KIT)/lib/$(SRAM)_$(sram_corner_$(1)).lib
handoff_lefs_lmm_tile := $(handoff_kit_lefs)
handoff_lefs_lmm_top := $(handoff_kit_lefs) $(HANDOFF)/lmm_tile/lmm_tile.lef
handoff_libs_lmm_tile = $(call handoff_kit_libs,$(1))
handoff_libs_lmm_top = $(call handoff_kit_libs,$(1)) $(HANDOFF)/lmm_tile/lmm_tile_$(1).lib

# Timing models: the functional mode's at each corner, and the shift mode's,
# which ends in _shift
HANDOFF_MODEL_VIEWS := $(HANDOFF_CORNERS) $(HANDOFF_CORNERS:%=%_shift)
view_corner = $(firstword $(subst _, ,$(1)))
view_mode = $(if $(findstring _shift,$(1)),shift,func)

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach view,$(HANDOFF_MODEL_VIEWS),_$(view).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# Files of a level
# The netlist and the layout are the final stage's. The SPEF of each corner
# is sign-off's extraction, which its timing read.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$$$(corner_name_$$$$*).spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Constraints of one mode, written by the timer on the final layout with
# every corner loaded, then given the reasons of their exceptions
$(HANDOFF)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/final.odb constraints/$(1).sdc scripts/handoff_sdc.tcl scripts/handoff_sdc.py \
    $(handoff_lefs_$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef $(call handoff_libs_$(1),$(corner)))
	@mkdir -p $(HANDOFF_WORK)/$(1)
	$$(call logged,$(1),handoff_sdc_$$*,LEVEL=$(1) MODE=$$* CORNERS="$(HANDOFF_CORNERS)" SDC=constraints/$(1).sdc \
	    LEFS="$(handoff_lefs_$(1))" DEF=$(BUILD)/$(1)/final.def \
	    $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))" SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	    OUT=$(HANDOFF_WORK)/$(1)/$(1)_$$*.raw.sdc PIN_REPORT=$(HANDOFF_WORK)/$(1)/$(1)_$$*.pins.tsv \
	    APPLIED=$(HANDOFF_WORK)/$(1)/$(1)_$$*.applied.sdc timeout $(HANDOFF_TIMEOUT) $(OPENROAD) scripts/handoff_sdc.tcl)
	@grep "^handoff_sdc:" $(BUILD)/$(1)/logs/handoff_sdc_$$*.log
	$(HANDOFF_PYTHON) scripts/handoff_sdc.py --raw $(HANDOFF_WORK)/$(1)/$(1)_$$*.raw.sdc \
	    --applied $(HANDOFF_WORK)/$(1)/$(1)_$$*.applied.sdc --committed constraints/$(1).sdc --level $(1) --mode $$* --out $$@
endef
$(foreach block,$(BLOCKS),$(eval $(call handoff_level,$(block))))

# Readback of one level, mode and corner in a plain timer, from the
# hand-off files alone: level, mode, corner, constraints, figures folder
# and log name
define handoff_readback
$(strip $(5))/$(1)_$(2)_$(3).txt: $(4) $(HANDOFF)/$(1)/$(1)_$(3).spef $(HANDOFF)/$(1)/$(1).v $(call handoff_libs_$(1),$(3)) \
    scripts/handoff_readback.tcl
	@mkdir -p $$(@D)
	$$(call logged,$(1),$(strip $(6))_$(2)_$(3),LEVEL=$(1) MODE=$(2) CORNER=$(3) \
	    LIBS="$(call handoff_libs_$(1),$(3))" NETLIST=$(HANDOFF)/$(1)/$(1).v SDC=$(strip $(4)) \
	    SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef FIGURES=$$@ timeout $(HANDOFF_TIMEOUT) $(STA) scripts/handoff_readback.tcl)
endef
$(foreach block,$(BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_readback,$(block),$(mode),$(corner),$(HANDOFF)/$(block)/$(block)_$(mode).sdc,$(HANDOFF_WORK)/readback,readback)))))

# Port timing of one level and model view (a corner, and the mode that the
# view's name gives), from its layout and from its model, under the
# hand-off constraints of that mode
define handoff_port_timing
$(HANDOFF_WORK)/model/$(1)_layout_$(2).tsv: $(HANDOFF)/$(1)/$(1)_$(call view_mode,$(2)).sdc \
    $(HANDOFF)/$(1)/$(1)_$(call view_corner,$(2)).spef $(HANDOFF)/$(1)/$(1).v \
    $(call handoff_libs_$(1),$(call view_corner,$(2))) scripts/handoff_model.tcl
	@mkdir -p $$(@D)
	$$(call logged,$(1),model_layout_$(2),FORM=layout LEVEL=$(1) CORNER=$(call view_corner,$(2)) \
	    LIBS="$(call handoff_libs_$(1),$(call view_corner,$(2)))" NETLIST=$(HANDOFF)/$(1)/$(1).v \
	    SDC=$(HANDOFF)/$(1)/$(1)_$(call view_mode,$(2)).sdc SPEF=$(HANDOFF)/$(1)/$(1)_$(call view_corner,$(2)).spef OUT=$$@ \
	    timeout $(HANDOFF_TIMEOUT) $(STA) scripts/handoff_model.tcl)

$(HANDOFF_WORK)/model/$(1)_model_$(2).tsv: $(HANDOFF)/$(1)/$(1)_$(call view_mode,$(2)).sdc $(HANDOFF)/$(1)/$(1)_$(2).lib \
    $(HANDOFF)/$(1)/$(1).v $(call handoff_libs_$(1),$(call view_corner,$(2))) scripts/handoff_model.tcl
	@mkdir -p $$(@D)
	$$(call logged,$(1),model_model_$(2),FORM=model LEVEL=$(1) CORNER=$(call view_corner,$(2)) \
	    LIBS="$(call handoff_libs_$(1),$(call view_corner,$(2)))" MODEL=$(HANDOFF)/$(1)/$(1)_$(2).lib \
	    NETLIST=$(HANDOFF)/$(1)/$(1).v SDC=$(HANDOFF)/$(1)/$(1)_$(call view_mode,$(2)).sdc OUT=$$@ \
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

handoff-readback: $(foreach block,$(BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_WORK)/readback/$(block)_$(mode)_$(corner).txt)))
	$(HANDOFF_PYTHON) scripts/handoff_readback.py --figures $(HANDOFF_WORK)/readback --handoff $(HANDOFF) \
	    --signoff $(HANDOFF_SIGNOFF) --build $(BUILD) --levels "$(BLOCKS)" --modes "$(HANDOFF_MODES)" \
	    --corners "$(handoff_corner_pairs)" --table $(HANDOFF)/readback.txt

handoff-model: $(foreach block,$(BLOCKS),$(foreach view,$(HANDOFF_MODEL_VIEWS), \
    $(HANDOFF_WORK)/model/$(block)_layout_$(view).tsv $(HANDOFF_WORK)/model/$(block)_model_$(view).tsv))
	$(HANDOFF_PYTHON) scripts/handoff_model.py --work $(HANDOFF_WORK)/model --levels "$(BLOCKS)" \
	    --corners "$(HANDOFF_MODEL_VIEWS)" --table $(HANDOFF)/model_error.txt

# Bad inputs
# The readback must fail on the tile's functional constraints with one
# output budget 5 ns larger. The constraints step must refuse written
# constraints that source sign-off's SDC library, an exception without a
# reason, the top's functional constraints without the hold false path from
# the reset ports, and a record of the applied exceptions that ends early.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_MAKE_BAD := $(HANDOFF_PYTHON) tests/cases/handoff_constraints/make_bad.py
handoff_tile_applied := $(HANDOFF_WORK)/lmm_tile/lmm_tile_func.applied.sdc
handoff_top_applied := $(HANDOFF_WORK)/lmm_top/lmm_top_func.applied.sdc
$(HANDOFF_BAD)/lmm_tile/lmm_tile_func.sdc: $(HANDOFF)/lmm_tile/lmm_tile_func.sdc tests/cases/handoff_constraints/make_bad.py
	@mkdir -p $(@D)
	$(HANDOFF_MAKE_BAD) budget $< $@ "cost_data[0]" 5.0

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_readback,lmm_tile,func,$(corner), \
    $(HANDOFF_BAD)/lmm_tile/lmm_tile_func.sdc,$(HANDOFF_BAD)/readback,readback_bad)))

handoff-bad: $(HANDOFF)/lmm_tile/lmm_tile_func.sdc $(HANDOFF)/lmm_top/lmm_top_func.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BAD)/readback/lmm_tile_func_$(corner).txt)
	$(call check_bad,handoff_bad,$(HANDOFF_PYTHON) scripts/handoff_readback.py --figures $(HANDOFF_BAD)/readback \
	    --handoff $(HANDOFF_BAD) --signoff $(HANDOFF_SIGNOFF) --build $(BUILD) --levels lmm_tile --modes func \
	    --corners "$(handoff_corner_pairs)" --table $(HANDOFF_BAD)/readback.txt,"FAIL  lmm_tile func slow setup")
	$(HANDOFF_MAKE_BAD) library $(HANDOFF_WORK)/lmm_tile/lmm_tile_func.raw.sdc $(HANDOFF_BAD)/library.raw.sdc
	$(call check_bad,handoff_sdc_library,$(HANDOFF_PYTHON) scripts/handoff_sdc.py --raw $(HANDOFF_BAD)/library.raw.sdc \
	    --applied $(handoff_tile_applied) --committed constraints/lmm_tile.sdc --level lmm_tile --mode func \
	    --out $(HANDOFF_BAD)/library.sdc,"names sign-off's SDC library")
	$(HANDOFF_MAKE_BAD) reason constraints/lmm_tile.sdc $(HANDOFF_BAD)/reason.sdc
	$(call check_bad,handoff_sdc_reason,$(HANDOFF_PYTHON) scripts/handoff_sdc.py --raw $(HANDOFF_WORK)/lmm_tile/lmm_tile_func.raw.sdc \
	    --applied $(handoff_tile_applied) --committed $(HANDOFF_BAD)/reason.sdc --level lmm_tile --mode func \
	    --out $(HANDOFF_BAD)/reason_out.sdc,"no written reason")
	$(HANDOFF_MAKE_BAD) drop $(HANDOFF_WORK)/lmm_top/lmm_top_func.raw.sdc $(HANDOFF_BAD)/missing.raw.sdc set_false_path rst_n
	$(call check_bad,handoff_sdc_missing,$(HANDOFF_PYTHON) scripts/handoff_sdc.py --raw $(HANDOFF_BAD)/missing.raw.sdc \
	    --applied $(handoff_top_applied) --committed constraints/lmm_top.sdc --level lmm_top --mode func \
	    --out $(HANDOFF_BAD)/missing.sdc,"not written: set_false_path -hold -from port rst_n")
	head -n -1 $(handoff_top_applied) > $(HANDOFF_BAD)/cut.applied.sdc
	$(call check_bad,handoff_sdc_cut,$(HANDOFF_PYTHON) scripts/handoff_sdc.py --raw $(HANDOFF_WORK)/lmm_top/lmm_top_func.raw.sdc \
	    --applied $(HANDOFF_BAD)/cut.applied.sdc --committed constraints/lmm_top.sdc --level lmm_top --mode func \
	    --out $(HANDOFF_BAD)/cut.sdc,"has no closing count")
