#!/bin/bash
# Sequential equivalence of an RTL mutant
#
# tools/mutant_proof.sh MUTANT_RTL WORK synthesizes the RTL in the folder MUTANT_RTL (the files of design.json, laid out
# as under rtl/) with tools/synth.tcl, proves that netlist equal to rtl/ after both resets with eqcheck, and exits with
# its code (0 only for a proof).
set -euo pipefail
mutant=$(realpath "$1")
work=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
           "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"
           "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib")
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

echo "mutant_proof: reference of rtl/"
gatesyn ref --top jabbah_irc $(printf -- '--lib %s ' "${libraries[@]}") --ignore-assertions \
    --findings "$work/in/golden_findings.txt" -o "$work/in/golden.v" $sources
# eqcheck reads a netlist as the candidate, not word cells
echo "mutant_proof: synthesis of $mutant"
gatesyn tools/synth.tcl "$work/synth" "${EQUIV_THREADS:-6}" design.json \
    $(for file in $sources; do echo "$mutant/${file#rtl/}"; done) > "$work/synth.log" 2>&1
cp "$work/synth/jabbah_irc.v" "$work/in/mutant.v"
cp -r "$work/synth/stages" "$work/in/stages"

# Compare from the end of both resets, with registers free, so that only reachable states count
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: 'jabbah_irc'
verilog_design2_top: 'jabbah_irc'
liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]
mode: reset
registers: free
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 4
coarse_cells: true
golden_x: dont_care
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQUIV_THREADS:-6}
budget_wall_s: ${EQUIV_BUDGET:-900}
JOB

echo "mutant_proof: eqcheck in $work"
cd "$work"
set +e
eqcheck --config job.yaml
code=$?
echo "mutant_proof: eqcheck exit $code"
exit $code
