#!/usr/bin/env bash
set -euo pipefail
repo=${SDP_REPO:?SDP_REPO names the repository}
work=${SDP_TEST_WORK:?SDP_TEST_WORK names the test folder}/judge_counts
rm -rf "$work"
mkdir -p "$work"
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
cells=$lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
pin='g_bank[0].u_sram/A_DOUT[0]'

failures=0
source "$repo/tests/lib/steps.sh"
constrain() {
  echo "create_clock -name clk -period 10 [get_ports clk]" >"$work/$1.sdc"
  if [[ -n ${2:-} ]]; then
    echo "set_max_capacitance $2 [current_design]" >>"$work/$1.sdc"
  fi
}
judge() {
  local name=$1 spef=$2 libs=$3
  set +e
  JUDGE_ODB=$work/dout_load.odb JUDGE_SPEF=$work/$spef JUDGE_LIBS=$libs JUDGE_SDC=$name.sdc \
    JUDGE_ROOT=$work JUDGE_OUT=$work/$name.txt \
    openroad -no_init -no_splash -threads 2 -exit "$repo/flow/judge/timing.tcl" >"$work/$name.log" 2>&1
  status=$?
  set -e
}

# case
if SDP_CASE_DIR=$work openroad -no_init -no_splash -exit "$repo/tests/cases/dout_load.tcl" >"$work/case.log" 2>&1 &&
   grep -q '^\*D_NET dout\[0\] ' "$work/far.spef"; then
  expect case ok "dout_load.odb and far.spef built"
else
  expect case bad "the case was not built"
  echo "judge_counts: 1 steps failed"
  exit 1
fi

# liberty copies
# The kit writes the A_DOUT limit as 6.4e-14 in a library that counts in pF,
# which fails every loaded pin, so the copy drops it and the SDC limit governs.
grep -Ev '^\s*max_capacitance\s*:\s*"6\.4e-14"' "$sram" >"$work/sram.lib" || true
limitless='^\s*(max_capacitance|max_transition|default_max_[a-z_]+)\s*:'
grep -Ev "$limitless" "$cells" >"$work/cells_bare.lib" || true
grep -Ev "$limitless" "$sram" >"$work/sram_bare.lib" || true
capless='^\s*(max_capacitance|default_max_capacitance)\s*:'
grep -Ev "$capless" "$cells" >"$work/cells_capless.lib" || true
grep -Ev "$capless" "$sram" >"$work/sram_capless.lib" || true
if [[ $(diff "$sram" "$work/sram.lib" | grep -c '^<') == 1 ]] &&
   ! grep -Eq 'max_capacitance|max_transition|default_max' "$work/cells_bare.lib" "$work/sram_bare.lib" &&
   ! grep -Eq 'max_capacitance' "$work/cells_capless.lib" "$work/sram_capless.lib" &&
   grep -q 'max_transition' "$work/cells_capless.lib"; then
  expect liberty ok "copies written"
else
  expect liberty bad "the Liberty copies do not have the limits removed as intended"
fi

# load of A_DOUT[0] on far.spef
cat >"$work/probe.tcl" <<'EOF'
suppress_message STA 1212
foreach lib $::env(JUDGE_LIBS) { read_liberty $lib }
read_db $::env(JUDGE_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(JUDGE_SPEF)] 1]
read_spef $::env(JUDGE_SPEF)
sta::set_path_divider /
puts "load_pf [format %.7f [expr {1e12 * [[get_nets {dout[0]}] capacitance [sta::cmd_scene] max]}]]"
if {[info exists ::env(JUDGE_SDC)]} {
  source $::env(JUDGE_SDC)
  puts "opensta_count [sta::max_capacitance_violation_count]"
}
EOF
probe() {
  local name=$1
  shift
  set +e
  env "$@" JUDGE_ODB="$work/dout_load.odb" JUDGE_SPEF="$work/far.spef" JUDGE_LIBS="$cells $work/sram.lib" \
    openroad -no_init -no_splash -exit "$work/probe.tcl" >"$work/$name.log" 2>&1
  status=$?
  set -e
}
probe load
load=$(awk '$1 == "load_pf" { print $2 }' "$work/load.log")
if [[ $status -eq 0 ]] && awk -v x="$load" 'BEGIN { exit !(x > 0.01 && x < 1) }'; then
  expect load ok "$pin carries $load pF"
