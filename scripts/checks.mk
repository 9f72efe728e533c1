# Project checks of the final layouts

# Final layouts, as sign-off reads them
# The top is release 1.1's, or with TOP_BLOCK=lmm_top_eco the ECO top, or
# with TOP_BLOCK=lmm_top_150 the 150 MHz grade's top. Each top is checked
# with the tile of its grade, and the grade's checks keep their own folder.
TOP_BLOCK ?= lmm_top
tile_block_lmm_top_150 := lmm_tile_150
checks_dir_lmm_top_150 = $(BUILD)/checks/lmm_top_150
TILE_BLOCK ?= $(or $(tile_block_$(TOP_BLOCK)),lmm_tile)
CHECKS_TILE_VIEWS ?= $(call tile_views_of,$(TOP_BLOCK))
CHECKS_STAGE ?= final
CHECKS_DIR ?= $(or $(checks_dir_$(TOP_BLOCK)),$(BUILD)/checks)
TILE_NETLIST ?= $(BUILD)/$(TILE_BLOCK)/$(CHECKS_STAGE).v
TOP_NETLIST ?= $(BUILD)/$(TOP_BLOCK)/$(CHECKS_STAGE).v
TILE_DEF ?= $(BUILD)/$(TILE_BLOCK)/$(CHECKS_STAGE).def
TOP_DEF ?= $(BUILD)/$(TOP_BLOCK)/$(CHECKS_STAGE).def
TILE_LEF ?= $(CHECKS_TILE_VIEWS)/lmm_tile.lef

# Core clock period of the grade, in ns
core_period_lmm_top_150 := 6.666
CORE_PERIOD ?= $(or $(core_period_$(TOP_BLOCK)),7.518)

# Parasitics that sign-off extracts in a whole run, one file a corner
SLOW_CORNER := slow_1p08V_125C
FAST_CORNER := fast_1p32V_m40C
TILE_SPEF_DIR ?= $(BUILD)/signoff/$(TILE_BLOCK)/parasitics
TOP_SPEF_DIR ?= $(BUILD)/signoff/$(TOP_BLOCK)/parasitics
FAST_LIBS := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Cell models of the kit for netlist simulation
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/$(SRAM).v

# Netlist simulation needs the simulator's command from the tools layer
need_simulator = @test -n "$(SIM_NETLIST)" || { echo "checks: SIM_NETLIST is not set; tools/tools.mk gives the simulator's netlist command"; false; }

# Verdicts
# Each check adds its verdict to the folder's list. Run alone, a failing
# check fails its target at once. Under make checks (CHECKS_GO_ON=1) it
# fails nothing, so that every later check still runs, and the list's
# summary at the end fails the target.
CHECK_VERDICTS = $(CHECKS_DIR)/verdicts.txt
check_failed = $(if $(CHECKS_GO_ON),true,false)

# Run a check with its log, and keep its verdict
define check_run
	@mkdir -p $(CHECKS_DIR)/$(1)
	@echo "checks: $(1)"
	@start=$$SECONDS; set -o pipefail; if $(2) 2>&1 | tee $(CHECKS_DIR)/$(1)/check.log; then \
	    echo "checks: $(1) passed in $$((SECONDS - start)) s"; echo "$(1) passed $$((SECONDS - start))" >> $(CHECK_VERDICTS); else \
	    echo "checks: $(1) FAILED after $$((SECONDS - start)) s, see $(CHECKS_DIR)/$(1)/check.log"; \
	    echo "$(1) FAILED $$((SECONDS - start))" >> $(CHECK_VERDICTS); $(check_failed); fi
endef

