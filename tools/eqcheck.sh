#!/bin/bash
# equivalence of a layout netlist with the RTL, in functional mode
# usage: tools/eqcheck.sh TOP NETLIST STAGES WORK RTL...
set -euo pipefail
top=$1
netlist=$2
stages=$3
shift 3
# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$1")
shift
sources=$(realpath "$@")
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib $sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib"

rm -rf "$work"
mkdir -p "$work/in"

# scan outputs are rewired by stitching and left out of both sides
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libs) --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources
sed -E -e 's/\bscan_out,[[:space:]]*//; s/,[[:space:]]*scan_out\)/)/' \
  -e 's/^([[:space:]]*)output[[:space:]]+\[8:0\][[:space:]]+scan_out;/\1wire [8:0] scan_out;/' \
  "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(echo $libs | sed 's/ /, /g')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['adc_clk', 'seq_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${FLOW_THREADS:-4}
budget_wall_s: ${EQCHECK_WALL_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
