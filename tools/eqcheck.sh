#!/bin/bash
# usage: tools/eqcheck.sh BUILD [NETLIST [WORK]]
# Proves the placed netlist (BUILD/8_place.v, or NETLIST) equal to the RTL that synthesis read (BUILD/synth/files.f),
# with scan held off, in WORK (BUILD/equivalence unless given).
set -euo pipefail
root=$(pwd)
# eqcheck refuses paths through a link and inputs in its own folder
build=$(realpath "$1")
netlist=$(realpath "${2:-$1/8_place.v}")
work=$(realpath -m "${3:-$build/equivalence}")
rm -rf "$work"
mkdir -p "$work/in"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)"); done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram7_2048x39 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64; do libs+=("$lib_dir/$macro.lib"); done

# reference from the RTL, without the scan outputs
mapfile -t design < "$build/synth/files.f"
top=${design[0]}
sources=()
for line in "${design[@]:1}"; do
  case $line in
    +incdir+*) sources+=(-I "${line#+incdir+}") ;;
    +define+*) sources+=(-D "${line#+define+}") ;;
    *) sources+=("$line") ;;
  esac
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" --hierarchical --remove-port scan_out --findings "$work/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# the placed netlist, with scan_out made an inner wire
python3 - "$netlist" "$work/in/placed.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", lambda m: f"wire {m.group(1) or ''}scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
# the hints name kept modules' registers with a slash, the flat netlist with a dot
mkdir -p "$work/in/hints"
for file in "$build"/synth/hints/*; do
  sed 's#\([]A-Za-z0-9_]\)/\([A-Za-z_]\)#\1.\2#g' "$file" > "$work/in/hints/$(basename "$file")"
done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/placed.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["; printf "'%s', " "${libs[@]}" | sed 's/, $//'; echo "]"
  echo "mode: replace"
  # x in the RTL (undriven bits, reads past an end, full cases) may take any value that serves
  if grep -qE "^(x|undriven|full_case|parallel_case)\b" "$work/findings.txt"; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi
  echo "coarse_cells: true"
  echo "clock: ['clk', 'clk_cfg']"
  echo "reset: {rst_n: 0, rst_cfg_n: 0}"
  echo "reset_cycles: 8"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "clock_gates: as_enables"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
  echo "hints: ['in/hints']"
  echo "threads: ${CFR_THREADS:-4}"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: FAILED, the netlists differ"; exit 1 ;;
  *) echo "equivalence: FAILED, no answer (exit $status)"; exit 1 ;;
esac
