#!/bin/bash
# Equivalence of a layout netlist with the RTL, by gatesyn ref and eqcheck
# usage: equiv.sh WORK TOP NETLIST STAGES "LIBS" "RTL" "CLOCKS" "CONSTANTS" "SCAN_OUTPUTS" BUDGET_S
set -euo pipefail
work=$1 top=$2 netlist=$3 stages=$4 libs=$5 rtl=$6 clocks=$7 constants=$8 scan_outputs=$9 budget=${10}

# Work folder, real and with the inputs one folder below, as eqcheck asks
mkdir -p "$work/in"
work=$(realpath "$work")
root=$(pwd)

# Reference without the scan outputs, which the RTL ties to 0
echo "equiv: reference of $top"
remove=()
for port in $scan_outputs; do remove+=(--remove-port "$port"); done
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
(cd "$root" && gatesyn ref --top "$top" "${lib_args[@]}" "${remove[@]}" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $rtl) > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Netlist copy without the scan outputs
echo "equiv: netlist copy without $scan_outputs"
python3 - "$netlist" "$work/in/net.v" $scan_outputs <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
head, rest = text.split(";", 1)
for port in ports:
    head = re.sub(r"\s*\\?\b%s\b\s*,?" % re.escape(port), " ", head, count=1)
    rest = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, rest, count=1)
head = re.sub(r",\s*\)", ")", head)
open(target, "w").write(head + ";" + rest)
PY
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# Job
list() { local out="" item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
libs_abs=()
for lib in $libs; do libs_abs+=("$(realpath "$lib")"); done
constant_map=""
for pair in $constants; do constant_map+="${constant_map:+, }${pair%=*}: ${pair#*=}"; done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(list "${libs_abs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(list $clocks)
constants: {$constant_map}
hints: ['in/stages']
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    echo "golden_x: dont_care" >> "$work/job.yaml"
    sed -i '/^golden_x: free$/d' "$work/job.yaml"
fi

# Proof; only exit 0 is a pass
echo "equiv: eqcheck on $top, at most $budget s"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equiv: FAIL, eqcheck ended with $status (see $work/run.log)"
    exit 1
fi
echo "equiv: PASS, $top netlist equals the RTL"
