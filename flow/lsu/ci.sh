#!/usr/bin/env bash
# ci.sh [WORK]: reduced lsu through global placement into WORK/start, then
# its estimated setup slack and its constraints by signoff --early
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/ci-lsu}
start=$(date +%s)
export LSU_NETLIST=ci NUM_CORES=${NUM_CORES:-4}
flow/lsu/flow.sh start "$work/start"
echo "lsu-ci: placed in $(( $(date +%s) - start )) s"
failed=0

# The reduced start meets its clock at both corners with ideal clocks, so a
# negative setup slack here is a fault in the constraints or the flow.
flow/lsu/flow.sh figures "$work/start" >/dev/null
figures=$work/start/figures.txt
grep ' setup_wns_ps ' "$figures" || true
if ! awk '$3 == "setup_wns_ps" {
       seen++
       if ($4 !~ /^-?[0-9]+(\.[0-9]+)?$/ || $4 < 0) bad = bad " " $1 "/" $2 " " $4
     }
     END { exit !(seen == 2 && bad == "") }' "$figures"; then
  echo "lsu-ci: the start does not meet its clock at both corners" >&2
  failed=1
fi

set +e
signoff run signoff/lsu-ci.toml -D build="$work" \
  --early "$work/start/results/ihp-sg13g2/lsu/base/3_3_place_gp.odb" >"$work/early.log" 2>&1
status=$?
set -e
tail -n 30 "$work/early.log"
verdict=$(tail -n 1 "$work/early.log")
if [[ $status -ne 0 || $verdict != "SIGNOFF PARTIAL"* ]]; then
  echo "lsu-ci: signoff --early did not pass ($verdict, exit $status)" >&2
  failed=1
fi

[[ $failed == 0 ]] || exit 1
echo "lsu-ci: passed in $(( $(date +%s) - start )) s"
