# Power breakdown of the final layouts

# Each grade's top runs the sustained workload on its final netlist, with
# the grade's tile netlist in all four tiles, at the grade's clk period. The
# dump gives each net's activity from the first accepted job to the last
# result. The layout tool then gives each leaf instance's power at the
# typical corner, on sign-off's typical parasitics, and the breakdown
# script groups the instances by kind and by unit. A tile level takes
# u_tile0's activity from its grade's run.
POWER_DIR ?= $(BUILD)/power
BREAKDOWN_TIMEOUT ?= 3600
BREAKDOWN_SIM = $(or $(SIM_POWER),$(SIM_NETLIST))
TYP_CORNER := typ_1p20V_25C
TYP_LIBS := $(KIT)/lib/sg13g2_stdcell_$(TYP_CORNER).lib $(KIT)/lib/$(SRAM)_$(TYP_CORNER).lib
BREAKDOWN_BENCH := $(BUILD)/lmm_top_eco/src/tb/lmm_top_tb.sv
BREAKDOWN_CASES := $(BUILD)/lmm_top_eco/src/tests/cases
BREAKDOWN_LEVELS := lmm_tile_150 lmm_top_150 lmm_tile lmm_top_eco

# Grade of each level: its run, its tile, its clk period and its constraints
breakdown_grade_lmm_tile_150 := 150
breakdown_grade_lmm_top_150 := 150
breakdown_grade_lmm_tile := 133
breakdown_grade_lmm_top_eco := 133
breakdown_top_150 := lmm_top_150
breakdown_top_133 := lmm_top_eco
breakdown_tile_150 := lmm_tile_150
breakdown_tile_133 := lmm_tile
breakdown_period_150 := 6.666
breakdown_period_133 := 7.518
breakdown_sdc_lmm_tile_150 := constraints/lmm_tile_150.sdc
breakdown_sdc_lmm_top_150 := constraints/lmm_top_150.sdc
breakdown_sdc_lmm_tile := constraints/lmm_tile.sdc
breakdown_sdc_lmm_top_eco := constraints/lmm_top.sdc
breakdown_run = $(POWER_DIR)/sim_$(1)

# Netlist workload of a grade
$(POWER_DIR)/sim_%/window.txt: scripts/power_sim.py
	@mkdir -p $(@D)
	SIM_POWER="$(BREAKDOWN_SIM)" python3 scripts/power_sim.py --timeout $(BREAKDOWN_TIMEOUT) --models $(CELL_MODELS) \
	    --top-netlist $(BUILD)/$(breakdown_top_$*)/final.v --tile-netlist $(BUILD)/$(breakdown_tile_$*)/final.v \
	    --bench $(BREAKDOWN_BENCH) --cases $(BREAKDOWN_CASES) --period $(breakdown_period_$*) \
	    --work $(@D) 2>&1 | tee $(@D)/power_sim.log; test $${PIPESTATUS[0]} -eq 0

# Power of each instance of a level
# A top reads its tile's netlist and parasitics in each tile. A tile level
# reads its own netlist, with u_tile0's activity.
breakdown_tile_inputs = $(if $(filter lmm_top%,$(1)),TILE_NETLIST=$(BUILD)/$(breakdown_tile_$(breakdown_grade_$(1)))/final.v \
    TILE_SPEF=$(BUILD)/signoff/$(breakdown_tile_$(breakdown_grade_$(1)))/parasitics/$(TYP_CORNER).spef)
breakdown_scope = lmm_top_tb/dut$(if $(filter lmm_tile%,$(1)),/u_tile0)

$(POWER_DIR)/%/instances.tsv: $$(call breakdown_run,$$(breakdown_grade_$$*))/window.txt scripts/power_instances.tcl
	@mkdir -p $(@D)
	LEVEL=$* LIBERTY="$(TYP_LIBS)" NETLIST=$(BUILD)/$*/final.v SPEF=$(BUILD)/signoff/$*/parasitics/$(TYP_CORNER).spef \
	    SDC="$(breakdown_sdc_$*)" $(call breakdown_tile_inputs,$*) VCD=$(call breakdown_run,$(breakdown_grade_$*))/activity.vcd \
	    VCD_SCOPE=$(call breakdown_scope,$*) WINDOW=$(call breakdown_run,$(breakdown_grade_$*))/window.txt OUT=$(@D) \
	    timeout $(BREAKDOWN_TIMEOUT) $(PNR) scripts/power_instances.tcl 2>&1 | tee $(@D)/power_instances.log; \
	    test $${PIPESTATUS[0]} -eq 0

# Breakdown by group and unit, against sign-off's figures
.PHONY: power-breakdown
power-breakdown: $(foreach level,$(BREAKDOWN_LEVELS),$(POWER_DIR)/$(level)/instances.tsv)
	python3 scripts/power_breakdown.py --power-dir $(POWER_DIR) --build $(BUILD) --levels $(BREAKDOWN_LEVELS) \
	    --liberty $(TYP_LIBS) --out $(POWER_DIR)/breakdown