# A bad input must fail its check for the given reason
define check_bad
	@mkdir -p $(CHECKS_DIR)/$(1)
	@echo "checks: $(1), which must fail"
	@start=$$SECONDS; if $(2) > $(CHECKS_DIR)/$(1)/check.log 2>&1; then \
	    echo "checks: $(1) FAILED, the check passed a bad input"; \
	    echo "$(1) FAILED $$((SECONDS - start))" >> $(CHECK_VERDICTS); $(check_failed); \
	elif grep -q -e $(3) $(CHECKS_DIR)/$(1)/check.log; then \
	    grep -e $(3) $(CHECKS_DIR)/$(1)/check.log | head -3; \
	    echo "checks: $(1) passed, the check refused the bad input"; \
	    echo "$(1) passed $$((SECONDS - start))" >> $(CHECK_VERDICTS); \
	else \
	    tail -8 $(CHECKS_DIR)/$(1)/check.log; \
	    echo "checks: $(1) FAILED, the check failed for another reason"; \
	    echo "$(1) FAILED $$((SECONDS - start))" >> $(CHECK_VERDICTS); $(check_failed); \
	fi
endef

# Each run ends after half an hour, which fails it
CHECKS_TIMEOUT ?= 1800
SCAN_SHIFT = python3 scripts/scan_shift.py --timeout $(CHECKS_TIMEOUT) --models $(CELL_MODELS)
RESET_STATE = python3 scripts/reset_state.py --timeout $(CHECKS_TIMEOUT) --clk-period $(CORE_PERIOD) --models $(CELL_MODELS)
LAYOUT_TARGETS = TILE_LEF=$(TILE_LEF) timeout $(CHECKS_TIMEOUT) $(OPENROAD) scripts/layout_targets.tcl
flat_timing = CORNER=$(1) LIBERTY="$(2)" TOP_SPEF=$(or $(6),$(TOP_SPEF_DIR)/$(3).spef) \
    TILE_SPEF=$(or $(7),$(TILE_SPEF_DIR)/$(3).spef) \
    TOP_NETLIST=$(4) TILE_NETLIST=$(TILE_NETLIST) TOP_DEF=$(TOP_DEF) TILE_DEF=$(TILE_DEF) SDC="$(FLAT_SDC)" \
    CONSTANT_GROUPS="$(FLAT_CONSTANT)" FIGURES=$(5) timeout $(CHECKS_TIMEOUT) $(PNR) scripts/flat_timing.tcl
FLAT_TIMING_TABLE = timeout $(CHECKS_TIMEOUT) tclsh scripts/flat_timing_table.tcl
flat_timing_table = CONSTANT_GROUPS="$(FLAT_CONSTANT)" $(FLAT_TIMING_TABLE)

# Constraints of the flat check, and the groups that they hold constant
# The ECO top times scan_en while the chains shift, so its sessions read its
# added constraints after the top's, and scan_en is constant only in the
# functional mode. FLAT_CONSTRAINTS=lmm_top_eco takes the ECO's on any layout.
# The 150 MHz grade's top times scan_en as the ECO top does, with the same
# added constraints after its own.
FLAT_CONSTRAINTS ?= $(TOP_BLOCK)
FLAT_SDC_lmm_top = constraints/lmm_top.sdc
FLAT_SDC_lmm_top_eco = constraints/lmm_top.sdc constraints/lmm_top_eco.sdc
FLAT_SDC_lmm_top_150 = constraints/lmm_top_150.sdc constraints/lmm_top_eco.sdc
FLAT_CONSTANT_lmm_top = scan_en:func scan_en:shift rst_n:shift
FLAT_CONSTANT_lmm_top_eco = scan_en:func rst_n:shift
FLAT_CONSTANT_lmm_top_150 = scan_en:func rst_n:shift
FLAT_SDC = $(FLAT_SDC_$(FLAT_CONSTRAINTS))
FLAT_CONSTANT = $(FLAT_CONSTANT_$(FLAT_CONSTRAINTS))

.PHONY: checks scan-shift reset-state flat-timing flat-timing-slow flat-timing-fast layout-targets
.PHONY: checks-bad scan-shift-bad reset-state-bad flat-timing-bad layout-targets-bad fill-bad fill-size-bad