else
  expect load bad "status $status, load '$load' pF"
  echo "judge_counts: $failures steps failed"
  exit 1
fi

# limits around the load
for step in "over_0.5fF -0.0005 1" "under_0.5fF 0.0005 0" "over_2fF -0.002 1"; do
  read -r name offset want <<<"$step"
  limit=$(awk -v x="$load" -v d="$offset" 'BEGIN { printf "%.7f", x + d }')
  constrain "$name" "$limit"
  judge "$name" far.spef "$cells $work/sram.lib"
  listing=$work/$name.max_capacitance.rpt
  count=$(figure "$name" capacitance_violations)
  slews=$(figure "$name" slew_violations)
  violated=$(grep -c '(VIOLATED)$' "$listing" 2>/dev/null || true)
  named=$(awk '/\(VIOLATED\)$/ { print $1 }' "$listing" 2>/dev/null | paste -sd ' ' || true)
  slack=$(awk -v pin="$pin" '$1 == pin { print $4 }' "$listing" 2>/dev/null || true)
  fits=no
  if [[ -n $slack ]] && awk -v s="$slack" -v d="$offset" 'BEGIN { exit !(s - d < 0.00002 && d - s < 0.00002) }'; then
    fits=yes
  fi
  detail="status $status, capacitance_violations '$count', slew_violations '$slews', VIOLATED '$named', $pin slack '$slack' pF at limit $limit pF"
  if [[ $status -eq 0 && $count == "$want" && $violated == "$want" && $fits == yes && $slews =~ ^[0-9]+$ &&
        -s $work/$name.max_slew.rpt ]] &&
     { [[ $want == 0 && -z $named ]] || [[ $want == 1 && $named == "$pin" ]]; }; then
    expect "$name" ok "$detail"
  else
    expect "$name" bad "$detail (want $want VIOLATED, $pin $offset pF)"
  fi

  # OpenSTA's own count, shown only
  if [[ $name == over_0.5fF ]]; then
    probe opensta JUDGE_SDC="$work/$name.sdc"
    opensta=$(awk '$1 == "opensta_count" { print $2 }' "$work/opensta.log")
    if [[ $status -eq 0 && $opensta =~ ^[0-9]+$ ]]; then
      expect opensta ok "sta::max_capacitance_violation_count gives $opensta at limit $limit pF"
    else
      expect opensta bad "status $status, count '$opensta'"
    fi
  fi
done

# no checked pin
constrain no_limits
judge no_limits far.spef "$work/cells_bare.lib $work/sram_bare.lib"
if [[ $status -ne 0 ]] && grep -Eq 'timing: .*max_(slew|capacitance)' "$work/no_limits.log" &&
   ! grep -Eq '^(slew|capacitance)_violations' "$work/no_limits.txt" 2>/dev/null; then
  expect no_limits ok "fails: $(grep -Eo 'timing: .*' "$work/no_limits.log" | head -n 1)"
else
  expect no_limits bad "status $status, counts $(grep -Ec '^(slew|capacitance)_violations' "$work/no_limits.txt" 2>/dev/null || true) (want an error naming the limit and no count)"
fi

constrain no_cap_limits
judge no_cap_limits far.spef "$work/cells_capless.lib $work/sram_capless.lib"
if [[ $status -ne 0 ]] && grep -q 'timing: .*max_capacitance' "$work/no_cap_limits.log" &&
   ! grep -q '^capacitance_violations' "$work/no_cap_limits.txt" 2>/dev/null; then
  expect no_cap_limits ok "fails: $(grep -o 'timing: .*' "$work/no_cap_limits.log" | head -n 1)"
else
  expect no_cap_limits bad "status $status, capacitance_violations '$(figure no_cap_limits capacitance_violations)' (want an error naming max_capacitance and no count)"
fi

# missing parasitics
constrain no_spef "$load"
judge no_spef missing.spef "$cells $work/sram.lib"
if [[ $status -ne 0 ]] && ! grep -q '^capacitance_violations' "$work/no_spef.txt" 2>/dev/null; then
  expect no_spef ok "fails with status $status"
else
  expect no_spef bad "status $status, capacitance_violations '$(figure no_spef capacitance_violations)' (want a failure)"
fi

if [[ $failures -ne 0 ]]; then
  echo "judge_counts: $failures steps failed"
  exit 1
fi
echo "judge_counts: all steps passed"
