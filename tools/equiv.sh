#!/usr/bin/env bash
# eqcheck of a partition netlist against the RTL: equiv.sh NETLIST STAGES_DIR OUT_DIR
# Scan is held off (scan_en 0) and scan_out is taken off both sides, because the RTL ties
# it low and the chains exist only in the layout. eqcheck refuses paths through a link and
# inputs in its working folder, so it runs in the real output folder with the inputs in in/.
set -euo pipefail
netlist=$1
stages=$(realpath "$2")
mkdir -p "$3/in"
work=$(realpath "$3")
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

libs=()
for flavour in LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*)")
  done
done
libs+=("$platform/lib/NLDM/fakeram7_128x64.lib")

lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top ess_partition "${lib_options[@]}" --remove-port scan_out --ignore-assertions \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" rtl/*.sv > "$work/ref.log" 2>&1

sed -e '/^ *scan_out, *$/d' -e 's/^ *output \[3:0\] scan_out;/ wire [3:0] scan_out;/' "$netlist" > "$work/in/net.v"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'ess_partition'"
  echo "verilog_design2_top: 'ess_partition'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_core']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['$stages']"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-1200}"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status