# Every check of a top, and every bad input, in the order that they run
# The scan enable check is for the tops built from the patched sources
# alone, and the pins of release 1.3.1 and the wide spacing of Metal4 for
# the 150 MHz grade's. make checks and make checks-bad run each to its end, whatever
# fails, print every verdict, and fail at the end if one failed or make
# stopped a target outside a check.
CHECK_TARGETS = scan-shift reset-state $(if $(filter $(TOP_BLOCK),$(SCAN_ENABLE_TOPS)),scan-enable) flat-timing \
    layout-targets fill-timing $(if $(filter $(TOP_BLOCK),lmm_top_150),pins-frozen wide-spacing) equiv-final
CHECK_BAD_TARGETS = scan-shift-bad reset-state-bad $(if $(filter $(TOP_BLOCK),$(SCAN_ENABLE_TOPS)),scan-enable-bad) \
    flat-timing-bad layout-targets-bad fill-bad fill-size-bad fill-timing-bad $(if $(filter $(TOP_BLOCK),lmm_top_150),pins-frozen-bad wide-spacing-bad) \
    handoff-bad equiv-final-bad gds-merge-bad def-checksums-bad
CHECK_SUMMARY = $(PYTHON) scripts/check_verdicts.py

define run_to_end
	@mkdir -p $(CHECKS_DIR) && rm -f $(CHECK_VERDICTS)
	@echo "checks: $(1) of $(TOP_BLOCK) with $(TILE_BLOCK), in $(CHECKS_DIR): $(strip $(2))"
	@status=0; $(MAKE) --no-print-directory -k CHECKS_GO_ON=1 $(2) || status=$$?; \
	    $(CHECK_SUMMARY) --verdicts $(CHECK_VERDICTS) --make-status $$status --name "$(1) of $(TOP_BLOCK)"
endef

checks:
	$(call run_to_end,checks,$(CHECK_TARGETS))

checks-bad:
	$(call run_to_end,checks-bad,$(CHECK_BAD_TARGETS))

# A run of the checks whose scan enable check reads the ECO constraints
# without scan_en's input delays from pclk must fail on that check, and
# still run every later check to its verdict, the final equivalence last
CHECKS_TO_END_BAD = $(CHECKS_DIR)/checks_to_end_bad
CHECKS_TO_END_SAYS = "checks:   scan_enable_slow +FAILED" "checks:   flat_timing_table +passed" \
    "checks:   fill_timing_flat_table +passed" "checks:   equiv_final_lmm_top +passed" "checks: checks of $(TOP_BLOCK) FAILED"
.PHONY: checks-to-end-bad
checks-to-end-bad:
	$(need_eco_top)
	@rm -rf $(CHECKS_TO_END_BAD) && mkdir -p $(CHECKS_TO_END_BAD)
	python3 tests/cases/scan_enable/make_bad.py constraints/lmm_top_eco.sdc $(CHECKS_TO_END_BAD)/lmm_top_eco.sdc
	@echo "checks: checks_to_end_bad, which must fail on the scan enable check alone and run to its end"
	@if $(MAKE) --no-print-directory checks CHECKS_DIR=$(CHECKS_TO_END_BAD)/checks SCAN_ENABLE_SDC="$(filter-out \
	    constraints/lmm_top_eco.sdc,$(SCAN_ENABLE_SDC)) $(CHECKS_TO_END_BAD)/lmm_top_eco.sdc" > $(CHECKS_TO_END_BAD)/check.log 2>&1; then \
	    echo "checks: checks_to_end_bad FAILED, the checks passed with a bad scan enable input"; false; fi
	@grep "^checks:   \|^checks: checks of\|^checks: FAIL" $(CHECKS_TO_END_BAD)/check.log
	@for line in $(CHECKS_TO_END_SAYS); do grep -q -E "^$$line" $(CHECKS_TO_END_BAD)/check.log || { \
	    echo "checks: checks_to_end_bad FAILED, no line '$$line' in $(CHECKS_TO_END_BAD)/check.log"; exit 1; }; done
	@failed=$$(grep -c -E "^checks:   \S+ +FAILED" $(CHECKS_TO_END_BAD)/check.log); test "$$failed" -eq 2 || { \
	    echo "checks: checks_to_end_bad FAILED, $$failed checks failed where the two scan enable sessions should"; exit 1; }
	@echo "checks: checks_to_end_bad passed, the scan enable check failed and every later check ran to its verdict"

