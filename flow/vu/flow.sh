#!/usr/bin/env bash
# flow.sh start WORK [VAR=VALUE...]
# flow.sh figures WORK
# flow.sh down WORK START_ODB START_DIR CONFIG [GUARD]
# flow.sh sdp WORK START_ODB SDP_CONFIG
#
# A stage runs again only when the digest of its inputs differs from the one
# in its stamp, or an output no longer matches the digest recorded there.
# Dates are never compared, because build/ can outlive the checkout.
set -euo pipefail

# under make -j the flow's own make would inherit the job server and run the
# do- targets of one stage side by side, which copy each other's results
unset MAKEFLAGS MFLAGS MAKELEVEL

root=$(cd "$(dirname "$0")/../.." && pwd)
flow=$root/flow/vu
: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"

command=$1
work=$(mkdir -p "$2" && cd "$2" && pwd)
shift 2
results=$work/results/asap7/vu/base
mkdir -p "$work/stamps"

# settings enter the stamps; paths do not, so a copied folder or a checkout
# in another place keeps its stages
settings=(NUM_CORES="${NUM_CORES:-7}")
make_args=(DESIGN_CONFIG="$flow/config.mk" WORK_HOME="$work" FLOW_VARIANT=base VU_FLOW="$flow")
tools="$(openroad -version 2>&1 | head -1) $(yosys -V 2>&1 | head -1)"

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
  local stamp=$work/stamps/$name key
  # shellcheck disable=SC2086
  key=$( { echo "$tools"; echo "${settings[*]}"; digest $inputs; } | sha256sum | cut -d' ' -f1)
  if [[ -f $stamp && $(head -1 "$stamp") == "$key" ]] &&
     (cd "$results" && tail -n +2 "$stamp" | sha256sum --check --status 2>/dev/null); then
    echo "$name: up to date"
    return
  fi
  rm -f "$stamp"
  echo "$name: running $*"
  make -f "$FLOW_HOME/Makefile" -C "$work" "${make_args[@]}" "${settings[@]}" "$@" >>"$work/make.log" 2>&1 ||
    { echo "$name: failed, see $work/make.log and $work/logs/asap7/vu/base" >&2; return 1; }
  # shellcheck disable=SC2086
  { echo "$key"; (cd "$results" && sha256sum $outputs); } >"$stamp.new"
  mv "$stamp.new" "$stamp"
}

flow_files="$flow/config.mk $flow/func.sdc $flow/common.sdc $flow/ports.sdc $flow/setRC.tcl"

start() {
  settings+=("$@")
  local rtl
  rtl=$(sed "s#^#$root/rtl/vu/#" "$root/rtl/vu/vu.f" | tr '\n' ' ')

  rm -f "$results/clock_period.txt"
  stage synth "$root/rtl/vu/vu.f $rtl $flow_files" "1_2_yosys.v 1_synth.odb 1_synth.sdc" \
    do-yosys-canonicalize do-yosys do-1_synth
  stage floorplan "$work/stamps/synth $flow_files $flow/macros.tcl $flow/pdn.tcl" \
    "2_floorplan.odb 2_floorplan.sdc" \
    do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
    do-2_floorplan do-2_floorplan.sdc
  stage place "$work/stamps/floorplan $flow_files" "3_3_place_gp.odb" \
    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

  (cd "$results" && sha256sum 3_3_place_gp.odb) >"$work/start.sha256"
  cat "$work/start.sha256"
}

# estimated slack of the start in every mode at both corners, ideal clocks
figures() {
  local key
  key=$(digest "$work/stamps/place" "$flow/start_figures.tcl" $flow_files "$flow/hostclk.sdc" | sha256sum)
  if [[ -f $work/stamps/figures && $(cat "$work/stamps/figures") == "$key" ]]; then
    echo "figures: up to date"
    return
  fi
  local corner mode libs pid failed=0
  local -a pids=()
  for corner in slow fast; do
    libs=$(make -s -f "$FLOW_HOME/Makefile" "${make_args[@]}" "${settings[@]}" "print-${corner^^}_LIB_FILES" |
           sed -n "s/^${corner^^}_LIB_FILES: //p")
    for mode in func hostclk; do
      START_ODB=$results/3_3_place_gp.odb START_SDC=$flow/$mode.sdc START_LIBS=$libs \
        START_OUT=$work/figures.$mode.$corner.txt VU_FLOW=$flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        openroad -no_init -no_splash -threads 2 -exit "$flow/start_figures.tcl" \
        >"$work/figures.$mode.$corner.log" 2>&1 &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do wait "$pid" || failed=1; done
  [[ $failed == 0 ]] || { echo "figures: a session failed, see $work/figures.*.log" >&2; return 1; }
  for mode in func hostclk; do
    for corner in slow fast; do
      [[ -s $work/figures.$mode.$corner.txt ]] ||
        { echo "figures: $mode at $corner failed, see $work/figures.$mode.$corner.log" >&2; return 1; }
      sed "s/^/$mode $corner /" "$work/figures.$mode.$corner.txt"
    done
  done | tee "$work/figures.txt"
  echo "$key" >"$work/stamps/figures"
}

down() {
  local start_odb=$1 start_dir=$2 config=$3 guard=${4:-}
  local route_hooks="" final_hooks=""
  local repair=$flow/repair/$config.mk
  [[ -f $repair ]] || { echo "flow.sh: no repair configuration $repair" >&2; return 1; }
  make_args+=(VU_REPAIR="$repair")
  local hooks="$flow/hooks/guard.tcl $flow/hooks/pre_cts.tcl $flow/hooks/post_cts.tcl"
  hooks+=" $flow/hooks/final_corners.tcl $repair"
  if [[ -n $guard ]]; then
    guard=$(cd "$(dirname "$guard")" && pwd)/$(basename "$guard")
    make_args+=(VU_GUARD="$guard")
    hooks+=" $guard"
    # detailed routing legalizes its antenna diodes by detailed placement and
    # the fill cells end in check_placement, so both source the guard hook
    # too; the guarded route stage lists the hook once more, so that a route
    # made before it was sourced there is made again
    make_args+=(PRE_DETAIL_ROUTE_TCL="$flow/hooks/guard.tcl" PRE_FILLCELL_TCL="$flow/hooks/guard.tcl")
    route_hooks="$flow/hooks/guard.tcl"
    # the final stage takes the tool's groups and regions off the design
    # before it writes 6_final.odb and 6_final.def (sdp::release_arrays)
    make_args+=(PRE_FINAL_REPORT_TCL="$flow/hooks/release.tcl")
    final_hooks="$flow/hooks/release.tcl"
  fi

  # the start database, its SDC and the synthesized netlist
  mkdir -p "$results"
  local source_results=$start_dir/results/asap7/vu/base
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
  key=$( { echo "$tools"; echo "${settings[*]}"; digest "$start_odb" "$config" $flow_files $flow/hostclk.sdc $files |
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
    SDP_ENGINE=$engine PLATFORM_DIR=$FLOW_HOME/platforms/asap7 NUM_CORES="${NUM_CORES:-7}" \
    openroad -no_init -no_splash -exit "$root/tcl/run_sdp.tcl" >"$out/sdp.log" 2>&1 ||
    { tail -n 20 "$out/sdp.log"; echo "sdp: failed, see $out/sdp.log" >&2; return 1; }
  grep -E '^(sdp|run_sdp):' "$out/sdp.log" || true
  { echo "$key"; (cd "$out" && sha256sum 3_3_place_gp_sdp.odb); } >"$out/stamp"
}

main() {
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
