#!/usr/bin/env bash
# flow/vu/swing.sh OUT BASELINE CANDIDATE REVISION [CONFIG]
#
# The stages that are rebuilt up to their first repair take the flow files of
# REVISION, the commit that made both runs, because the hooks change between
# commits. A run with an sdp folder was made by make vu-sdp and gets the
# legalization guard again.
set -euo pipefail

# braces, so that bash has read all of it before it runs
{

root=$(cd "$(dirname "$0")/../.." && pwd)
flow=$root/flow/vu
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
[[ $# -ge 4 ]] || { echo "usage: swing.sh OUT BASELINE CANDIDATE REVISION [CONFIG]" >&2; exit 2; }
out=$(mkdir -p "$1" && cd "$1" && pwd)
runs=("$2" "$3")
revision=$4
config=${5:-default}
cores=${NUM_CORES:-2}

for run in "${runs[@]}"; do
  results=$run/results/asap7/vu/base
  for file in 3_3_place_gp.odb 3_place.odb 3_place.sdc 4_cts.odb 4_cts.sdc 5_1_grt.odb 6_final.odb 6_final.spef; do
    [[ -f $results/$file ]] || { echo "swing: $results/$file is missing" >&2; exit 1; }
  done
  for file in layout/final.odb parasitics/SS.spef; do
    [[ -f $run/judge/timing/$file ]] || { echo "swing: $run/judge/timing/$file is missing, judge the run first" >&2; exit 1; }
  done
done

# the flow files of the runs' own commit
rm -rf "$out/flow"
mkdir -p "$out/flow"
git -C "$root" archive "$revision" flow/vu tcl rtl/vu | tar -x -C "$out/flow" ||
  { echo "swing: cannot export flow/vu, tcl and rtl/vu at $revision" >&2; exit 1; }
stage_flow=$out/flow/flow/vu
[[ -f $stage_flow/repair/$config.mk ]] || { echo "swing: no repair configuration $config at $revision" >&2; exit 1; }

libs=$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$flow/config.mk" WORK_HOME="$out/scratch" \
         FLOW_VARIANT=base VU_FLOW="$flow" print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
[[ -n $libs ]] || { echo "swing: no slow-corner Liberty files from the flow" >&2; exit 1; }

# scratch STAGE NAME RUN INPUT_STAGE HOOK_VARIABLE HOOK: reruns one stage of a
# run in a scratch folder up to its first repair and leaves the database there
scratch() {
  local stage=$1 name=$2 run=$3 input=$4 variable=$5 hook=$6
  local work=$out/scratch/$name-$stage
  local db=$out/$name.$stage.pre_repair.odb
  if [[ -f $db ]]; then
    echo "scratch $name $stage: kept $db"
    return
  fi
  rm -rf "$work"
  mkdir -p "$work/results/asap7/vu/base"
  cp "$run/results/asap7/vu/base/$input.odb" "$run/results/asap7/vu/base/$input.sdc" "$work/results/asap7/vu/base/"
  local -a args=(DESIGN_CONFIG="$stage_flow/config.mk" WORK_HOME="$work" FLOW_VARIANT=base VU_FLOW="$stage_flow"
                 VU_REPAIR="$stage_flow/repair/$config.mk" NUM_CORES="$cores"
                 "$variable=$flow/swing_stop.tcl" SWING_HOOK="$hook" SWING_DB="$db.new")
  [[ -d $run/sdp ]] && args+=(VU_GUARD="$out/flow/tcl/sdp.tcl")
  echo "scratch $name $stage: running"
  make -f "$FLOW_HOME/Makefile" -C "$work" "${args[@]}" "do-$stage" >"$work/make.log" 2>&1 ||
    { echo "swing: scratch $stage of $name failed, see $work/make.log" >&2; return 1; }
  [[ -f $db.new ]] || { echo "swing: scratch $stage of $name wrote no database, see $work/make.log" >&2; return 1; }
  mv "$db.new" "$db"
}

names=(baseline candidate)
for stage in 4_1_cts 5_1_grt; do
  pids=()
  for i in 0 1; do
    if [[ $stage == 4_1_cts ]]; then
      scratch 4_1_cts "${names[$i]}" "${runs[$i]}" 3_place POST_CTS_TCL post_cts.tcl &
    else
      scratch 5_1_grt "${names[$i]}" "${runs[$i]}" 4_cts PRE_GLOBAL_ROUTE_TCL guard.tcl &
    fi
    pids+=($!)
  done
  failed=0
  for pid in "${pids[@]}"; do wait "$pid" || failed=1; done
  [[ $failed == 0 ]] || exit 1
done

# time STATE DATABASE PARASITICS CLOCKS for both runs
sessions=()
time_state() {
  local state=$1 database=$2 parasitics=$3 clocks=$4 i run db rc
  for i in 0 1; do
    run=${runs[$i]}
    db=${database//@run/$run}
    db=${db//@name/${names[$i]}}
    rc=${parasitics//@run/$run}
    local file=$out/${names[$i]}.$state
    sessions+=("$file")
    if [[ -s $file.txt ]]; then continue; fi
    while (( $(jobs -rp | wc -l) >= ${SWING_JOBS:-4} )); do wait -n || true; done
    SWING_ODB=$db SWING_RC=$rc SWING_CLOCKS=$clocks SWING_LIBS=$libs SWING_OUT=$file.new VU_FLOW=$flow \
      PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
      sh -c 'openroad -no_init -no_splash -threads 1 -exit "$0" >"$1.log" 2>&1 && mv "$1.new" "$1.txt"' \
      "$flow/swing.tcl" "$file" &
  done
}

results='@run/results/asap7/vu/base'
time_state start "$results/3_3_place_gp.odb" placement ideal
time_state legal "$results/3_place.odb" placement ideal
time_state tree "$out/@name.4_1_cts.pre_repair.odb" placement ideal
time_state tree_propagated "$out/@name.4_1_cts.pre_repair.odb" placement propagated
time_state tree_repaired "$results/4_cts.odb" placement propagated
time_state tree_repaired_ideal "$results/4_cts.odb" placement ideal
time_state groute "$out/@name.5_1_grt.pre_repair.odb" global_routing propagated
time_state groute_ideal "$out/@name.5_1_grt.pre_repair.odb" global_routing ideal
time_state groute_repaired "$results/5_1_grt.odb" global_routing propagated
time_state groute_repaired_ideal "$results/5_1_grt.odb" global_routing ideal
time_state routed "$results/6_final.odb" "$results/6_final.spef" propagated
time_state routed_ideal "$results/6_final.odb" "$results/6_final.spef" ideal
time_state signoff '@run/judge/timing/layout/final.odb' '@run/judge/timing/parasitics/SS.spef' propagated
time_state signoff_ideal '@run/judge/timing/layout/final.odb' '@run/judge/timing/parasitics/SS.spef' ideal
wait
for file in "${sessions[@]}"; do
  [[ -s $file.txt ]] || { echo "swing: the session of $file failed, see $file.log" >&2; exit 1; }
done

tclsh "$flow/swing_table.tcl" "$out" "${runs[@]}" >"$out/swing.txt" ||
  { cat "$out/swing.txt"; echo "swing: the tables failed" >&2; exit 1; }
cat "$out/swing.txt"
exit
}