# Scan shift through every chain of each level
scan-shift:
	$(need_simulator)
	$(call check_run,scan_shift_lmm_tile,SIM_NETLIST="$(SIM_NETLIST)" $(SCAN_SHIFT) --level lmm_tile \
	    --netlist $(TILE_NETLIST) --chains 5 --work $(CHECKS_DIR)/scan_shift_lmm_tile)
	$(call check_run,scan_shift_lmm_top,SIM_NETLIST="$(SIM_NETLIST)" $(SCAN_SHIFT) --level lmm_top \
	    --netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) --chains 32 --work $(CHECKS_DIR)/scan_shift_lmm_top)

# A tile flop whose scan enable is tied low breaks chain 2
scan-shift-bad:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	python3 tests/cases/scan_shift_enable/make_bad.py $(TILE_NETLIST) $(CHECKS_DIR)/scan_shift_bad/lmm_tile.v
	$(call check_bad,scan_shift_bad,SIM_NETLIST="$(SIM_NETLIST)" $(SCAN_SHIFT) --level lmm_tile \
	    --netlist $(CHECKS_DIR)/scan_shift_bad/lmm_tile.v --chains 5 --work $(CHECKS_DIR)/scan_shift_bad,"chain 2: FAIL")

# Control outputs known after reset
reset-state:
	$(need_simulator)
	$(call check_run,reset_state_lmm_tile,SIM_NETLIST="$(SIM_NETLIST)" $(RESET_STATE) --level lmm_tile \
	    --netlist $(TILE_NETLIST) --work $(CHECKS_DIR)/reset_state_lmm_tile)
	$(call check_run,reset_state_lmm_top,SIM_NETLIST="$(SIM_NETLIST)" $(RESET_STATE) --level lmm_top \
	    --netlist $(TOP_NETLIST) --tile-netlist $(TILE_NETLIST) --work $(CHECKS_DIR)/reset_state_lmm_top)

# A tile whose cost_valid output buffer floats
reset-state-bad:
	$(need_simulator)
	@mkdir -p $(CHECKS_DIR)/reset_state_bad
	python3 tests/cases/reset_state_floating/make_bad.py $(TILE_NETLIST) $(CHECKS_DIR)/reset_state_bad/lmm_tile.v
	$(call check_bad,reset_state_bad,SIM_NETLIST="$(SIM_NETLIST)" $(RESET_STATE) --level lmm_tile \
	    --netlist $(CHECKS_DIR)/reset_state_bad/lmm_tile.v --work $(CHECKS_DIR)/reset_state_bad,"cost_valid: FAIL")

# Flat timing, one corner and mode a session, then all sessions in one table
FLAT_MODES = func shift
flat_figures = $(CHECKS_DIR)/flat_timing_$(1)_$(2)/figures.txt
FLAT_SLOW_FUNC = $(call flat_figures,slow,func)
FLAT_SLOW_SHIFT = $(call flat_figures,slow,shift)
FLAT_FAST_FUNC = $(call flat_figures,fast,func)
FLAT_FAST_SHIFT = $(call flat_figures,fast,shift)
.PHONY: $(FLAT_MODES:%=flat-timing-slow-%) $(FLAT_MODES:%=flat-timing-fast-%)
flat-timing: flat-timing-slow flat-timing-fast
	$(call check_run,flat_timing_table,$(flat_timing_table) $(FLAT_SLOW_FUNC) $(FLAT_SLOW_SHIFT) $(FLAT_FAST_FUNC) \
	    $(FLAT_FAST_SHIFT) $(CHECKS_DIR)/flat_timing_table/table.rst)
