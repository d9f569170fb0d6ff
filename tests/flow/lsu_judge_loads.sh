#!/usr/bin/env bash
# lsu-judge with the SRAM read data load check on the small case of
# tests/cases/dout_load.tcl. Sign-off and the timing sessions are stubs that
# hand the judge the case's layout, parasitics and Liberty, and the load
# check is the real one. make ends with status 2 on any failed recipe, so
# the steps tell failures apart by their messages.
set -euo pipefail
repo=${SDP_REPO:?SDP_REPO names the repository}
work=${SDP_TEST_WORK:?SDP_TEST_WORK names the test folder}/lsu_judge_loads
rm -rf "$work"
mkdir -p "$work/bin" "$work/case"
cd "$work"
ln -s "$repo/flow" flow
ln -s "$repo/signoff" signoff
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib

SDP_CASE_DIR=$work/case openroad -no_init -no_splash -exit "$repo/tests/cases/dout_load.tcl" >case/build.log 2>&1 ||
  { tail -n 20 case/build.log; echo "FAIL: the case was not built"; exit 1; }
awk '/^\*D_NET dout\[0\] /{skip = 1} skip && /^\*END/{skip = 0; next} !skip' case/far.spef >case/partial.spef

# a routed run made of placeholder files
run=$work/build/lsu-first/runs/x
results=$run/results/ihp-sg13g2/lsu/base
mkdir -p "$results" "$run/stamps" "$run/logs/ihp-sg13g2/lsu/base"
touch "$results/6_final.odb" "$results/6_final.gds" "$results/1_2_yosys.v"
echo "abc  6_final.def" >"$run/digests.sha256"
echo "abc  3_3_place_gp.odb" >"$run/stamps/import"
printf 'Final congestion report:\nTotal  100  10  10.00%%  0 / 0 / 0\n' >"$run/logs/ihp-sg13g2/lsu/base/5_1_grt.log"

# the sign-off stub passes every check and leaves the case's layout, the
# SPEF that $STUB_SPEF names and the kit's Liberty where the judge reads them
cat >bin/signoff <<EOF
#!/usr/bin/env bash
[[ \$1 == --version ]] && { echo "signoff stub"; exit 0; }
echo "signoff \$*" >>"\$STUB_LOG"
while [[ \$# -gt 0 ]]; do
  case \$1 in --only) check=\$2; shift ;; --out) out=\$2; shift ;; esac
  shift
done
mkdir -p "\$out"
figures='{}'
[[ \$check == placement ]] && figures='{"cell_area_um2": 100.0}'
echo "{\"checks\": {\"\$check\": {\"status\": \"pass\", \"items\": [], \"figures\": \$figures}}}" >"\$out/report.json"
[[ \$check == timing ]] || exit 0
mkdir -p "\$out/layout" "\$out/parasitics"
cp "$work/case/dout_load.odb" "\$out/layout/final.odb"
for corner in slow_1p08V_125C:slow_1p08V_125C fast_1p32V_m40C:fast_1p32V_m55C; do
  name=\${corner%%:*}
  cp "$work/case/\$STUB_SPEF.spef" "\$out/parasitics/\$name.spef"
  mkdir -p "\$out/timing/func/\$name"
  echo "set ::so::libs [list \"$lib/sg13g2_stdcell_\$name.lib\" \"$lib/RM_IHPSG13_1P_256x64_c2_bm_bist_\${corner#*:}.lib\"]" \
    >"\$out/timing/func/\$name/sta.tcl"
done
EOF

# the openroad stub writes clean figures for the timing sessions and runs
# every other script in the real openroad
cat >bin/openroad <<EOF
#!/usr/bin/env bash
if [[ " \$* " == *" flow/lsu/in_ps.tcl "* ]]; then
  for key in setup_tns_ps setup_wns_ps setup_violations hold_tns_ps hold_wns_ps hold_violations \\
             slew_violations capacitance_violations; do
    echo "\$key 0"
  done >"\$JUDGE_OUT"
  echo "Found 0 unannotated drivers." >"\${JUDGE_OUT%.txt}.parasitics.rpt"
  exit 0
fi
exec $(command -v openroad) "\$@"
EOF
chmod +x bin/signoff bin/openroad
export STUB_LOG=$work/stub.log PATH=$work/bin:$PATH

cat >figure.tcl <<'EOF'
package require json
set channel [open [lindex $argv 0]]
set figures [json::json2dict [read $channel]]
close $channel
set key [lindex $argv 1]
puts [expr {[dict exists $figures $key] ? [dict get $figures $key] : "none"}]
EOF
figure() {
  if [[ -f $run/figures.json ]]; then tclsh figure.tcl "$run/figures.json" "$1"; else echo "no figures.json"; fi
}

failures=0
step() {
  local name=$1 want_status=$2 want_text=$3 want_judged=$4
  : >"$STUB_LOG"
  set +e
  out=$(make --no-print-directory -f flow/lsu/lsu.mk lsu-judge RUN=x NETLIST=first LSU_BUILD="$work/build/lsu-first" 2>&1)
  status=$?
  set -e
  judged=$([[ -s $STUB_LOG ]] && echo yes || echo no)
  if [[ $status -ne $want_status || $out != *"$want_text"* || $judged != "$want_judged" ]]; then
    echo "FAIL $name: status $status (want $want_status), judged $judged (want $want_judged)"
    echo "$out" | sed 's/^/    /'
    failures=$((failures + 1))
    return 1
  fi
  echo "ok   $name: $(echo "$out" | grep -E '^(lsu-)?judge' | tail -n 1)"
}
want() {
  local name=$1 key=$2 value=$3 got
  got=$(figure "$key")
  if [[ $got != "$value" ]]; then
    echo "FAIL $name: $key is '$got', not '$value'"
    failures=$((failures + 1))
  fi
}

export STUB_SPEF=far
if step "a far load fails the judge" 2 "SRAM read data over 0.064 pF" yes; then
  want far func.slow.dout_over 1
  want far func.fast.dout_over 1
  want far func.slow.dout_pins 64
  want far unread ""
  grep -qx missed "$run/judge.stamp" || { echo "FAIL far: the stamp does not say missed"; failures=$((failures + 1)); }
fi
step "the failed run stays failed and is not judged again" 2 "up to date, SRAM read data over 0.064 pF" no || true

export STUB_SPEF=near
rm -f "$run/judge.stamp"
if step "near loads pass" 0 "lsu-judge" yes; then
  want near func.slow.dout_over 0
  want near func.fast.dout_over 0
  want near unread ""
fi
step "the passed run is up to date" 0 "lsu-judge x: up to date" no || true

export STUB_SPEF=partial
rm -f "$run/judge.stamp"
if step "no parasitics on A_DOUT[0] leaves no verdict" 2 "the load check failed" yes; then
  [[ ! -f $run/judge.stamp ]] || { echo "FAIL partial: a stamp was written"; failures=$((failures + 1)); }
  [[ $(figure unread) == *func.slow.loads* ]] || { echo "FAIL partial: unread does not name func.slow.loads"; failures=$((failures + 1)); }
fi

if [[ $failures -ne 0 ]]; then
  echo "lsu_judge_loads: $failures steps failed"
  exit 1
fi
echo "lsu_judge_loads: all steps passed"
