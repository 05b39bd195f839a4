#!/bin/bash
# Equivalence of a changed layout's netlist with the synthesized netlist of its RTL
# usage: tools/lec_change.sh TOP NETLIST GOLDEN_NETLIST OUT "LIBS" [CELL=REGISTER]...
set -euo pipefail
top=$1 netlist=$2 golden=$3 out=$4 libs=$5
shift 5

# Work in the real folder, with the inputs one folder below, as eqcheck asks
mkdir -p "$out/inputs"
out=$(realpath "$out")
for file in "$netlist" "$golden"; do
    test -f "$file" || { echo "lec-change: FAIL $file is missing"; exit 1; }
done

# Copy both netlists without the scan outputs, which only the layout drives
# A metal-only change builds a register from a spare flop, which keeps the spare's name; the
# copy takes the register's name from the synthesized netlist for each CELL=REGISTER given, so
# that the search starts from it. Registers stay free in the proof, so a name is no claim.
echo "lec-change: copying the netlists without scan_out"
python3 - "$netlist" "$out/inputs/netlist.v" "$golden" "$out/inputs/golden.v" "$@" <<'PYTHON'
import re
import sys

netlist, netlist_copy, golden, golden_copy = sys.argv[1:5]
renames = [pair.split("=", 1) for pair in sys.argv[5:]]


def without_scan_out(text):
    text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
    text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
    return re.sub(r"^(\s*)output(\s*\[7:0\]\s*scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)


golden_text = open(golden).read()
text = without_scan_out(open(netlist).read())
for cell, register in renames:
    if f"\\{register} " not in golden_text and f" {register} " not in golden_text:
        sys.exit(f"lec-change: FAIL no register {register} in {golden}")
    text, count = re.subn(r"(\s)" + re.escape(cell) + r"(\s*\()", lambda m: f"{m.group(1)}\\{register} {m.group(2)}", text)
    if count != 1:
        sys.exit(f"lec-change: FAIL cell {cell} found {count} times in {netlist}")
    print(f"lec-change: {cell} is read as {register}")
open(netlist_copy, "w").write(text)
open(golden_copy, "w").write(without_scan_out(golden_text))
PYTHON
: > "$out/inputs/boxes.v"

# Write the job
# Registers are free and compared from the first frame (mode strict), as in the check of the
# placed netlist. Scan is held off (scan_en at 0). control_rule: off because there are two clocks.
# The synthesized netlist holds only library cells, so no word-level cells are read.
{
    echo "input_paths:"
    echo "  - ['inputs/golden.v', 'inputs/boxes.v']"
    echo "  - ['inputs/netlist.v', 'inputs/boxes.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: strict"
    echo "registers: free"
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"
    echo "budget_wall_s: ${LEC_WALL:-900}"
    echo "threads: ${LEC_THREADS:-8}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

# Prove; only exit 0 is a pass
echo "lec-change: proving $netlist against $golden"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Found difference for|Verdict:|diagnosis:" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] /lec-change: /' || tail -5 run.log
if [ $status -ne 0 ]; then
    echo "lec-change: FAIL (exit $status)"
    exit 1
fi
echo "lec-change: pass"