flat-timing-slow: $(FLAT_MODES:%=flat-timing-slow-%)
flat-timing-fast: $(FLAT_MODES:%=flat-timing-fast-%)
$(FLAT_MODES:%=flat-timing-slow-%): flat-timing-slow-%:
	@rm -f $(call flat_figures,slow,$*)
	$(call check_run,flat_timing_slow_$*,MODE=$* $(call flat_timing,slow,$(SLOW_LIBS),$(SLOW_CORNER),$(TOP_NETLIST),$(call flat_figures,slow,$*)))
$(FLAT_MODES:%=flat-timing-fast-%): flat-timing-fast-%:
	@rm -f $(call flat_figures,fast,$*)
	$(call check_run,flat_timing_fast_$*,MODE=$* $(call flat_timing,fast,$(FAST_LIBS),$(FAST_CORNER),$(TOP_NETLIST),$(call flat_figures,fast,$*)))

# A top whose stall into u_tile0 passes a chain of delay cells, a top whose
# u_tile0 scan_en follows the stall while the chains shift, and tables from
# the good figures with a tile dropped, a session missing, a session cut
# short, a line that cannot be read, a negative map hold slack, a negative
# scan_out hold slack in the shift mode and a group without paths that is
# not listed as constant. Where scan_en is timed while the chains shift, the
# session refuses the second top for a path that does not start at the port,
# and a table also refuses scan_en rows without paths in that mode.
FLAT_BAD = $(CHECKS_DIR)/flat_timing_bad
flat_bad_constant_says = $(if $(filter scan_en:shift,$(FLAT_CONSTANT)),"FAIL  u_tile0 scan_en in shift is not constant",\
    "FAIL  u_tile0 scan_en setup in shift starts at")
