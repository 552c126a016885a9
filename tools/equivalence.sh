#!/bin/bash
# usage: tools/equivalence.sh WORK TOP NETLIST STAGES "PARAMETERS" RTL...
set -euo pipefail
work=$1 top=$2 netlist=$3 stages=$4 parameters=$5
shift 5
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

libraries=()
for vt in RVT LVT SLVT; do
    libraries+=("$platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
                "$platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$platform/fakeregfile_32x46.lib")

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
work=$(realpath "$work")

lib_flags=()
for lib in "${libraries[@]}"; do lib_flags+=(--lib "$lib"); done
parameter_flags=()
for parameter in $parameters; do parameter_flags+=(-G "$parameter"); done
gatesyn ref --top "$top" "${lib_flags[@]}" "${parameter_flags[@]}" --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/$top.v" "$@"
cp "$netlist" "$work/net/$top.v"

# an x of the RTL may then take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
    golden_x=dont_care
fi
cp -r "$stages" "$work/stages"

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/$top.v', 'ref/$top.v.boxes']
  - ['net/$top.v', 'ref/$top.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk_mesh, clk_fabric]
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
threads: ${THREADS:-4}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
