#!/bin/sh
set -eu

work=$(realpath -m "$1")
reference=$2
netlist=$3
stages=$4
threads=$5
shift 5

# INPUTS
# eqcheck refuses paths through a link and inputs in its own folder, so the
# inputs are copied one level below the real working folder.
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp -r "$stages" "$work/in/stages"

# The scan outputs come off both designs, because the reference has no
# chains behind them. The port becomes a plain wire in each copy.
drop_scan_out() {
    python3 - "$1" "$2" <<'EDIT'
import re
import sys

text = open(sys.argv[1]).read()
head_end = text.index(");") + 2
head = re.sub(r"\bscan_out\s*,\s*", "", text[:head_end], count=1)
body = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[head_end:], count=1)
seen = []
lines = []
for line in body.split("\n"):
    if re.match(r"\s*wire(\s+\[\d+:\d+\])?\s+scan_out\s*;", line):
        if seen:
            continue
        seen.append(line)
    lines.append(line)
open(sys.argv[2], "w").write(head + "\n".join(lines))
EDIT
}
drop_scan_out "$reference" "$work/in/reference.v"
drop_scan_out "$netlist" "$work/in/netlist.v"

libraries=""
for library in "$@"; do
    libraries="$libraries${libraries:+, }'$(realpath "$library")'"
done

# JOB
# Two clocks need control_rule off, so glitches and crossings between the
# domains are left to timing and the bench. The function is compared with
# the scan enable and the test mode held low.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'saffron_roi'
verilog_design2_top: 'saffron_roi'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ctrl_clk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: 1800
JOB

# RUN
cd "$work"
eqcheck --config job.yaml