flat-timing-bad: flat-timing-slow flat-timing-fast
	@mkdir -p $(FLAT_BAD)
	python3 tests/cases/flat_timing_stall/make_bad.py $(TOP_NETLIST) $(FLAT_BAD)/lmm_top.v
	$(call check_bad,flat_timing_bad,MODE=func $(call flat_timing,slow,$(SLOW_LIBS),$(SLOW_CORNER),$(FLAT_BAD)/lmm_top.v,$(FLAT_BAD)/figures.txt),"FAIL  u_tile0 stall setup")
	python3 tests/cases/flat_timing_stall/make_bad_scan_enable.py $(TOP_NETLIST) $(FLAT_BAD)/lmm_top_scan_enable.v
	$(call check_bad,flat_timing_bad_constant,MODE=shift $(call flat_timing,fast,$(FAST_LIBS),$(FAST_CORNER),$(FLAT_BAD)/lmm_top_scan_enable.v,$(FLAT_BAD)/figures_scan_enable.txt),$(flat_bad_constant_says))
	python3 tests/cases/flat_timing_stall/make_bad_figures.py drop-tile $(FLAT_FAST_FUNC) $(FLAT_BAD)/fast_without_tile.txt
	$(call check_bad,flat_timing_bad_tile,$(flat_timing_table) $(FLAT_SLOW_FUNC) $(FLAT_SLOW_SHIFT) $(FLAT_BAD)/fast_without_tile.txt \
	    $(FLAT_FAST_SHIFT) $(FLAT_BAD)/table_without_tile.rst,"FAIL  u_tile2 map hold at fast in func: no figure")
	@rm -f $(FLAT_BAD)/no_fast_figures.txt
	$(call check_bad,flat_timing_bad_corner,$(flat_timing_table) $(FLAT_SLOW_FUNC) $(FLAT_SLOW_SHIFT) $(FLAT_FAST_FUNC) \
	    $(FLAT_BAD)/no_fast_figures.txt $(FLAT_BAD)/table_without_corner.rst,"FAIL  no figures of the fast corner in shift")
	python3 tests/cases/flat_timing_stall/make_bad_figures.py cut $(FLAT_SLOW_FUNC) $(FLAT_BAD)/slow_cut.txt
	$(call check_bad,flat_timing_bad_cut,$(flat_timing_table) $(FLAT_BAD)/slow_cut.txt $(FLAT_SLOW_SHIFT) $(FLAT_FAST_FUNC) \
	    $(FLAT_FAST_SHIFT) $(FLAT_BAD)/table_cut.rst,"FAIL  the slow session in func did not finish")
	python3 tests/cases/flat_timing_stall/make_bad_figures.py garble $(FLAT_SLOW_FUNC) $(FLAT_BAD)/slow_garbled.txt
	$(call check_bad,flat_timing_bad_line,$(flat_timing_table) $(FLAT_BAD)/slow_garbled.txt $(FLAT_SLOW_SHIFT) $(FLAT_FAST_FUNC) \
	    $(FLAT_FAST_SHIFT) $(FLAT_BAD)/table_garbled.rst,"FAIL  .* line [0-9]* not understood")
	python3 tests/cases/flat_timing_stall/make_bad_figures.py negative $(FLAT_SLOW_FUNC) $(FLAT_BAD)/slow_negative.txt
	$(call check_bad,flat_timing_bad_slack,$(flat_timing_table) $(FLAT_BAD)/slow_negative.txt $(FLAT_SLOW_SHIFT) $(FLAT_FAST_FUNC) \
	    $(FLAT_FAST_SHIFT) $(FLAT_BAD)/table_negative.rst,"FAIL  u_tile1 map hold at slow in func: slack -0.012 ns is not positive")
	python3 tests/cases/flat_timing_stall/make_bad_figures.py negative-scan-out $(FLAT_FAST_SHIFT) $(FLAT_BAD)/fast_shift_negative.txt
	$(call check_bad,flat_timing_bad_scan_out,$(flat_timing_table) $(FLAT_SLOW_FUNC) $(FLAT_SLOW_SHIFT) $(FLAT_FAST_FUNC) \
	    $(FLAT_BAD)/fast_shift_negative.txt $(FLAT_BAD)/table_scan_out.rst,"FAIL  u_tile3 scan_out hold at fast in shift: slack -0.005 ns is not positive")
	python3 tests/cases/flat_timing_stall/make_bad_figures.py unlisted-constant $(FLAT_FAST_SHIFT) $(FLAT_BAD)/fast_shift_unlisted.txt
	$(call check_bad,flat_timing_bad_unlisted,$(flat_timing_table) $(FLAT_SLOW_FUNC) $(FLAT_SLOW_SHIFT) $(FLAT_FAST_FUNC) \
	    $(FLAT_BAD)/fast_shift_unlisted.txt $(FLAT_BAD)/table_unlisted.rst,"FAIL  u_tile2 scan_in hold at fast in shift: no path found and scan_in is not listed")
ifeq ($(filter scan_en:shift,$(FLAT_CONSTANT)),)
	python3 tests/cases/flat_timing_stall/make_bad_figures.py constant-scan-enable $(FLAT_FAST_SHIFT) $(FLAT_BAD)/fast_shift_constant.txt
	$(call check_bad,flat_timing_bad_scan_enable,$(flat_timing_table) $(FLAT_SLOW_FUNC) $(FLAT_SLOW_SHIFT) $(FLAT_FAST_FUNC) \
	    $(FLAT_BAD)/fast_shift_constant.txt $(FLAT_BAD)/table_constant.rst,"FAIL  u_tile0 scan_en setup at fast in shift: no path found and scan_en is not listed")
endif

