#!/bin/bash
# Testbench run on the RTL or on a copy with a mutant's patch, in poppy
# usage: run_bench.sh top|tile PATCH|- BUILD PLUSARGS...
set -euo pipefail
level=$1
patch_name=$2
build=$3
shift 3
kit_cells=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models="$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
    /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
name="$level-$patch_name-$(echo "$*" | tr -d ' +=')"
work=$(realpath -m "$build/mutant_benches/$name")
rm -rf "$work"
mkdir -p "$work/rtl"

# Sources, with the patch applied to a copy
cp rtl/*.sv "$work/rtl/"
if [ "$patch_name" != "-" ]; then
    patch -s -p1 -d "$work/rtl" < "tests/mutants/$patch_name.patch"
fi
if [ "$level" = top ]; then
    files=$(python3 -c "import json; print(' '.join(json.load(open('designs/lmm_top.json'))['files']))")
    sources="$sram_models $(for file in $files; do printf '%s ' "$work/$file"; done)"
    top=lmm_top_tb
else
    sources="$work/rtl/lmm_clock_gate.sv $work/rtl/lmm_engine.sv $work/rtl/lmm_tile.sv"
    top=lmm_tile_tb
fi

# A patch may add a module of its own
extra=$(ls "$work"/rtl/lmm_engine_mutant.sv 2>/dev/null || true)
sources="$sources $extra tb/$top.sv"

# Run
echo "run_bench: $level bench on $patch_name with $*"
set +e
poppy sim $sources -v "$kit_cells/sg13g2_stdcell.v" -v "$kit_cells/sg13g2_udp.v" --top $top \
    --threads 1 -nospecify "$@" > "$work/run.log" 2>&1
set -e
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -1 || true)
echo "run_bench: ${verdict:-no verdict, see $work/run.log}"
[ "$verdict" = "BENCH PASS" ]
