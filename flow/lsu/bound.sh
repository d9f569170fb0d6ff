#!/usr/bin/env bash
# bound.sh RUN_DIR OUT_DIR: placement bound of a routed and judged lsu run,
# by the vu's script at the lsu's slow corner and constraints
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
run=${1:?usage: bound.sh RUN_DIR OUT_DIR}
out=${2:?usage: bound.sh RUN_DIR OUT_DIR}
[[ -d $run/judge ]] || { echo "bound: $run/judge is missing, judge the run first" >&2; exit 2; }

# The run is timed at the period it was built with, as the judge times it,
# because the measurement record may have moved on since.
final_sdc=$run/results/ihp-sg13g2/lsu/base/6_final.sdc
[[ -f $final_sdc ]] || { echo "bound: $final_sdc is missing" >&2; exit 2; }
period=$(sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' "$final_sdc")
[[ $period =~ ^[0-9.]+$ ]] || { echo "bound: no single period of clk in $final_sdc" >&2; exit 2; }

export LSU_NETLIST=${LSU_NETLIST:-first} LSU_CLOCK_PERIOD=$period
export JUDGED_CORNER=slow_1p08V_125C JUDGED_SDC=flow/lsu/func.sdc
export BOUND_RUN=$run BOUND_OUT=$out
exec openroad -no_init -no_splash -threads 2 -exit "$root/flow/vu/bound.tcl"
