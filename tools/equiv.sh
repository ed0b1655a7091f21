#!/bin/sh
# ============================================================
# equiv.sh : eqcheck of a layout netlist against the RTL
# ============================================================

set -eu
top=$1
netlist=$2
hints=$3
mkdir -p "$4"
work=$(cd "$4" && pwd -P)
shift 4
repo=$(pwd -P)

# ------------------------------------------------------------
# Inputs, one folder below the working folder
# ------------------------------------------------------------

# eqcheck refuses paths through symbolic links, so every input is a
# plain copy under the real path.
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
libs=$(printf 'source %s/flow/asap7.tcl\nputs [concat [corner_libs slow] $sram_lib]\n' "$repo" | tclsh)
lib_args=""
lib_list=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

rtl=""
for file in "$@"; do
  rtl="$rtl $repo/$file"
done
gatesyn ref --top "$top" $lib_args --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl

# The scan outputs become inner wires of the netlist copy.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PY

rm -rf "$work/in/hints"
cp -r "$hints" "$work/in/hints"

# ------------------------------------------------------------
# Job
# ------------------------------------------------------------

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/hints']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL
report_json: report.json
log_file: eqcheck.log
YAML

# Only exit 0 is a proof; 2 (no answer) fails like a difference.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: $top proved equal to the RTL" ;;
  1) echo "equivalence: $top differs from the RTL" ;;
  2) echo "equivalence: $top undecided within ${EQUIV_WALL} s" ;;
  *) echo "equivalence: eqcheck stopped with $status" ;;
esac
exit $status
