# Release 1.2: the sharpness ECO of the top

# The released top's routed database takes a functional patch. Release
# 1.1's sources stay as they are; the patches in eco/ are applied to a copy
# in the build folder, from which the patched RTL is synthesized and the
# patch's cones are taken.
ECO := lmm_top_eco
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_START := $(BUILD)/lmm_top/eco.odb
RTL_lmm_top_eco := $(addprefix $(ECO_SRC)/,$(call json_files,designs/lmm_top.json))
views_lmm_top_eco := $(TILE_VIEW_FILES)
fill_level_lmm_top_eco := top

# Constraints of the ECO top: the top's, and in the shift mode scan_en timed
ECO_SDC := constraints/lmm_top.sdc constraints/lmm_top_eco.sdc

# Patched copy of the sources
# The cases are generated again by the patched model, and its self-test runs.
$(ECO_BUILD)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)))

$(ECO_SRC)/patched: $(ECO_BUILD)/src.stamp
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) -m model.make_cases --out tests/cases > make_cases.log
	cd $(ECO_SRC) && $(PYTHON) -m model.selftest
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# Synthesis of the patched RTL, as the released top's
$(ECO_BUILD)/synth.stamp: $(ECO_SRC)/patched FORCE | $(views_lmm_top)
	$(call stamp,$(RTL_lmm_top_eco) constraints/lmm_top.sdc tools/synth.tcl $(views_lmm_top))

$(ECO_BUILD)/synth/netlist.v: $(ECO_BUILD)/synth.stamp
	$(call logged,$(ECO),synth,DESIGN=lmm_top SYNTH_DIR=$(ECO_BUILD)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
	    LIB_FILES="$(SLOW_LIBS) $(view_libs_lmm_top)" LEF_FILES="$(KIT_LEFS)" BLACKBOXES="$(blackboxes_lmm_top)" \
	    RESET_INPUTS="$(resets_lmm_top)" RTL_FILES="$(RTL_lmm_top_eco)" SDC_FILE=constraints/lmm_top.sdc $(SYNTH))
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(ECO_BUILD)/synth/results.txt

# Cones of the registers whose next state changed, from both syntheses
ECO_PATCH_LIBS := $(SLOW_LIBS) $(view_libs_lmm_top)
$(ECO_BUILD)/patch.stamp: $(ECO_BUILD)/synth/netlist.v $(BUILD)/lmm_top/synth/netlist.v FORCE
	$(call stamp,$(ECO_BUILD)/synth/netlist.v $(BUILD)/lmm_top/synth/netlist.v $(ECO_PATCH_LIBS) \
	    flow/lmm_top_eco/patch.py scripts/netlist.py)

$(ECO_BUILD)/patch/patch.tsv: $(ECO_BUILD)/patch.stamp
	@mkdir -p $(@D)
	$(call logged,$(ECO),cones,$(PYTHON) flow/lmm_top_eco/patch.py --old $(BUILD)/lmm_top/synth/netlist.v \
	    --new $(ECO_BUILD)/synth/netlist.v --top lmm_top $(addprefix --lib ,$(ECO_PATCH_LIBS)) \
	    --out $(ECO_BUILD)/patch/patch.json --table $@)
	@grep -E "endpoints changed|new cells" $(ECO_BUILD)/logs/cones.log

# The patch on the released top's routed database, saved as the ECO top's
# routed stage
ECO_LAYOUT_FILES = flow/stages/patch.tcl $(wildcard flow/lib/*.tcl flow/lmm_top/*.tcl) flow/lmm_top_eco/setup.tcl \
    $(LAYOUT_HOOKS) constraints/lmm_top.sdc $(views_lmm_top_eco)
$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/patch/patch.tsv $(ECO_START) FORCE
	$(call stamp,$(ECO_BUILD)/patch/patch.tsv $(ECO_START) $(ECO_LAYOUT_FILES))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.stamp
	$(call logged,$(ECO),patch,BLOCK=$(ECO) BUILD_DIR=$(ECO_BUILD) START_DB=$(ECO_START) TILE_VIEWS=$(TILE_VIEWS) \
	    $(PNR) flow/stages/patch.tcl)
	@grep -hE "^flow:|^(worst slack|tns)" $(ECO_BUILD)/logs/patch.log | tail -20

eco-lmm_top_eco: $(ECO_BUILD)/eco.odb ;

# Merge, fill and the final stage, as the top's
$(eval $(call fill_stage,$(ECO)))
$(eval $(call layout_stage,$(ECO),final,eco.odb fill.txt))

.PHONY: lmm_top_eco
lmm_top_eco: final-lmm_top_eco

# Views of the ECO top, one corner and mode a session, from its constraints
# without the drivers
ECO_VIEWS := $(ECO_BUILD)/views
$(ECO_BUILD)/views.stamp: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds FORCE
	$(call stamp,$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_SDC) flow/stages/views.tcl $(ECO_LAYOUT_FILES))

$(ECO_VIEWS)/views.sdc: $(ECO_BUILD)/views.stamp
	@mkdir -p $(@D)
	cat $(ECO_SDC) | grep -v set_driving_cell > $@

ECO_VIEW_CORNERS := slow typ fast
$(ECO_VIEW_CORNERS:%=$(ECO_VIEWS)/lmm_top_%.lib): $(ECO_VIEWS)/lmm_top_%.lib: $(ECO_VIEWS)/views.sdc
	$(call logged,$(ECO),views_$*,BLOCK=$(ECO) BUILD_DIR=$(ECO_BUILD) TILE_VIEWS=$(TILE_VIEWS) CORNER=$* VIEW_MODE=func \
	    VIEW_SDC=$(ECO_VIEWS)/views.sdc $(PNR) flow/stages/views.tcl)

$(ECO_VIEW_CORNERS:%=$(ECO_VIEWS)/lmm_top_%_shift.lib): $(ECO_VIEWS)/lmm_top_%_shift.lib: $(ECO_VIEWS)/lmm_top_%.lib
	$(call logged,$(ECO),views_$*_shift,BLOCK=$(ECO) BUILD_DIR=$(ECO_BUILD) TILE_VIEWS=$(TILE_VIEWS) CORNER=$* VIEW_MODE=shift \
	    VIEW_SDC=$(ECO_VIEWS)/views.sdc $(PNR) flow/stages/views.tcl)

$(ECO_VIEWS)/lmm_top.lef $(ECO_VIEWS)/lmm_top.gds: $(ECO_VIEWS)/lmm_top_slow.lib ;

# Layout picture
runs/lmm_top_eco.png: $(ECO_BUILD)/final.odb $(TILE_VIEWS)/lmm_tile.lef
	EXTRA_LEFS="$(TILE_VIEWS)/lmm_tile.lef" DEF=$(ECO_BUILD)/final.def RESOLUTION=2 \
	    PICTURE=$(ECO_BUILD)/final.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/stages/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1
	convert $(ECO_BUILD)/final.png -resize 800x -colors 64 $@
pictures: runs/lmm_top_eco.png
