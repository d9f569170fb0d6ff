#!/usr/bin/env bash
# flow/lsu/dout_load.tcl on the small case of tests/cases/dout_load.tcl,
# first on estimated parasitics and bad inputs, then routed beside sign-off's
# own capacitance check on the same layout, parasitics and Liberty
set -euo pipefail
repo=${SDP_REPO:?SDP_REPO names the repository}
work=${SDP_TEST_WORK:?SDP_TEST_WORK names the test folder}/dout_load
rm -rf "$work"
mkdir -p "$work"
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
cells=$lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

SDP_CASE_DIR=$work openroad -no_init -no_splash -exit "$repo/tests/cases/dout_load.tcl" >"$work/case.log" 2>&1 ||
  { tail -n 20 "$work/case.log"; echo "FAIL: the case was not built"; exit 1; }
awk '/^\*D_NET dout\[0\] /{skip = 1} skip && /^\*END/{skip = 0; next} !skip' "$work/far.spef" >"$work/partial.spef"
grep -q '^\*D_NET dout\[1\] ' "$work/partial.spef" && ! grep -q '^\*D_NET dout\[0\] ' "$work/partial.spef" ||
  { echo "FAIL: partial.spef was not cut"; exit 1; }

failures=0
source "$repo/tests/lib/steps.sh"
check() {
  local name=$1 odb=$2 spef=$3 libs=$4
  rm -f "$work/$name.txt"
  set +e
  JUDGE_ODB=$work/$odb JUDGE_SPEF=$work/$spef JUDGE_LIBS=$libs JUDGE_OUT=$work/$name.txt \
    openroad -no_init -no_splash -exit "$repo/flow/lsu/dout_load.tcl" >"$work/$name.log" 2>&1
  status=$?
  set -e
}

# estimated parasitics
check near dout_load.odb near.spef "$cells $sram"
pins=$(figure near dout_pins)
load=$(figure near dout_load_pf)
over=$(figure near dout_over)
if [[ $status -eq 0 && $pins == 64 && $over == 0 ]] && awk -v x="$load" 'BEGIN { exit !(x > 0 && x < 0.064) }'; then
  expect near ok "status 0, $pins pins, worst $load pF, $over over"
else
  expect near bad "status $status, pins '$pins', worst '$load', over '$over' (want 64 pins below 0.064 pF, none over)"
fi

check far dout_load.odb far.spef "$cells $sram"
load=$(figure far dout_load_pf)
over=$(figure far dout_over)
worst=$(awk 'NR == 2 { print $1, $NF }' "$work/far.rpt" 2>/dev/null || true)
if [[ $status -eq 0 && $over == 1 && $worst == "g_bank[0].u_sram/A_DOUT[0] over" ]] && awk -v x="$load" 'BEGIN { exit !(x > 0.064) }'; then
  expect far ok "status 0, worst $load pF at $worst, $over over"
else
  expect far bad "status $status, worst '$load' at '$worst', over '$over' (want A_DOUT[0] alone over 0.064 pF)"
fi

for bad in "nosram nosram.odb near.spef $cells $sram" \
           "unloaded unloaded.odb near.spef $cells $sram" \
           "nospef dout_load.odb missing.spef $cells $sram" \
           "partial dout_load.odb partial.spef $cells $sram" \
           "nocells dout_load.odb far.spef $sram" \
           "nosramlib dout_load.odb far.spef $cells"; do
  read -r name odb spef libs <<<"$bad"
  check "$name" "$odb" "$spef" "$libs"
  if [[ $status -ne 0 && ! -e $work/$name.txt ]] && grep -q 'dout_load: ' "$work/$name.log"; then
    expect "$name" ok "fails: $(grep -o 'dout_load: .*' "$work/$name.log" | head -n 1)"
  else
    expect "$name" bad "status $status, figures $(test -e "$work/$name.txt" && echo written || echo absent) (want a failure)"
  fi
done

