#!/bin/bash
# Sequential equivalence of a mutant with the RTL from reset, by Yosys and ABC
# usage: prove_open.sh NAME [BUILD]
set -euo pipefail
name=$1
build=${2:-build}
table=tests/mutants/proofs.tsv
budget=${PROOF_BUDGET_S:-2400}
pdr_budget=$(( budget / 2 ))
kit=$FLOW_HOME/platforms/ihp-sg13g2
sram=RM_IHPSG13_1P_256x48_c2_bm_bist

# Read the proof's row
row=$(awk -F'\t' -v name="$name" '$1 == name' "$table")
if [ -z "$row" ]; then
    echo "prove_open: $name: no such row in $table"
    exit 2
fi
IFS=$'\t' read -r _ script patch_name top environment second parameters <<< "$row"
work=$(realpath -m "$build/mutant_proofs/$name")
rm -rf "$work"
mkdir -p "$work/gold" "$work/mutant"
start=$(date +%s)

# Sources: the RTL, and a copy with the mutant's patch
echo "prove_open: $name: $patch_name against the RTL, top $top"
cp rtl/*.sv "$work/gold/"
cp rtl/*.sv "$work/mutant/"
patch -s -p1 -d "$work/mutant" < "tests/mutants/$patch_name.patch"
if [ "$second" != "-" ]; then
    for side in gold mutant; do
        sed "s/^module $second\b/module ${second}_second/" "$work/$side/$second.sv" > "$work/$side/${second}_second.sv"
    done
    cp "rtl/$second.sv" "$work/mutant/$second.sv"
fi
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

# Flat netlists, with the SRAMs cut out as ports and the gates as enables
echo "prove_open: $name: flat netlists"
parameter_args=""
if [ "$parameters" != "-" ]; then
    parameter_args="-G $parameters"
fi
for side in gold mutant; do
    yosys -q -l "$work/$side.log" -p "read_liberty -lib $kit/lib/${sram}_slow_1p08V_125C.lib; \
        read_slang --top $top $parameter_args $work/$side/*.sv; hierarchy -top $top; proc; flatten; opt_clean; \
        expose -evert t:$sram; opt_clean; write_json $work/$side.json" > /dev/null
    python3 tests/mutants/gates_as_enables.py "$work/$side.json" "$work/${side}_enabled.json" "$top" clk
done

# Miter, starting in reset: the reset synchronizer's flops start at 0 and
# every other flop at any value
echo "prove_open: $name: miter"
yosys -q -l "$work/miter.log" -p "read_json $work/gold_enabled.json; rename $top gold; \
    read_json $work/mutant_enabled.json; rename $top gate; \
    miter -equiv -flatten gold gate miter; hierarchy -top miter; \
    select -assert-min 2 w:*u_core_reset.u_release.stage1; \
    setattr -set init 1'b0 w:*u_core_reset.u_release.stage1 w:*u_core_reset.u_release.stage2; \
    async2sync; dffunmap; techmap; opt -fast -nodffe -nosdff; setundef -zero; aigmap; opt_clean; \
    write_aiger -zinit -map $work/miter.map $work/miter.aig" > /dev/null 2>&1
echo "prove_open: $name: $(head -c 80 "$work/miter.aig" | head -1 | awk '{print $3 " inputs, " $4 " latches, " $6 " AND gates"}')"

# Proof; only a proof passes
echo "prove_open: $name: ABC dprove, at most $budget s"
set +e
(cd "$work" && timeout "$budget" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v -T $pdr_budget" > abc.log 2>&1)
status=$?
set -e
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
    echo "prove_open: $name: FAIL, no answer within $budget s"
    exit 2
fi
if grep -q "Networks are equivalent" "$work/abc.log"; then
    echo "prove_open: $name: PASS, equivalent from reset ($seconds s)"
    exit 0
fi
grep -i "Networks are\|asserted in frame" "$work/abc.log" | head -3 | sed 's/^/prove_open: abc: /'
if grep -qi "Networks are not equivalent" "$work/abc.log"; then
    echo "prove_open: $name: FAIL, not equivalent ($seconds s, see $work/abc.log)"
    exit 1
fi
echo "prove_open: $name: FAIL, no answer ($seconds s, see $work/abc.log)"
exit 2
