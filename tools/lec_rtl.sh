#!/bin/bash
# Equivalence of a release's RTL with an earlier release's
# usage: tools/lec_rtl.sh TOP NETLIST STAGES OUT "LIBS" GOLDEN_DESIGN REVISED_DESIGN
set -euo pipefail
top=$1 netlist=$2 stages=$3 out=$4 libs=$5 golden_design=$6 revised_design=$7

# Work in the real folder, with the inputs one folder below, as eqcheck asks
mkdir -p "$out/inputs"
out=$(realpath "$out")
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
test -f "$netlist" || { echo "lec-rtl: FAIL $netlist is missing"; exit 1; }
cp "$netlist" "$out/inputs/netlist.v"
rm -rf "$out/inputs/stages"
cp -r "$stages" "$out/inputs/stages"

# Write each reference from its design description's files, in their order
for side in golden revised; do
    design=${side}_design
    design=${!design}
    mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
    for source in "${sources[@]}"; do
        test -f "$source" || { echo "lec-rtl: FAIL $source of $design is missing"; exit 1; }
    done
    echo "lec-rtl: writing the $side reference from $design (${#sources[@]} files)"
    gatesyn ref --top "$top" "${lib_args[@]}" --findings "$out/inputs/$side.findings.txt" \
        -o "$out/inputs/$side.v" "${sources[@]}" > "$out/$side.log" 2>&1 \
        || { tail -5 "$out/$side.log"; echo "lec-rtl: FAIL the $side reference"; exit 1; }
    echo "lec-rtl: open values of the $side RTL:"
    grep -E "^(x|undriven|z|full_case|parallel_case)[[:space:]]" "$out/inputs/$side.findings.txt" | sed 's/^/lec-rtl:   /' || echo "lec-rtl:   none"
done

# Write one job for each reference
# eqcheck takes only a netlist as the second design, so both RTLs are proved against the
# revised RTL's synthesized netlist, with its stages as hints. Registers are free and compared from the first frame (mode strict), as in the check of the
# placed netlist. control_rule: off because there are two clocks; glitches and crossings are
# left to sign-off. The netlist has no scan yet, so no input is held.
for side in golden revised; do
    {
        echo "input_paths:"
        echo "  - ['inputs/$side.v', 'inputs/$side.v.boxes']"
        echo "  - ['inputs/netlist.v', 'inputs/$side.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
        echo "mode: strict"
        echo "registers: free"
        echo "coarse_cells: true"
        echo "clock: ['clk', 'hclk']"
        echo "control_rule: off"
        echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"
        echo "hints: ['inputs/stages']"
        echo "budget_wall_s: ${LEC_WALL:-900}"
        echo "threads: ${LEC_THREADS:-4}"
        echo "report_json: '$side.json'"
        echo "log_file: '$side.eqcheck.log'"
    } > "$out/$side.yaml"
done

# Prove both; only exit 0 is a pass
cd "$out"
failed=0
for side in golden revised; do
    echo "lec-rtl: proving the netlist against the $side RTL"
    status=0
    start=$SECONDS
    eqcheck --config $side.yaml > $side.run.log 2>&1 || status=$?
    grep -E "Found difference for|Verdict:|diagnosis:" $side.run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] /lec-rtl: /' || tail -5 $side.run.log
    echo "lec-rtl: $side exit $status after $((SECONDS - start)) s"
    [ $status -eq 0 ] || failed=1
done
if [ $failed -ne 0 ]; then
    echo "lec-rtl: FAIL"
    exit 1
fi
echo "lec-rtl: pass, $golden_design and $revised_design are equivalent"
