#!/bin/bash
# Equivalence of a layout netlist with the RTL
#
# tools/equiv.sh NETLIST STAGES WORK DESIGN_FILE proves NETLIST equal to the RTL of the design file (its top, files,
# defines and SRAMs) with eqcheck, guided by the synthesis stages in STAGES, and exits with eqcheck's code (0 only
# for a proof).
set -euo pipefail
netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
design_file=$4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2

# top, SRAMs, RTL files and defines of the design
read_design() {
    python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
defines = design.get("defines") or []
if isinstance(defines, dict):
    defines = ["%s=%s" % item for item in defines.items()]
print(design["top"])
print(" ".join(design["macros"]))
print(" ".join(design["files"]))
print(" ".join("-D" + define for define in defines))' "$1"
}
{ read -r top; read -r macros; read -r sources; read -r defines; } < <(read_design "$design_file")
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"); done

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder with the inputs one below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# The scan outputs are tied low in the RTL and driven by the chains in the layout: take them off both sides.
echo "equiv: reference from the RTL"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $defines $sources
echo "equiv: $(wc -l < "$work/in/findings.txt") findings, in $work/in/findings.txt"
python3 scripts/drop_outputs.py scan_out < "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Both clocks count, so the pulse guards are off; scan_en is held low, as in use. An x of the reference (an index past
# the end of an array, in the findings) may take any value in the netlist.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET:-3000}
JOB

echo "equiv: eqcheck on $netlist in $work"
cd "$work"
set +e
eqcheck --config job.yaml
code=$?
echo "equiv: eqcheck exit $code"
exit $code
