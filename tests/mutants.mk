# Mutant proofs, the tile's own testbench, and the benches on planted mutants

MUTANT_BUILD ?= $(BUILD)/mutants
MUTANT_TABLE := tests/mutants/proofs.tsv

# Proofs that must hold, and proofs of differing mutants that must fail
MUTANT_PROOFS := fit_divisor min_in_first feeder_map_read tile_drain fit_negative tile_load_odd \
    tile_engine_cost tile_engine_cost_group2 tile_work_gate5 tile_beat_s4_group1 tile_beat_s4_group2 \
    tile_map_valid tile_work_code23 sequencer_follow_point min_best_up tile_load_gate1 tile_load7 tile_drain_first \
    feeder_patch_read_s0 feeder_patch_read_sram feeder_patch_capture1 job_fifo_read_sync job_fifo_read_sync_test_mode \
    fit_east_idle min_in_first_stall min_in_first_low_stall feeder_map_odd_s0 sequencer_rd_map_odd
MUTANT_PROOFS_BAD := fit_four_steps queue_valid feeder_map_read_stall tile_load_odd_stuck0 \
    tile_engine_cost_any_beats tile_work_gate5_any_beats tile_beat_s4_stuck1 tile_map_valid_stuck1 \
    tile_work_code23_any_beats sequencer_follow_point_any_pass min_best_up_every_advance tile_load_gate1_any_rows \
    tile_load7_any_rows tile_drain_first_any_passes feeder_patch_read_s0_running feeder_patch_read_sram_any_writes \
    feeder_patch_capture1_any_writes job_fifo_read_sync_short fit_east_idle_any_costs min_in_first_stall_no_gap \
    min_in_first_low_stall_no_gap feeder_map_odd_s0_any_results sequencer_rd_map_odd_any_results

# Proofs of the 150 MHz grade top's survivors on its patched sources, and
# the differing or unshaped cases that they must refuse
GRADE_MUTANT_PROOFS := grade_min_in_first grade_min_best_pass grade_result_data
GRADE_MUTANT_PROOFS_BAD := grade_min_best_pass_any_first grade_result_data_port

# Mutants that each bench must catch at every seed given
TILE_BENCH_MUTANTS := tile_work_gate0_in_stall tile_start_s4_in_stall tile_start_s4_group3_in_stall \
    tile_start_s5_group1_in_stall tile_end_s5_in_stall tile_shadow_gate_in_stall tile_cost_valid_in_stall \
    tile_engine_shadow_load_stuck0 tile_engine_shadow_load_inverted
TOP_BENCH_MUTANTS := tile_work_gate0_in_stall tile_start_s4_in_stall tile_start_s4_group3_in_stall \
    tile_start_s5_group1_in_stall

# Mutants of the top that a directed run must catch, as MUTANT:TEST
TOP_DIRECTED_MUTANTS := tile0_beat_s4_group1_high_in_stall:beat_landings tile0_beat_s4_group1_in_stall:beat_landings \
    feeder_map_phase_sram_in_stall:beat_landings min_row4_bit1_stuck1:up_neighbours
MUTANT_SEEDS := 1 2 3

.PHONY: mutant-proofs mutant-proofs-bad grade-mutant-proofs grade-mutant-proofs-bad tile-bench mutant-benches

# Run each proof with the script that its row names
mutant-proofs:
	@for name in $(MUTANT_PROOFS); do \
	    script=$$(awk -F'\t' -v name=$$name '$$1 == name {print $$2}' $(MUTANT_TABLE)); \
	    $$script $$name $(MUTANT_BUILD) || { echo "mutant-proofs: FAIL, $$name"; exit 1; }; \
	done
	@echo "mutant-proofs: every proof holds"

mutant-proofs-bad:
	@for name in $(MUTANT_PROOFS_BAD); do \
	    script=$$(awk -F'\t' -v name=$$name '$$1 == name {print $$2}' $(MUTANT_TABLE)); \
	    if $$script $$name $(MUTANT_BUILD); then \
	        echo "mutant-proofs-bad: FAIL, $$name was proven equal"; exit 1; \
	    fi; \
	done
	@echo "mutant-proofs-bad: every differing mutant was refused"

grade-mutant-proofs: $(GRADE_TOP_SRC)/patched
	@for name in $(GRADE_MUTANT_PROOFS); do \
	    script=$$(awk -F'\t' -v name=$$name '$$1 == name {print $$2}' $(MUTANT_TABLE)); \
	    PROOF_RTL_DIR=$(GRADE_TOP_SRC)/rtl $$script $$name $(MUTANT_BUILD) || { echo "grade-mutant-proofs: FAIL, $$name"; exit 1; }; \
	done
	@echo "grade-mutant-proofs: every proof holds"

grade-mutant-proofs-bad: $(GRADE_TOP_SRC)/patched
	@for name in $(GRADE_MUTANT_PROOFS_BAD); do \
	    script=$$(awk -F'\t' -v name=$$name '$$1 == name {print $$2}' $(MUTANT_TABLE)); \
	    if PROOF_RTL_DIR=$(GRADE_TOP_SRC)/rtl $$script $$name $(MUTANT_BUILD); then \
	        echo "grade-mutant-proofs-bad: FAIL, $$name was proven equal"; exit 1; \
	    fi; \
	done
	@echo "grade-mutant-proofs-bad: every differing or unshaped case was refused"

tile-bench:
	@for seed in $(MUTANT_SEEDS); do \
	    tools/mutants/run_bench.sh tile - $(MUTANT_BUILD) +test=stalls +seed=$$seed || exit 1; \
	done
	@echo "tile-bench: every seed passes"

mutant-benches:
	@for mutant in $(TILE_BENCH_MUTANTS); do for seed in $(MUTANT_SEEDS); do \
	    if tools/mutants/run_bench.sh tile $$mutant $(MUTANT_BUILD) +test=stalls +seed=$$seed; then \
	        echo "mutant-benches: FAIL, the tile bench passed $$mutant at seed $$seed"; exit 1; \
	    fi; \
	done; done
	@for mutant in $(TOP_BENCH_MUTANTS); do for seed in $(MUTANT_SEEDS); do \
	    if tools/mutants/run_bench.sh top $$mutant $(MUTANT_BUILD) +test=phases +seed=$$seed; then \
	        echo "mutant-benches: FAIL, the phases run passed $$mutant at seed $$seed"; exit 1; \
	    fi; \
	done; done
	@for pair in $(TOP_DIRECTED_MUTANTS); do for seed in $(MUTANT_SEEDS); do \
	    mutant=$${pair%%:*}; test=$${pair##*:}; \
	    if tools/mutants/run_bench.sh top $$mutant $(MUTANT_BUILD) +test=$$test +seed=$$seed; then \
	        echo "mutant-benches: FAIL, the $$test run passed $$mutant at seed $$seed"; exit 1; \
	    fi; \
	done; done
	@echo "mutant-benches: every planted mutant was caught"
