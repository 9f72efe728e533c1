#!/bin/bash
# Equivalence of a mutant with the RTL from reset, by gatesyn and eqcheck
# usage: prove.sh NAME [BUILD]
set -euo pipefail
name=$1
build=${2:-build}
# RTL to mutate: the frozen RTL, or the 150 MHz grade's patched copy
sources=${PROOF_RTL_DIR:-rtl}
table=tests/mutants/proofs.tsv
budget=${PROOF_BUDGET_S:-900}
threads=${PROOF_THREADS:-4}
kit=$FLOW_HOME/platforms/ihp-sg13g2
libs="$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"

# Read the proof's row
row=$(awk -F'\t' -v name="$name" '$1 == name' "$table")
if [ -z "$row" ]; then
    echo "prove: $name: no such row in $table"
    exit 2
fi
IFS=$'\t' read -r _ script patch_name top environment second parameters <<< "$row"

# Parameters of the top, NAME=VALUE with -G between them
ref_parameters=()
synth_parameters=""
if [ "$parameters" != "-" ]; then
    for setting in ${parameters//-G /}; do
        ref_parameters+=(-G "$setting")
        synth_parameters="$synth_parameters $setting"
    done
fi
work=$(realpath -m "$build/mutant_proofs/$name")
rm -rf "$work"
mkdir -p "$work/in" "$work/gold" "$work/mutant"
start=$(date +%s)

# Sources: the RTL, and a copy with the mutant's patch
echo "prove: $name: $patch_name against the RTL, top $top"
cp "$sources"/*.sv "$work/gold/"
cp "$sources"/*.sv "$work/mutant/"
patch -s -p1 -d "$work/mutant" < "tests/mutants/$patch_name.patch"

# Give the mutant to a second copy of a module alone, the original staying
# in the first, where the environment places the two side by side
if [ "$second" != "-" ]; then
    for side in gold mutant; do
        sed "s/^module $second\b/module ${second}_second/" "$work/$side/$second.sv" > "$work/$side/${second}_second.sv"
    done
    cp "$sources/$second.sv" "$work/mutant/$second.sv"
fi
if [ "$environment" != "-" ]; then
    cp "tests/mutants/$environment" "$work/gold/"
    cp "tests/mutants/$environment" "$work/mutant/"
fi

# Reference of the RTL
echo "prove: $name: reference of the RTL"
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${ref_parameters[@]}" "${lib_args[@]}" --ignore-assertions --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "$work"/gold/*.sv > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Netlist of the mutant
echo "prove: $name: synthesis of the mutant"
PROOF_TOP=$top PROOF_DIR=$work/in PROOF_LIBS=$libs PROOF_LEF=$kit/lef/sg13g2_tech.lef \
    PROOF_THREADS=$threads PROOF_PARAMETERS="$synth_parameters" PROOF_RTL="$(ls "$work"/mutant/*.sv | tr '\n' ' ')" \
    gatesyn tools/mutants/synth_mutant.tcl > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }

# Job: both designs from a reset of rst_n, registers free, inputs free after it
constants=""
if grep -q "scan_en" <(sed -n "/^module $top\b/,/);/p" "$work"/gold/*.sv); then
    constants="constants: {scan_en: 0}"
fi
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
coarse_cells: true
golden_x: free
clock: ['clk']
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
$constants
JOB

# Proof; only exit 0 is a pass
echo "prove: $name: eqcheck, at most $budget s"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -m1 "Verdict:" run.log | sed 's/.*Verdict: /prove: verdict: /' || tail -5 run.log
case $status in
    0) echo "prove: $name: PASS, equivalent from reset ($seconds s)";;
    1) echo "prove: $name: FAIL, not equivalent ($seconds s, see $work/run.log)";;
    2) echo "prove: $name: FAIL, no answer ($seconds s, see $work/run.log)";;
    *) echo "prove: $name: FAIL, eqcheck ended with $status ($seconds s, see $work/run.log)";;
esac
exit $status
