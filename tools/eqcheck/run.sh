#!/bin/bash
# Pinyon-PSCH equivalence check
set -euo pipefail

# take the netlist, the working folder, the stages of synthesis and the RTL words
netlist=$(realpath "$1")
work=$(realpath -m "$2")
stages=$3
shift 3
top=psch
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# lay out the inputs one folder below the real working folder
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"
echo "eqcheck: $netlist against the RTL in $work"

# write the reference without the scan outputs
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top $top "${lib_flags[@]}" --remove-port scan_out --threads 8 \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@" 2> "$work/ref.log" \
    || { tail -20 "$work/ref.log"; echo "eqcheck: no reference written"; exit 1; }

# take the scan outputs off a copy of the netlist
python3 "$(dirname "$0")/drop_ports.py" --top $top --port scan_out "$netlist" "$work/in/net.v"

# copy the stages of synthesis as hints
hints=
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# Hold the netlist to every value of an x in the RTL. Where the findings name x and the check
# fails on it, EQ_GOLDEN_X=dont_care lets such an x take any value, as a proof against the RTL allows.
golden_x=${EQ_GOLDEN_X:-free}
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    echo "eqcheck: the reference holds x: $(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | tr '\n' ';')"
fi
echo "eqcheck: golden_x $golden_x"

# write the job
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ctrl_clk']
control_rule: off
constants: {scan_en: 0}
$hints
budget_wall_s: ${EQ_BUDGET_S:-3600}
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# run the check; only exit 0 passes
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
if [ $status -ne 0 ]; then
    echo "eqcheck: FAIL (exit $status), see $work/run.log"
    exit 1
fi
echo "eqcheck: PASS"