# Slow parasitics of the top without the stall net into u_tile1, and of the
# tile without its stall net, each of which the timer still takes as
# annotated through the other level's part of the net
	@mkdir -p $(FLAT_BAD)/top_parasitics $(FLAT_BAD)/tile_parasitics
	python3 tests/cases/scan_enable/strip_parasitics.py $(TOP_SPEF_DIR)/$(SLOW_CORNER).spef \
	    $(FLAT_BAD)/top_parasitics/$(SLOW_CORNER).spef 'u_sequencer\.stall_tile_q\[1\]'
	$(call check_bad,flat_timing_bad_top_parasitics,MODE=func $(call flat_timing,slow,$(SLOW_LIBS),$(SLOW_CORNER),$(TOP_NETLIST),$(strip \
	    $(FLAT_BAD)/figures_top_parasitics.txt),$(FLAT_BAD)/top_parasitics/$(SLOW_CORNER).spef), \
	    "FAIL  net u_sequencer.stall_tile_q\[1\] driven by .* with [0-9]* loads and a wire in the top's layout has no section in the top's SPEF")
	python3 tests/cases/scan_enable/strip_parasitics.py $(TILE_SPEF_DIR)/$(SLOW_CORNER).spef \
	    $(FLAT_BAD)/tile_parasitics/$(SLOW_CORNER).spef stall
	$(call check_bad,flat_timing_bad_tile_parasitics,MODE=func $(call flat_timing,slow,$(SLOW_LIBS),$(SLOW_CORNER),$(TOP_NETLIST),$(strip \
	    $(FLAT_BAD)/figures_tile_parasitics.txt),,$(FLAT_BAD)/tile_parasitics/$(SLOW_CORNER).spef), \
	    "FAIL  net u_tile[0-3]/stall driven by .* with [0-9]* loads and a wire in the tile's layout has no section in the tile's SPEF")

# Utilization, outline, channels and wide TopMetal2 lines
layout-targets:
	$(call check_run,layout_targets_lmm_tile,BLOCK=lmm_tile DEF=$(TILE_DEF) $(LAYOUT_TARGETS))
	$(call check_run,layout_targets_lmm_top,BLOCK=lmm_top DEF=$(TOP_DEF) $(LAYOUT_TARGETS))

# A top with a wide TopMetal2 line 3 um beside a strap
layout-targets-bad:
	@mkdir -p $(CHECKS_DIR)/layout_targets_bad
	DEF=$(TOP_DEF) TILE_LEF=$(TILE_LEF) OUT=$(CHECKS_DIR)/layout_targets_bad/lmm_top.def \
	    $(OPENROAD) tests/cases/layout_targets_wide_line/make_bad.tcl
	$(call check_bad,layout_targets_bad,BLOCK=lmm_top DEF=$(CHECKS_DIR)/layout_targets_bad/lmm_top.def \
	    $(LAYOUT_TARGETS),"FAIL  [1-9][0-9]* wide TopMetal2 pairs closer")

# The fill step's own check of its shapes, on a tile with a fill square over
# a Metal1 supply rail
fill-bad:
	@mkdir -p $(CHECKS_DIR)/fill_bad
	$(FILL_PYTHON) tests/cases/fill_clearance/make_bad.py $(BUILD)/$(TILE_BLOCK)/final.gds $(CHECKS_DIR)/fill_bad/bad.gds
	$(call check_bad,fill_bad,$(FILL_PYTHON) flow/fill.py --level tile --def $(BUILD)/$(TILE_BLOCK)/final.def \
	    --in $(CHECKS_DIR)/fill_bad/bad.gds --verify-only,"FAIL Metal1: 1 fill shapes closer than 0.42 um to drawn Metal1")

# The same check on a tile with one Metal1 fill shape of 6 x 1 um, over the
# kit's largest fill size of 5.0 um
fill-size-bad:
	@mkdir -p $(CHECKS_DIR)/fill_size_bad
	$(FILL_PYTHON) tests/cases/fill_size/make_bad.py $(BUILD)/$(TILE_BLOCK)/final.gds $(CHECKS_DIR)/fill_size_bad/bad.gds
	$(call check_bad,fill_size_bad,$(FILL_PYTHON) flow/fill.py --level tile --def $(BUILD)/$(TILE_BLOCK)/final.def \
	    --in $(CHECKS_DIR)/fill_size_bad/bad.gds --verify-only,"FAIL Metal1: 1 fill shapes larger than 5.0 um on a side")

include scripts/fill_check.mk
