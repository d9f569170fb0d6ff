#!/usr/bin/env bash
# reduced vu from its placed start (flow/vu/ci.sh) through sdp, then the
# stock flow with the legalization guard through global routing
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

start=build/vu/ci/results/asap7/vu/base
work=build/vu/ci-sdp
results=$work/results/asap7/vu/base
[[ -f $start/3_3_place_gp.odb ]] || { echo "ci_sdp: no placed start, run flow/vu/ci.sh first" >&2; exit 1; }
rm -rf "$work"
mkdir -p "$results"

export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export VU_FLOW=$root/flow/vu VU_CORE_PERIOD=1000 VU_HOST_PERIOD=1500
began=$(date +%s)

SDP_START_ODB=$start/3_3_place_gp.odb SDP_CONFIG=flow/vu/sdp-ci.cfg SDP_OUT=$work/sdp \
  SDP_RESULT_ODB=$results/3_3_place_gp.odb NUM_CORES=${NUM_CORES:-8} \
  openroad -no_init -no_splash -exit tcl/run_sdp.tcl >"$work/sdp.log" 2>&1 ||
  { tail -n 20 "$work/sdp.log"; echo "ci_sdp: sdp failed" >&2; exit 1; }
grep '^sdp:' "$work/sdp.log"
kept=$(sed -n 's/^sdp: \([0-9]*\) of [0-9]* trials kept.*/\1/p' "$work/sdp.log")
[[ -n $kept && $kept -gt 0 ]] || { echo "ci_sdp: no array was kept, so nothing downstream is exercised" >&2; exit 1; }
echo "ci_sdp: sdp took $(( $(date +%s) - began )) s"

# the downstream flow reads the start's SDC and netlist beside the database
cp "$start/2_floorplan.sdc" "$start/1_2_yosys.v" "$results/"
make -f "$FLOW_HOME/Makefile" -C "$work" DESIGN_CONFIG="$root/flow/vu/config.mk" WORK_HOME="$root/$work" \
  FLOW_VARIANT=base VU_SIZE=ci VU_FLOW="$root/flow/vu" VU_REPAIR="$root/flow/vu/repair/default.mk" \
  VU_GUARD="$root/tcl/sdp.tcl" NUM_CORES="${NUM_CORES:-8}" \
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts do-5_1_grt \
  >"$work/make.log" 2>&1 ||
  { tail -n 30 "$work/make.log"; echo "ci_sdp: the downstream flow failed, see $work/logs" >&2; exit 1; }
echo "ci_sdp: placed, clocked and globally routed in $(( $(date +%s) - began )) s"

# the guard must have run around every detailed placement
logs=$work/logs/asap7/vu/base
grep -q "guard: detailed placement runs inside" "$logs/3_5_place_dp.log" ||
  { echo "ci_sdp: the guard was not installed in detailed placement" >&2; exit 1; }

# legal placement after detailed placement, arrays kept on their sites, no overflow
cat >"$work/check.tcl" <<EOF
source $root/tcl/sdp.tcl
read_db $results/5_1_grt.odb
check_placement -verbose
puts "integrity: [sdp::integrity -out $work/integrity.txt -check]"
EOF
openroad -no_init -no_splash -exit "$work/check.tcl" >"$work/check.log" 2>&1 ||
  { tail -n 20 "$work/check.log"; echo "ci_sdp: placement or array integrity check failed, see $work/check.log" >&2; exit 1; }
grep '^integrity:' "$work/check.log" || { echo "ci_sdp: the placement check gave no integrity figure" >&2; exit 1; }
overflow=$(grep -E 'Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+' "$logs/5_1_grt.log" | tail -1 | awk '{print $NF}')
[[ -n $overflow ]] || { echo "ci_sdp: no overflow figure in the global-route log" >&2; exit 1; }
[[ $overflow == 0 ]] || { echo "ci_sdp: global route overflow $overflow" >&2; exit 1; }
echo "ci_sdp: passed in $(( $(date +%s) - began )) s, overflow $overflow"
