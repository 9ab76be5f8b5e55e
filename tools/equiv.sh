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
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

libraries=""
for library in "$@"; do
    libraries="$libraries${libraries:+, }'$(realpath "$library")'"
done

# JOB
# Two clocks need control_rule off, so glitches and crossings between the
# domains are left to timing and the bench.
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
