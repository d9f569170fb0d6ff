#!/usr/bin/env bash
# flow.sh start WORK
# flow.sh figures WORK
# flow.sh down WORK START_ODB START_DIR CONFIG [GUARD]
# flow.sh sdp WORK START_ODB SDP_CONFIG
#
# LSU_NETLIST (first unless set) picks the parameter set and measurement
# record under flow/lsu. A stage runs again only when the digest of its
# inputs differs from the one in its stamp, or an output no longer matches
# the digest recorded there. Dates are never compared.
set -euo pipefail

# under make -j the flow's own make would inherit the job server and run the
# do- targets of one stage side by side
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
flow=$root/flow/lsu
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"

netlist=${LSU_NETLIST:-first}
params=$flow/$netlist/params.mk
record=$flow/$netlist/measure.mk
[[ -f $params ]] || { echo "flow.sh: no parameter set $params" >&2; exit 2; }
[[ -f $record ]] || { echo "flow.sh: no measurement record $record" >&2; exit 2; }
period=$(sed -n 's/^export LSU_CLOCK_PERIOD = \([0-9.]*\)$/\1/p' "$record")
[[ -n $period ]] || { echo "flow.sh: no LSU_CLOCK_PERIOD in $record" >&2; exit 2; }

command=$1
work=$(mkdir -p "$2" && cd "$2" && pwd)
shift 2
results=$work/results/ihp-sg13g2/lsu/base
logs=$work/logs/ihp-sg13g2/lsu/base
mkdir -p "$work/stamps"

# settings enter the stamps; paths do not. The record enters by its period
# alone, so that writing the chosen repair configuration into it later
# leaves the frozen start as it is.
settings=(NUM_CORES="${NUM_CORES:-4}" LSU_NETLIST="$netlist")
make_args=(DESIGN_CONFIG="$flow/config.mk" WORK_HOME="$work" FLOW_VARIANT=base LSU_FLOW="$flow")
tools="$(openroad -version 2>&1 | head -1) $(yosys -V 2>&1 | head -1)"
clock="clock period $period"

digest() {
  local file
  for file in "$@"; do
    [[ -f $file ]] || { echo "flow.sh: missing input $file" >&2; return 1; }
    printf '%s %s\n' "${file#"$root"/}" "$(sha256sum <"$file" | cut -d' ' -f1)"
  done
}

# stage NAME "INPUT FILES" "OUTPUT FILES" ORFS-TARGETS...
stage() {
  local name=$1 inputs=$2 outputs=$3
  shift 3
  local stamp=$work/stamps/$name key start
  # shellcheck disable=SC2086
  key=$( { echo "$tools"; echo "$clock"; echo "${settings[*]}"; digest $inputs; } | sha256sum | cut -d' ' -f1)
  if [[ -f $stamp && $(head -1 "$stamp") == "$key" ]] &&
     (cd "$results" && tail -n +2 "$stamp" | sha256sum --check --status 2>/dev/null); then
    echo "$name: up to date"
    return
  fi
  rm -f "$stamp"
  echo "$name: running $*"
  start=$(date +%s)
  make -f "$FLOW_HOME/Makefile" -C "$work" "${make_args[@]}" "${settings[@]}" "$@" >>"$work/make.log" 2>&1 ||
    { echo "$name: failed, see $work/make.log and $logs" >&2; return 1; }
  echo "$name: $(( $(date +%s) - start )) s"
  # shellcheck disable=SC2086
  { echo "$key"; (cd "$results" && sha256sum $outputs); } >"$stamp.new"
  mv "$stamp.new" "$stamp"
}

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library that
# counts in pF, which stops repair at placement (RSZ-0169). The flow reads
# run-time copies with the 0.064 pF that their delay tables reach.
views() {
  local corner
  mkdir -p "$work/views"
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do
    sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' \
      "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$corner.lib" \
      >"$work/views/RM_IHPSG13_1P_256x64_c2_bm_bist_$corner.lib"
    grep -q 'max_capacitance  : "0.064"' "$work/views/RM_IHPSG13_1P_256x64_c2_bm_bist_$corner.lib" ||
      { echo "flow.sh: the SRAM view for $corner no longer has the limit that views() mends" >&2; return 1; }
  done
}

flow_files="$flow/config.mk $params $flow/func.sdc $flow/common.sdc $flow/ports.sdc $flow/setRC.tcl"