# A tile read under the bench's own scope, which holds none of the tile's
# nets, leaves its pins without activity, which the power session must refuse
BREAKDOWN_BAD = $(POWER_DIR)/bad_scope
.PHONY: power-breakdown-bad
power-breakdown-bad: $(call breakdown_run,150)/window.txt
	@mkdir -p $(BREAKDOWN_BAD)
	@echo "power: a tile read under the bench's scope, which must fail"
	@if LEVEL=lmm_tile_150 LIBERTY="$(TYP_LIBS)" NETLIST=$(BUILD)/lmm_tile_150/final.v \
	    SPEF=$(BUILD)/signoff/lmm_tile_150/parasitics/$(TYP_CORNER).spef SDC="$(breakdown_sdc_lmm_tile_150)" \
	    VCD=$(call breakdown_run,150)/activity.vcd VCD_SCOPE=lmm_top_tb WINDOW=$(call breakdown_run,150)/window.txt \
	    OUT=$(BREAKDOWN_BAD) timeout $(BREAKDOWN_TIMEOUT) $(PNR) scripts/power_instances.tcl > $(BREAKDOWN_BAD)/check.log 2>&1; then \
	    echo "power: FAILED, the session passed a dump that gives no pin its activity"; false; \
	elif grep -q "pins would take the default activity" $(BREAKDOWN_BAD)/check.log; then \
	    grep "FAIL" $(BREAKDOWN_BAD)/check.log; echo "power: passed, the session refused the dump"; \
	else \
	    tail -8 $(BREAKDOWN_BAD)/check.log; echo "power: FAILED, the session failed for another reason"; false; \
	fi

# Clock gate and SRAM counts of the sustained workload
# Each top runs the bench's workload on its RTL at its grade's clk period,
# with a dump module bound into the bench, and the counts read the clock
# gates and SRAMs of the top's and its tile's final netlists.
POWER_LEVELS ?= lmm_top lmm_top_eco lmm_top_150
power_tile_lmm_top_150 := lmm_tile_150
power_tile = $(or $(power_tile_$(1)),lmm_tile)
POWER_COUNTS = SIM_RTL="$(SIM_RTL)" $(PYTHON) scripts/power_counts.py
power_netlists = --top-netlist $(BUILD)/$(1)/final.v --tile-netlist $(BUILD)/$(call power_tile,$(1))/final.v
# The 150 MHz grade's feeder skips the last map word of an even x0
power_map_reads_lmm_top_150 := needed
power_map_reads = --map-reads $(or $(power_map_reads_$(1)),fetched)

.PHONY: power-counts power-counts-bad
power-counts: $(addprefix power-counts-,$(POWER_LEVELS))

power-counts-%:
	$(call check_run,power_counts_$*,$(POWER_COUNTS) run --design designs/$*.json --models $(CELL_MODELS) \
	    $(call power_netlists,$*) $(call power_map_reads,$*) --out $(POWER_DIR)/counts_$*)

# The grade top's dump without one SRAM's enable
POWER_BAD = $(POWER_DIR)/bad
power-counts-bad: power-counts-lmm_top_150
	@mkdir -p $(POWER_BAD)
	$(PYTHON) tests/cases/power_counts/make_bad.py $(POWER_DIR)/counts_lmm_top_150/power.vcd $(POWER_BAD)/power.vcd \
	    u_feeder.u_map_bank5.enable
	$(call check_bad,power_counts_bad,$(POWER_COUNTS) count --vcd $(POWER_BAD)/power.vcd \
	    --jobs $(BREAKDOWN_CASES)/workload/job.hex $(call power_netlists,lmm_top_150) $(call power_map_reads,lmm_top_150) \
	    --out $(POWER_BAD)/counts.json,"not in the dump: lmm_top_tb.dut.u_feeder.u_map_bank5.enable")

# Power of the grade at a placed stage
# Each change of the grade is judged before routing: the grade's workload
# runs on the stage's netlists, and each level's stage database gives each
# instance's power with wires estimated from its placement. The top's tiles
# are macros there, so the top's figure is its own cells and SRAMs, and the
# tile's is u_tile0's.
POWER_STAGE ?= clock
STAGE_POWER_DIR = $(POWER_DIR)/stage_$(POWER_STAGE)
stage_libs_lmm_tile_150 := $(TYP_LIBS)
stage_libs_lmm_top_150 := $(TYP_LIBS) $(TILE150_VIEWS)/lmm_tile_typ.lib

$(STAGE_POWER_DIR)/sim/window.txt: $(BUILD)/lmm_top_150/$(POWER_STAGE).odb $(BUILD)/lmm_tile_150/$(POWER_STAGE).odb \
    scripts/power_sim.py
	@mkdir -p $(@D)
	SIM_POWER="$(BREAKDOWN_SIM)" python3 scripts/power_sim.py --timeout $(BREAKDOWN_TIMEOUT) --models $(CELL_MODELS) \
	    --top-netlist $(BUILD)/lmm_top_150/$(POWER_STAGE).v --tile-netlist $(BUILD)/lmm_tile_150/$(POWER_STAGE).v \
	    --bench $(GRADE_TOP_SRC)/tb/lmm_top_tb.sv --cases $(GRADE_TOP_SRC)/tests/cases --period 6.666 \
	    --work $(@D) 2>&1 | tee $(@D)/power_sim.log; test $${PIPESTATUS[0]} -eq 0

$(STAGE_POWER_DIR)/%/instances.tsv: $(STAGE_POWER_DIR)/sim/window.txt scripts/power_instances.tcl
	@mkdir -p $(@D)
	LEVEL=$* LIBERTY="$(stage_libs_$*)" STAGE_DB=$(BUILD)/$*/$(POWER_STAGE).odb SDC="$(breakdown_sdc_$*)" \
	    VCD=$(STAGE_POWER_DIR)/sim/activity.vcd VCD_SCOPE=$(call breakdown_scope,$*) WINDOW=$(STAGE_POWER_DIR)/sim/window.txt \
	    OUT=$(@D) timeout $(BREAKDOWN_TIMEOUT) $(PNR) scripts/power_instances.tcl 2>&1 | tee $(@D)/power_instances.log; \
	    test $${PIPESTATUS[0]} -eq 0

.PHONY: power-stage
power-stage: $(STAGE_POWER_DIR)/lmm_tile_150/instances.tsv $(STAGE_POWER_DIR)/lmm_top_150/instances.tsv
	@grep -H "in all" $(STAGE_POWER_DIR)/*/power_instances.log
