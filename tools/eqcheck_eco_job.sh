#!/bin/sh
# usage: eqcheck_eco_job.sh TOP WALL_SECONDS THREADS LIBERTY...
top=$1
wall=$2
threads=$3
shift 3

libraries=""
for file in "$@"; do
  libraries="$libraries${libraries:+, }'$file'"
done

# registers keep their names in a round, so they are paired one to one and scan stays free
cat <<JOB
input_paths:
  - 'in/frozen.v'
  - 'in/netlist.v'
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
registers: paired
mode: strict
clock: ['clk']
threads: $threads
budget_wall_s: $wall
report_json: report.json
JOB
