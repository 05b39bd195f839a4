#!/bin/bash
# Equivalence of a placed netlist against the RTL
# usage: tools/lec.sh TOP NETLIST STAGES OUT "LIBS" SOURCES..
set -euo pipefail
top=$1 netlist=$2 stages=$3 out=$4 libs=$5
shift 5

# Work in the real folder, with the inputs one folder below, as eqcheck asks
mkdir -p "$out/inputs"
out=$(realpath "$out")
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done

# Write the reference without the scan outputs, which only the netlist drives
echo "lec: writing the reference"
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    --findings "$out/inputs/findings.txt" -o "$out/inputs/reference.v" "$@" > "$out/reference.log" 2>&1

# Take the scan outputs off a copy of the netlist, keeping them as wires
echo "lec: copying the netlist without scan_out"
python3 -c '
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
text = re.sub(r"^(\s*)output(\s*\[7:0\]\s*scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
sys.stdout.write(text)' "$netlist" > "$out/inputs/netlist.v"
rm -rf "$out/inputs/stages"
cp -r "$stages" "$out/inputs/stages"

# Show the open values of the RTL, which the proof treats as values of their own
echo "lec: open values of the RTL:"
grep -E "^(x|undriven|z|full_case|parallel_case)[[:space:]]" "$out/inputs/findings.txt" | sed 's/^/lec:   /' || echo "lec:   none"

# Write the job
# Registers are free and compared from the first frame (mode strict), so no reset is named.
# They can't be paired one to one: every ASAP7 flip-flop stores the complement of its D pin,
# and polarity: either finds no polarity for the datapath registers that have no reset.
# golden_x stays free, so the netlist must agree with the RTL whatever value an x of the
# reference takes. The RTL's only open value left is the unreachable default of a parallel case.
# control_rule: off because there are two clocks; glitches and crossings are left to sign-off.
# Scan is held off (scan_en at 0), so only the functional mode is compared; scan_mode stays
# free, since it reaches the same clock gates in both designs.
# coarse_cells: true reads the word-level cells that the reference is written in.
# Tap cells have only power pins and are dropped.
{
    echo "input_paths:"
    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: strict"
    echo "registers: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"
    echo "hints: ['inputs/stages']"
    echo "budget_wall_s: ${LEC_WALL:-900}"
    echo "threads: ${LEC_THREADS:-8}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

# Prove; only exit 0 is a pass
echo "lec: proving $netlist against the RTL"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Found difference for|Verdict:|diagnosis:" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] /lec: /' || tail -5 run.log
if [ $status -ne 0 ]; then
    echo "lec: FAIL (exit $status)"
    exit 1
fi
echo "lec: pass"
