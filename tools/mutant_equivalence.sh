#!/bin/bash
# usage: tools/mutant_equivalence.sh WORK TOP CLOCK RESET PATCH RTL...
set -uo pipefail
work=$1 top=$2 clock=$3 reset=$4 patch=$5
shift 5
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

libraries=()
for group in INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
             OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib; do
    libraries+=("$platform/asap7sc7p5t_$group")
done
lib_flags=()
for lib in "${libraries[@]}"; do lib_flags+=(--lib "$lib"); done
quoted=$(printf "'%s', " "${libraries[@]}")

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/design" "$work/mutant" "$work/run/design" "$work/run/mutant" "$work/run/net"
work=$(realpath "$work")
cp --parents "$@" "$work/mutant"
patch -s -p0 --no-backup-if-mismatch -d "$work/mutant" < "$patch" || { echo "mutant: the patch does not apply"; exit 3; }
mutant_sources=()
for source in "$@"; do mutant_sources+=("$work/mutant/$source"); done

gatesyn ref --top "$top" --lib "$platform/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" --findings "$work/design/findings.txt" \
    -o "$work/run/design/$top.v" "$@" || exit 4
gatesyn ref --top "$top" --lib "$platform/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" --findings "$work/mutant/findings.txt" \
    -o "$work/run/mutant/$top.v" "${mutant_sources[@]}" || exit 4
gatesyn --top "$top" "${lib_flags[@]}" --threads "${THREADS:-4}" --same-polarity -o "$work/run/net/$top.v" \
    "${mutant_sources[@]}" > "$work/mutant/synthesis.log" 2>&1 || { tail -5 "$work/mutant/synthesis.log"; exit 4; }

# an x of a reference would let any value pass, which no mutant proof may lean on
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/design/findings.txt" "$work/mutant/findings.txt"; then
    echo "mutant: a reference holds x, see the findings"
    exit 4
fi

# first the mutant's netlist against the mutant, then the same netlist against the design
status=0
for golden in mutant design; do
    cat > "$work/run/$golden.yaml" <<JOB
input_paths:
  - ['$golden/$top.v', '$golden/$top.v.boxes']
  - ['net/$top.v', '$golden/$top.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${quoted%, }]
mode: reset
reset: {$reset: 0}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: [$clock]
constants: {scan_en: 0}
threads: ${THREADS:-4}
budget_wall_s: 1800
report_json: $golden.json
log_file: $golden.log
JOB
    (cd "$work/run" && eqcheck --config "$golden.yaml") > "$work/run/$golden.out" 2>&1
    status=$?
    grep -h 'Verdict' "$work/run/$golden.out" | sed "s/^.*Verdict/netlist against the $golden: Verdict/"
    if [ $golden = mutant ] && [ $status -ne 0 ]; then
        echo "mutant: its netlist is not proved against it"
        exit 4
    fi
done

# only exit 0 is a proof, and exit 1 a difference
case $status in
    0) echo "mutant: equivalent to the design" ;;
    1) echo "mutant: not equivalent" ;;
    *) echo "mutant: no answer (exit $status)" ;;
esac
exit $status
