#!/bin/bash
# Induction proof of a mutant against the RTL from reset, by Yosys
# usage: prove_induct.sh NAME [BUILD]
set -euo pipefail
cut_style=${PROOF_CUTS:-engines}
tag=${PROOF_TAG:-prove_induct}
name=$1
build=${2:-build}
# RTL to mutate: the frozen RTL, or the 150 MHz grade's patched copy
sources=${PROOF_RTL_DIR:-rtl}
table=tests/mutants/proofs.tsv
budget=${PROOF_BUDGET_S:-600}
settings=tests/mutants/$name.induct

# Read the proof's row and its settings
row=$(awk -F'\t' -v name="$name" '$1 == name' "$table")
if [ -z "$row" ]; then
    echo "$tag: $name: no such row in $table"
    exit 2
fi
if [ ! -f "$settings" ]; then
    echo "$tag: $name: $settings is missing"
    exit 2
fi
IFS=$'\t' read -r _ script patch_name top environment second parameters <<< "$row"
work=$(realpath -m "$build/mutant_proofs/$name")
rm -rf "$work"
mkdir -p "$work/gold" "$work/mutant"
start=$(date +%s)

# Sources: the RTL, and a copy with the mutant's patch
echo "$tag: $name: $patch_name against the RTL, top $top"
cp "$sources"/*.sv "$work/gold/"
cp "$sources"/*.sv "$work/mutant/"
patch -s -p1 -d "$work/mutant" < "tests/mutants/$patch_name.patch"
for side in gold mutant; do
    cp "tests/mutants/$environment" "$work/$side/"

    # Drop the assertions, and read each clock gate as the AND of the clock
    # with its enable, which gates_as_enables.py turns into register enables
    sed -i '/^\s*assert property/d' "$work/$side"/*.sv
    cat > "$work/$side/lmm_clock_gate.sv" <<'MODEL'
module lmm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk & (enable | test_enable);
endmodule
MODEL
done

# Signals that may differ, and engines that are cut at their pins
(grep -E '^free ' "$settings" || true) | cut -d' ' -f2 > "$work/free.txt"
keep=$( (grep -E '^keep ' "$settings" || true) | cut -d' ' -f2 | tr '\n' ' ')
echo "$tag: $name: $(wc -l < "$work/free.txt") signals may differ, engines kept: ${keep:-none}"

# Flat netlists with the gates as enables. The mutant's copy of the
# environment reads its invariants as 1, so each becomes a proof goal.
for side in gold mutant; do
    parameter_args=""
    if [ "$parameters" != "-" ]; then
        parameter_args="-G $parameters"
    fi
    if [ "$side" = mutant ]; then
        parameter_args="$parameter_args -G REFERENCE=0"
    fi
    yosys -q -l "$work/$side.log" -p "read_slang --top $top $parameter_args $work/$side/*.sv; \
        hierarchy -top $top; proc; flatten; opt_clean; write_json $work/$side.json" > /dev/null
    python3 tests/mutants/gates_as_enables.py "$work/$side.json" "$work/${side}_enabled.json" "$top" clk
done

# Cuts: the patch banks' read words where the row's script asks for them,
# else each engine that is not kept
if [ "$cut_style" = banks ]; then
    # Give the banks' read words to both designs alike. The bank model of
    # the environment latches its free read word on each read, so a word
    # read in one design alone is free to differ, and the words of the same
    # read agree.
    if [ -n "$keep" ]; then
        echo "$tag: $name: keep lines are not supported with modelled banks"
        exit 2
    fi
    cuts="select -assert-min 2 w:*.u_macro.read_value; expose -input w:*.u_macro.read_value"
else
    # Cut each engine that is not kept: its inputs become outputs that the
    # proof compares, and its cost output an input that both designs share. The
    # engines are the same module in both designs, so equal inputs in every
    # cycle give equal outputs.
    cuts=$(python3 - "$work/gold_enabled.json" "$top" "$work/free.txt" $keep <<'CUTS'
import json
import sys
netnames = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]["netnames"]
kept = set(sys.argv[4:])
engines = sorted({name.rsplit(".", 1)[0] for name in netnames if name.endswith(".u_engine.shadow_out")})
cut = [engine.replace("[", "?").replace("]", "?") for engine in engines if engine not in kept]
commands = [f"expose -input w:{pattern}.shadow_out" for pattern in cut]
for pattern in cut:
    pins = ("window_low", "window_high", "operand", "cost_start", "shadow_load", "shadow_in")
    commands.append("expose " + " ".join(f"w:{pattern}.{pin}" for pin in pins))
    commands.append("delete " + " ".join(f"c:$driver${pattern}.{register}" for register in ("pop", "cost", "shadow_out")))
print("; ".join(commands))

# The cut engines' registers are gone, so their names stay out of the comparison
with open(sys.argv[3], "a") as free:
    for engine in engines:
        if engine not in kept:
            free.write(f"{engine}.pop\n{engine}.cost\n")
CUTS
    )
fi

# Model: both designs side by side, an assertion for every signal of the
# same name, and the reset synchronizer starting in reset
echo "$tag: $name: model"
yosys -q -l "$work/model.log" -p "read_json $work/gold_enabled.json; rename $top gold; \
    read_json $work/mutant_enabled.json; rename $top gate; \
    select -assert-count 4 w:u_core_reset.u_release.stage1 w:u_core_reset.u_release.stage2; \
    setattr -set init 1'b0 w:u_core_reset.u_release.stage1 w:u_core_reset.u_release.stage2; \
    cd gold; $cuts; cd gate; $cuts; cd; opt_clean; \
    async2sync; dffunmap; opt_clean; \
    equiv_make -make_assert -blacklist $work/free.txt gold gate model; hierarchy -top model; opt_clean; \
    select -assert-min 1 t:\$assert; write_json $work/model.json" > /dev/null

# Merge each register pair that must agree, then let Yosys fold the logic
# that the two designs now share
python3 tests/mutants/merge_registers.py "$work/model.json" "$work/merged.json" model "$work/free.txt"
yosys -q -l "$work/merged.log" -p "read_json $work/merged.json; hierarchy -top model; opt; opt_clean; \
    select -assert-min 1 t:\$assert; stat; write_rtlil $work/model.il" > /dev/null
echo "$tag: $name: $(grep -c 'cell \$assert' "$work/model.il") assertions left after the merge"

# Base case from the reset state, then the induction step over one cycle;
# only both together pass
echo "$tag: $name: base case and induction step, at most $budget s"
set +e
timeout "$budget" yosys -q -l "$work/sat.log" -p "read_rtlil $work/model.il; \
    sat -tempinduct -prove-asserts -maxsteps 1 model" > /dev/null 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
    echo "$tag: $name: FAIL, no answer within $budget s"
    exit 2
fi
(grep -E "Base case for induction length|Induction step|base case: FAIL|induction step: FAIL" "$work/sat.log" || true) \
    | head -4 | sed "s/^/$tag: sat: /"
if grep -q "Induction step proven: SUCCESS" "$work/sat.log"; then
    echo "$tag: $name: PASS, equivalent from reset ($seconds s)"
    exit 0
fi
if grep -q "model found for base case" "$work/sat.log"; then
    echo "$tag: $name: FAIL, an assertion fails from reset ($seconds s, see $work/sat.log)"
    exit 1
fi
echo "$tag: $name: FAIL, the induction does not close ($seconds s, see $work/sat.log)"
exit 1
