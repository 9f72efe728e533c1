#!/bin/bash
# Equivalence of a layout netlist with the RTL, by gatesyn ref and eqcheck
# usage: equiv.sh WORK TOP NETLIST STAGES "LIBS" "RTL" "CLOCKS" "CONSTANTS" "SCAN_OUTPUTS" BUDGET_S [OPTIONS]
# options: --boxes "MODULES" --threads N --exact-x --proof ports|registers
set -euo pipefail
work=$1 top=$2 netlist=$3 stages=$4 libs=$5 rtl=$6 clocks=$7 constants=$8 scan_outputs=$9 budget=${10}
shift 10
boxes="" threads="" golden_x=auto proof=ports
while [ $# -gt 0 ]; do
    case $1 in
        --boxes) boxes=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --exact-x) golden_x=free; shift ;;
        --proof) proof=$2; shift 2 ;;
        *) echo "equiv: FAIL, unknown option $1"; exit 1 ;;
    esac
done

# Proof at the ports, or register by register
case $proof in
    ports) mode=replace ;;
    registers) mode=strict ;;
    *) echo "equiv: FAIL, unknown proof $proof"; exit 1 ;;
esac

# Inputs, which must all be there
for input in "$netlist" "$stages" $libs $rtl; do
    [ -e "$input" ] || { echo "equiv: FAIL, $input is missing"; exit 1; }
done

# Work folder, real and with the inputs one folder below, as eqcheck asks
mkdir -p "$work/in"
work=$(realpath "$work")
root=$(pwd)
rm -f "$work/report.json" "$work/run.log"

# Reference without the scan outputs, which the RTL ties to 0
echo "equiv: reference of $top"
remove=()
for port in $scan_outputs; do remove+=(--remove-port "$port"); done
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
box_args=()
for box in $boxes; do box_args+=(--blackbox "$box"); done
(cd "$root" && gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" "${remove[@]}" --findings "$work/in/findings.txt" \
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
mode: $mode
coarse_cells: true
clock: $(list $clocks)
constants: {$constant_map}
hints: ['in/stages']
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [ -n "$threads" ]; then
    echo "threads: $threads" >> "$work/job.yaml"
fi

# Control rule
# With several clocks the rule is off. Register by register it is off too,
# since the scan data pins of the netlist's flops read registers that have no
# such reader in the RTL, which the rule refuses.
if [ "$(echo $clocks | wc -w)" -gt 1 ] || [ "$proof" = registers ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# Undefined values of the reference
# By default an x that the findings name may take any value. With
# --exact-x the netlist has to agree whatever the x holds.
if [ "$golden_x" = auto ] && grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    echo "golden_x: dont_care" >> "$work/job.yaml"
else
    echo "golden_x: free" >> "$work/job.yaml"
fi

# Proof; only exit 0 is a pass
echo "equiv: eqcheck on $top, proof $proof, at most $budget s"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log

# Compare points of the report
report=read
python3 - "$top" "$proof" $status <<'PY' || report=unread
import json, sys
top, proof, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
try:
    report = json.load(open("report.json"))
    compared = report["comparison"]["compare_points_compared"]
    comparable = report["comparison"]["compare_points_comparable"]
    counted = report["counted"]
    points = report["designs"][0]["compare_points"]
    seconds = report["resources"]["wall_s"]
    threads = report["resources"]["hardware_threads"]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    print("equiv: no readable report of %s (%s)" % (top, error))
    sys.exit(1)
print("equiv: %s, proof %s, %d of %d compare points compared (%d outputs, %d macro and box pins, "
      "%d register words of %d registers), %d instances dropped, %d load-only cells let off, %.1f s on %d threads"
      % (top, proof, compared, comparable, points["top_outputs"], counted["box_pins_compared"],
         points["sequential_inputs"], counted["stores"][0], counted["instances_dropped"][1],
         counted["sinks_let_off"], seconds, threads))
for difference in report["comparison"].get("differences", [])[:5]:
    print("equiv: difference at %s, in a trace of %s steps" % (difference.get("golden"), difference.get("frames")))
if status == 0:
    print("equiv: %s, proof %s, %d compare points proven (%d outputs, %d macro and box pins, %d register words of %d registers)"
          % (top, proof, compared, points["top_outputs"], counted["box_pins_compared"], points["sequential_inputs"],
             counted["stores"][0]))
PY

if [ $report = unread ] && [ $status -eq 0 ]; then
    echo "equiv: FAIL, $top passed without a readable report, which is no pass"
    exit 1
fi
case $status in
    0) echo "equiv: PASS, $top netlist equals the RTL" ;;
    1) echo "equiv: FAIL, $top netlist differs from the RTL (exit 1, see $work/run.log)"; exit 1 ;;
    2) echo "equiv: FAIL, no answer for $top, which is no pass (exit 2, see $work/run.log)"; exit 1 ;;
    *) echo "equiv: FAIL, eqcheck ended with $status (see $work/run.log)"; exit 1 ;;
esac
