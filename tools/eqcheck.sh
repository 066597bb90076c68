#!/usr/bin/env bash
set -euo pipefail

top=""
netlist=""
hints=""
work=""
threads=4
budget=3600
control_rule=on
clocks=()
while [ $# -gt 0 ]; do
    case "$1" in
        -top)     top=$2; shift 2 ;;
        -netlist) netlist=$2; shift 2 ;;
        -hints)   hints=$2; shift 2 ;;
        -work)    work=$2; shift 2 ;;
        -clock)   clocks+=("$2"); shift 2 ;;
        -threads) threads=$2; shift 2 ;;
        -budget)  budget=$2; shift 2 ;;
        -control-rule) control_rule=$2; shift 2 ;;
        --)       shift; break ;;
        *)        echo "eqcheck.sh: unknown word $1" >&2; exit 4 ;;
    esac
done
if [ -z "$top" ] || [ -z "$netlist" ] || [ -z "$work" ] || [ ${#clocks[@]} -eq 0 ] || [ $# -eq 0 ]; then
    echo "eqcheck.sh: -top, -netlist, -work, -clock and the RTL files are needed" >&2
    exit 4
fi

# INPUTS
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with everything it reads one level below.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json"
mkdir "$work/in"
sources=()
for file in "$@"; do
    sources+=("$(realpath "$file")")
done

gatesyn ref --top "$top" --lib "$cells" --lib "$sram" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}" 2> "$work/ref.log"
python3 "$(dirname "$0")/strip_ports.py" "$netlist" "$top" scan_out > "$work/in/net.v"
hint_line=""
if [ -n "$hints" ]; then
    cp -r "$hints" "$work/in/hints"
    hint_line="hints: ['in/hints']"
fi

# JOB
# Several clocks need the control rule off; crossings are then left to the sign-off check.
control_line=""
if [ ${#clocks[@]} -gt 1 ] || [ "$control_rule" = off ]; then
    control_line="control_rule: off"
fi
clock_list=$(printf "'%s', " "${clocks[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
$control_line
$hint_line
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $budget
EOF

# PROOF
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck of $top: exit $status after $(( $(date +%s) - start )) s" | tee -a run.log
grep -h "Verdict" run.log | tail -1
exit $status