# sign-off on the routed case, from the test folder as its root
cat >"$work/dout_load.limits.toml" <<'EOF'
kind = "block"
kit = "ihp-sg13g2"
cells = 4

[[timing.clock]]
name = "*"
period_ns = 10
uncertainty_ns = [0.05, 0.1]

[[timing.port]]
name = "*"
input_ns = [0.1, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10
EOF
cat >"$work/dout_load.json" <<'EOF'
{"top": "dout_load", "files": ["dout_load.v"], "inc": [], "clocks": [{"port": "clk", "period_ns": 10}],
 "reset": null, "bench": null, "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"], "platform": "ihp-sg13g2",
 "flow": {"sdc": ["dout_load.sdc"]}}
EOF
cat >"$work/dout_load.sdc" <<'EOF'
create_clock -name clk -period 10 [get_ports clk]
set_output_delay -max 2.0 -clock clk [all_outputs]
set_output_delay -min 0.0 -clock clk [all_outputs]
set_max_capacitance 0.6 [current_design]
EOF
cat >"$work/unlisted.toml" <<'EOF'
include = "dout_load.limits.toml"
design = "dout_load.json"

[files]
synth = "dout_load.v"
odb = "routed.odb"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["dout_load.sdc"]
EOF
cat "$work/unlisted.toml" - >"$work/listed.toml" <<'EOF'

[[timing.macro_pin]]
name = ["g_bank*.u_sram/A_DOUT*"]
reason = "held to the design limit of the SDC"
EOF

for config in unlisted listed; do
  set +e
  (cd "$work" && signoff run $config.toml --only electrical --out signoff-$config -j 2 >signoff-$config.log 2>&1)
  set -e
  item=$(tclsh <<EOF 2>&1
package require json
set channel [open $work/signoff-$config/report.json]
set report [json::json2dict [read \$channel]]
close \$channel
foreach item [dict get \$report checks electrical items] {
  if {[dict get \$item name] eq "capacitance/func/slow_1p08V_125C"} { puts "[dict get \$item status]: [dict get \$item text]" }
}
EOF
)
  want="fail: 1 pins over; worst g_bank\[0\].u_sram/A_DOUT\[0\] * fF (at most 64)"
  [[ $config == listed ]] && want="pass: 0 pins over; worst g_bank\[0\].u_sram/A_DOUT\[0\] * fF (at most 600)"
  if [[ $item == $want ]]; then
    expect signoff-$config ok "$item"
  else
    expect signoff-$config bad "slow capacitance item '$item' (want '$want')"
  fi
done

for corner in slow_1p08V_125C fast_1p32V_m40C; do
  timing=$work/signoff-unlisted
  libs=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$timing/timing/func/$corner/sta.tcl" 2>/dev/null | tr -d '"')
  cap=$(awk '$1 == "g_bank[0].u_sram/A_DOUT[0]" { print $3; exit }' "$timing/timing/func/$corner/max_capacitance.rpt" 2>/dev/null || true)
  check "routed-$corner" "signoff-unlisted/layout/final.odb" "signoff-unlisted/parasitics/$corner.spef" "$libs"
  load=$(figure "routed-$corner" dout_load_pf)
  over=$(figure "routed-$corner" dout_over)
  if [[ $status -eq 0 && $over == 1 && -n $cap ]] && awk -v pf="$load" -v ff="$cap" 'BEGIN { exit !(ff > 64 && pf * 1000 > ff - 0.05 && pf * 1000 < ff + 0.05) }'; then
    expect "routed-$corner" ok "worst $load pF, sign-off's $cap fF, $over over"
  else
    expect "routed-$corner" bad "status $status, worst '$load' pF, over '$over', sign-off's '$cap' fF (want the same load, over 64 fF)"
  fi
done

if [[ $failures -ne 0 ]]; then
  echo "dout_load: $failures steps failed"
  exit 1
fi
echo "dout_load: all steps passed"
