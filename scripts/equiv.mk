# Equivalence of the final netlists with the RTL

# Proof settings
# Each proof has the equivalence checker's own wall-clock budget, and the
# whole script a time-out above it. Either one ending the run fails it.
EQUIV_FINAL_THREADS ?= 4
EQUIV_FINAL_BUDGET ?= 900
EQUIV_FINAL_TIMEOUT ?= 1000
EQUIV_FINAL_OPTIONS = --threads $(EQUIV_FINAL_THREADS) --exact-x

# Tile and top with scan held off
# The top's tiles are black boxes and its SRAMs macros, compared at their
# pins. The tile is the one of the top's grade.
equiv_final_tile = timeout --verbose $(EQUIV_FINAL_TIMEOUT) $(EQUIV) $(1) lmm_tile $(2) $(BUILD)/$(TILE_BLOCK)/synth/stages \
    "$(SLOW_LIBS)" "$(call rtl_files,$(TILE_BLOCK))" clk "scan_en=0" scan_out $(EQUIV_FINAL_BUDGET) \
    $(EQUIV_FINAL_OPTIONS) --proof $(3)
equiv_final_top = timeout --verbose $(EQUIV_FINAL_TIMEOUT) $(EQUIV) $(1) lmm_top $(2) $(BUILD)/$(TOP_BLOCK)/synth/stages \
    "$(SLOW_LIBS)" "$(call rtl_files,$(TOP_BLOCK))" "clk pclk" "scan_en=0 test_mode=0" scan_out $(EQUIV_FINAL_BUDGET) \
    $(EQUIV_FINAL_OPTIONS) --proof ports --boxes lmm_tile

# Show the compare points of each proof
equiv_final_points = @grep -h "compare points proven" $(foreach name,$(1),$(CHECKS_DIR)/$(name)/check.log) | sed 's/^equiv:/equiv-final:/'

.PHONY: equiv-final equiv-final-bad

# The tile is proven at its ports and again register by register, which
# proves each engine's popcount register on its own
equiv-final:
	$(call check_run,equiv_final_lmm_tile,$(call equiv_final_tile,$(CHECKS_DIR)/equiv_final_lmm_tile/work,$(TILE_NETLIST),ports))
	$(call check_run,equiv_final_lmm_tile_registers,$(call equiv_final_tile,$(CHECKS_DIR)/equiv_final_lmm_tile_registers/work,$(TILE_NETLIST),registers))
	$(call check_run,equiv_final_lmm_top,$(call equiv_final_top,$(CHECKS_DIR)/equiv_final_lmm_top/work,$(TOP_NETLIST)))
	$(call equiv_final_points,equiv_final_lmm_tile equiv_final_lmm_tile_registers equiv_final_lmm_top)

# A tile with one gate of an engine's popcount changed, in both proofs, and
# a top with one buffer inverted: the ECO's fanout buffer, or where the ECO
# split no net, the buffer that drives result_data[0]. The 150 MHz grade's
# top has no ECO, and its result_data[0] may be driven by a delay cell.
EQUIV_FINAL_BAD = $(CHECKS_DIR)/equiv_final_bad
equiv_final_bad_top_lmm_top_150 = python3 tests/cases/equiv_final/make_bad_top_port.py $(1) "result_data[0]" $(2)
equiv_final_bad_top = $(or $(call equiv_final_bad_top_$(TOP_BLOCK),$(1),$(2)),python3 tests/cases/equiv_final/make_bad_top.py $(1) $(2))
equiv-final-bad:
	@mkdir -p $(EQUIV_FINAL_BAD)
	python3 tests/cases/equiv_final/make_bad.py $(TILE_NETLIST) $(EQUIV_FINAL_BAD)/lmm_tile.v
	$(call check_bad,equiv_final_bad,$(call equiv_final_tile,$(EQUIV_FINAL_BAD)/work,$(EQUIV_FINAL_BAD)/lmm_tile.v,ports),"lmm_tile netlist differs from the RTL")
	$(call check_bad,equiv_final_bad_registers,$(call equiv_final_tile,$(EQUIV_FINAL_BAD)/work_registers,$(EQUIV_FINAL_BAD)/lmm_tile.v,registers),"lmm_tile netlist differs from the RTL")
	$(call equiv_final_bad_top,$(TOP_NETLIST),$(EQUIV_FINAL_BAD)/lmm_top.v)
	$(call check_bad,equiv_final_bad_top,$(call equiv_final_top,$(EQUIV_FINAL_BAD)/work_top,$(EQUIV_FINAL_BAD)/lmm_top.v),"lmm_top netlist differs from the RTL")
