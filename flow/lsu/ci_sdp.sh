#!/usr/bin/env bash
# ci_sdp.sh [WORK]: the tool on the reduced lsu start of flow/lsu/ci.sh
# (WORK/start), then the stock flow with the guard through global routing
# in WORK/sdp
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

# the flow's own make must not join a job server that called this script
unset MAKEFLAGS MFLAGS MAKELEVEL

work=${1:-build/ci-lsu}
start=$work/start/results/ihp-sg13g2/lsu/base
run=$work/sdp
results=$run/results/ihp-sg13g2/lsu/base
logs=$run/logs/ihp-sg13g2/lsu/base
[[ -f $start/3_3_place_gp.odb ]] || { echo "lsu-ci-sdp: no placed start in $work, run flow/lsu/ci.sh first" >&2; exit 1; }
rm -rf "$run"
mkdir -p "$results"
began=$(date +%s)

LSU_NETLIST=ci NUM_CORES="${NUM_CORES:-4}" \
  flow/lsu/flow.sh sdp "$run" "$start/3_3_place_gp.odb" flow/lsu/ci/sdp.cfg
kept=$(sed -n 's/^sdp: \([0-9]*\) of [0-9]* trials kept.*/\1/p' "$run/sdp/sdp.log")
[[ -n $kept && $kept -gt 0 ]] || { echo "lsu-ci-sdp: no array was kept, so nothing downstream is exercised" >&2; exit 1; }
[[ -s $run/sdp/sdp/report.txt ]] || { echo "lsu-ci-sdp: the tool wrote no report" >&2; exit 1; }
echo "lsu-ci-sdp: the tool took $(( $(date +%s) - began )) s"

# the downstream flow reads the start's SDC and netlist beside the database
cp "$run/sdp/3_3_place_gp_sdp.odb" "$results/3_3_place_gp.odb"
cp "$start/2_floorplan.sdc" "$start/1_2_yosys.v" "$results/"
repair=$(sed -n 's/^export LSU_REPAIR = //p' flow/lsu/ci/measure.mk)
make -f "$FLOW_HOME/Makefile" -C "$run" DESIGN_CONFIG="$root/flow/lsu/config.mk" WORK_HOME="$root/$run" \
  FLOW_VARIANT=base LSU_FLOW="$root/flow/lsu" LSU_NETLIST=ci NUM_CORES="${NUM_CORES:-4}" \
  LSU_REPAIR_FILE="$root/flow/lsu/repair/$repair.mk" VU_GUARD="$root/tcl/sdp.tcl" \
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts do-5_1_grt \
  >"$run/make.log" 2>&1 ||
  { tail -n 30 "$run/make.log"; echo "lsu-ci-sdp: the downstream flow failed, see $logs" >&2; exit 1; }
echo "lsu-ci-sdp: placed, clocked and globally routed in $(( $(date +%s) - began )) s"

# the guard around every stage that legalizes
for stage in 3_5_place_dp 4_1_cts 5_1_grt; do
  grep -q "guard: detailed placement runs inside" "$logs/$stage.log" ||
    { echo "lsu-ci-sdp: the guard was not installed in $stage" >&2; exit 1; }
done

# legal placement after global routing, arrays on their planned sites
cat >"$run/check.tcl" <<TCL
source $root/tcl/sdp.tcl
read_db $root/$results/5_1_grt.odb
sdp::core_begin
check_placement -verbose
sdp::core_end
puts "integrity: [sdp::integrity -out $root/$run/integrity.txt -check]"
TCL
openroad -no_init -no_splash -exit "$run/check.tcl" >"$run/check.log" 2>&1 ||
  { tail -n 20 "$run/check.log"; echo "lsu-ci-sdp: placement or array integrity check failed, see $run/check.log" >&2; exit 1; }
grep '^integrity:' "$run/check.log" || { echo "lsu-ci-sdp: the placement check gave no integrity figure" >&2; exit 1; }

# no global route overflow
overflow=$(grep -E 'Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+' "$logs/5_1_grt.log" | tail -1 | awk '{print $NF}' || true)
[[ -n $overflow ]] || { echo "lsu-ci-sdp: no overflow figure in the global-route log" >&2; exit 1; }
[[ $overflow == 0 ]] || { echo "lsu-ci-sdp: global route overflow $overflow" >&2; exit 1; }
echo "lsu-ci-sdp: passed in $(( $(date +%s) - began )) s, overflow $overflow"
