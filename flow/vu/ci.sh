#!/usr/bin/env bash
# ci.sh [WORK]: reduced vu through global placement, then its constraints and
# taps by signoff --early
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/vu/ci}
start=$(date +%s)
flow/vu/flow.sh start "$work" VU_SIZE=ci NUM_CORES="${NUM_CORES:-8}"
echo "vu-ci: placed in $(( $(date +%s) - start )) s"

set +e
signoff run signoff/vu-ci.toml --early "$work/results/asap7/vu/base/3_3_place_gp.odb" >"$work/early.log" 2>&1
status=$?
set -e
tail -n 30 "$work/early.log"
verdict=$(tail -n 1 "$work/early.log")
if [[ $status -ne 0 || $verdict != "SIGNOFF PARTIAL"* ]]; then
  echo "vu-ci: signoff --early did not pass ($verdict, exit $status)" >&2
  exit 1
fi
echo "vu-ci: passed in $(( $(date +%s) - start )) s"
