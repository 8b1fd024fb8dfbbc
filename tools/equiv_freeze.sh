#!/bin/bash
# Equivalence of the RTL with a frozen RTL
#
# tools/equiv_freeze.sh FROZEN HEAD WORK proves the sixteen-channel RTL in the folder HEAD equal to the RTL in the
# folder FROZEN, each a copy of the project with its design.json and rtl/. The RTL of HEAD is synthesized with
# tools/synth.tcl, and eqcheck proves that netlist equal to a reference of each RTL. The script exits 0 only when
# both proofs pass, else with the first code of eqcheck that is not 0.
set -uo pipefail
frozen=$(realpath "$1")
head=$(realpath "$2")
work=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
           "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"
           "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib")

sources() {
    python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + path for path in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$1"
}

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder with the inputs one below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Synthesize the RTL of HEAD as the layout's netlist is synthesized, with its stages as hints
echo "equiv_freeze: synthesis of $head"
gatesyn tools/synth.tcl "$work/synth" "${EQUIV_THREADS:-8}" "$head/design.json" $(sources "$head") > "$work/synth.log" 2>&1 || {
    echo "equiv_freeze: synthesis failed, see $work/synth.log"; exit 5; }
cp "$work/synth/jabbah_irc.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

# Write a reference of each RTL. An x of a reference (an index past the end of an array, in the findings) may take
# any value in the netlist.
for side in frozen head; do
    folder=${!side}
    echo "equiv_freeze: reference of $folder"
    gatesyn ref --top jabbah_irc $(printf -- '--lib %s ' "${libraries[@]}") --ignore-assertions \
        --findings "$work/in/${side}_findings.txt" -o "$work/in/$side.v" $(sources "$folder") > "$work/${side}_ref.log" 2>&1 || {
        echo "equiv_freeze: reference of $folder failed, see $work/${side}_ref.log"; exit 5; }
    echo "equiv_freeze: $(wc -l < "$work/in/${side}_findings.txt") findings, in $work/in/${side}_findings.txt"
done

# Both clocks count, so the pulse guards are off. scan_en is left free, because neither side has scan chains.
prove() {
    local side=$1
    cat > "$work/$side.yaml" <<JOB
input_paths:
  - ['in/$side.v', 'in/$side.v.boxes']
  - ['in/net.v', 'in/$side.v.boxes']
verilog_design1_top: 'jabbah_irc'
verilog_design2_top: 'jabbah_irc'
liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
hints: ['in/stages']
report_json: '${side}_report.json'
log_file: '${side}_eqcheck.log'
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET:-3000}
JOB
    echo "equiv_freeze: eqcheck of the netlist against the $side RTL"
    (cd "$work" && eqcheck --config "$side.yaml")
}

status=0
for side in frozen head; do
    prove $side
    code=$?
    echo "equiv_freeze: $side RTL, eqcheck exit $code"
    [ $status -eq 0 ] && status=$code
done
if [ $status -eq 0 ]; then
    echo "equiv_freeze: PASS, $head equals $frozen"
else
    echo "equiv_freeze: FAIL (exit $status)"
fi
exit $status