start() {
  local rtl
  rtl=$(sed "s#^#$root/rtl/lsu/#" "$root/rtl/lsu/lsu.f" | tr '\n' ' ')

  rm -f "$results/clock_period.txt"
  stage synth "$root/rtl/lsu/lsu.f $rtl $flow_files" "1_2_yosys.v 1_synth.odb 1_synth.sdc" \
    do-yosys-canonicalize do-yosys do-1_synth
  stage floorplan "$work/stamps/synth $flow_files $flow/tracks.tcl $flow/fastroute.tcl $flow/macros.tcl \
    $flow/tapcell.tcl $flow/pdn.tcl" "2_floorplan.odb 2_floorplan.sdc" \
    do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
    do-2_floorplan do-2_floorplan.sdc
  stage place "$work/stamps/floorplan $flow_files" "3_3_place_gp.odb" \
    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

  (cd "$results" && sha256sum 3_3_place_gp.odb) >"$work/start.sha256"
  cat "$work/start.sha256"
}

# estimated slack of the start at both corners, ideal clocks
figures() {
  local key
  key=$(digest "$work/stamps/place" "$root/flow/vu/start_figures.tcl" "$flow/in_ps.tcl" $flow_files | sha256sum)
  if [[ -f $work/stamps/figures && $(cat "$work/stamps/figures") == "$key" ]]; then
    echo "figures: up to date"
    return
  fi
  local corner libs pid failed=0
  local -a pids=()
  for corner in slow fast; do
    libs=$(make -s -f "$FLOW_HOME/Makefile" "${make_args[@]}" "${settings[@]}" "print-${corner^^}_LIB_FILES" |
           sed -n "s/^${corner^^}_LIB_FILES: //p")
    START_ODB=$results/3_3_place_gp.odb START_SDC=$flow/func.sdc START_LIBS=$libs \
      START_OUT=$work/figures.func.$corner.txt VU_FLOW=$flow LSU_FLOW=$flow LSU_NETLIST=$netlist \
      PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 LSU_PS_SCRIPT=$root/flow/vu/start_figures.tcl \
      openroad -no_init -no_splash -threads 2 -exit "$flow/in_ps.tcl" \
      >"$work/figures.func.$corner.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do wait "$pid" || failed=1; done
  [[ $failed == 0 ]] || { echo "figures: a session failed, see $work/figures.*.log" >&2; return 1; }
  for corner in slow fast; do
    [[ -s $work/figures.func.$corner.txt ]] ||
      { echo "figures: func at $corner failed, see $work/figures.func.$corner.log" >&2; return 1; }
    sed "s/^/func $corner /" "$work/figures.func.$corner.txt"
  done | tee "$work/figures.txt"
  echo "$key" >"$work/stamps/figures"
}

