#!/bin/sh
# usage: eqcheck_job.sh TOP WALL_SECONDS THREADS LIBERTY...
top=$1
wall=$2
threads=$3
shift 3

libraries=""
for file in "$@"; do
  libraries="$libraries${libraries:+, }'$file'"
done

cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
JOB