down() {
  local start_odb=$1 start_dir=$2 config=$3 guard=${4:-}
  local route_hooks="" final_hooks=""
  local repair=$flow/repair/$config.mk
  [[ -f $repair ]] || { echo "flow.sh: no repair configuration $repair" >&2; return 1; }
  make_args+=(LSU_REPAIR_FILE="$repair")
  local hooks="$root/flow/vu/hooks/guard.tcl $flow/hooks/pre_grt.tcl $flow/hooks/post_cts.tcl"
  hooks+=" $flow/hooks/chains.tcl $flow/hooks/post_grt.tcl"
  hooks+=" $root/flow/vu/hooks/final_corners.tcl $repair"
  if [[ -n $guard ]]; then
    guard=$(cd "$(dirname "$guard")" && pwd)/$(basename "$guard")
    make_args+=(VU_GUARD="$guard")
    hooks+=" $guard"
    # detailed routing legalizes its antenna diodes by detailed placement and
    # the fill cells end in check_placement, so both source the guard hook
    # too; the guarded route stage lists the hook once more, so that a route
    # made before it was sourced there is made again
    make_args+=(PRE_DETAIL_ROUTE_TCL="$root/flow/vu/hooks/guard.tcl" PRE_FILLCELL_TCL="$root/flow/vu/hooks/guard.tcl")
    route_hooks="$root/flow/vu/hooks/guard.tcl"
    # the final stage takes the tool's groups and regions off the design
    # before it writes 6_final.odb and 6_final.def (sdp::release_arrays)
    make_args+=(PRE_FINAL_REPORT_TCL="$root/flow/vu/hooks/release.tcl")
    final_hooks="$root/flow/vu/hooks/release.tcl"
  fi

  # the start database, its SDC and the synthesized netlist
  mkdir -p "$results"
  local source_results=$start_dir/results/ihp-sg13g2/lsu/base
  local imported="$start_odb $source_results/2_floorplan.sdc $source_results/1_2_yosys.v"
  local key
  # shellcheck disable=SC2086
  key=$(digest $imported | sed "s#^$start_dir/##" | sha256sum | cut -d' ' -f1)
  if [[ ! -f $work/stamps/import || $(head -1 "$work/stamps/import") != "$key" ]]; then
    rm -rf "$work/stamps"/* "$results"/* "$work/logs" "$work/reports" "$work/objects"
    cp "$start_odb" "$results/3_3_place_gp.odb"
    cp "$source_results/2_floorplan.sdc" "$source_results/1_2_yosys.v" "$results/"
    { echo "$key"; (cd "$results" && sha256sum 3_3_place_gp.odb 2_floorplan.sdc 1_2_yosys.v); } \
      >"$work/stamps/import"
  fi

  stage place "$work/stamps/import $flow_files $hooks" "3_place.odb 3_place.sdc" \
    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
  stage cts "$work/stamps/place $flow_files $hooks" "4_cts.odb 4_cts.sdc" \
    do-4_1_cts do-4_cts
  stage grt "$work/stamps/cts $flow_files $hooks" "5_1_grt.odb 5_1_grt.sdc" \
    do-5_1_grt
  stage route "$work/stamps/grt $flow_files $hooks $route_hooks" "5_route.odb 5_route.sdc" \
    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
  stage final "$work/stamps/route $flow_files $hooks $final_hooks" "6_final.odb 6_final.def 6_final.gds" \
    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

  # the GDS holds the time it was written, so it has no digest here
  (cd "$results" && sha256sum [3-6]_*.odb 6_final.def 6_final.v) >"$work/digests.sha256"
  echo "$(basename "$work"): stage databases in $results"
}

# sdp on a start database into WORK/sdp; the run is redone when the start,
# the configuration or its files, the front end or the engine's sources change
sdp() {
  local start_odb=$1 config=$2
  local out=$work/sdp
  local engine=${SDP_ENGINE:-$root/build/cmake/engine/sdp-engine}
  [[ -x $engine ]] || { echo "flow.sh: no engine at $engine, run make engine" >&2; return 1; }
  local files key
  files=$(ls "$root"/tcl/*.tcl "$root"/engine/src/* "$root"/engine/CMakeLists.txt)
  # shellcheck disable=SC2086
  key=$( { echo "$tools"; echo "$clock"; echo "${settings[*]}"; digest "$start_odb" "$config" $flow_files $files |
           sed "s#^$work/##"; } | sha256sum | cut -d' ' -f1)
  if [[ -f $out/stamp && $(head -1 "$out/stamp") == "$key" && -f $out/3_3_place_gp_sdp.odb ]] &&
     (cd "$out" && tail -n +2 "$out/stamp" | sha256sum --check --status 2>/dev/null); then
    echo "sdp: up to date"
    return
  fi
  rm -rf "$out"
  mkdir -p "$out"
  echo "sdp: running on $start_odb with $config"
  SDP_START_ODB=$start_odb SDP_CONFIG=$config SDP_OUT=$out/sdp SDP_RESULT_ODB=$out/3_3_place_gp_sdp.odb \
    SDP_ENGINE=$engine PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 NUM_CORES="${NUM_CORES:-4}" \
    LSU_FLOW=$flow LSU_NETLIST=$netlist LSU_VIEWS=$work/views \
    openroad -no_init -no_splash -exit "$root/tcl/run_sdp.tcl" >"$out/sdp.log" 2>&1 ||
    { tail -n 20 "$out/sdp.log"; echo "sdp: failed, see $out/sdp.log" >&2; return 1; }
  grep -E '^(sdp|run_sdp):' "$out/sdp.log" || true
  { echo "$key"; (cd "$out" && sha256sum 3_3_place_gp_sdp.odb); } >"$out/stamp"
}

main() {
  views
  case $command in
    start) start "$@" ;;
    figures) figures ;;
    down) down "$@" ;;
    sdp) sdp "$@" ;;
    *) echo "usage: flow.sh start|figures|down|sdp WORK ..." >&2; return 2 ;;
  esac
}

# one line, so that bash has read all of it before it runs
main "$@"; exit
