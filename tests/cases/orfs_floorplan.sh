#!/bin/bash
# stock floorplan of the tiny block: floorplan.sh KIT WORK
set -euo pipefail
kit=$1
work=$2
cases=$(cd "$(dirname "$0")" && pwd)
platform=$(sed -n 's/^export PLATFORM *= *//p' "$cases/orfs/$kit/config.mk")
nickname=$(sed -n 's/^export DESIGN_NICKNAME *= *//p' "$cases/orfs/$kit/config.mk")

rm -rf "$work"
mkdir -p "$work"
export TESTS_CASES=$cases
export TMPDIR=/tmp
if ! make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$cases/orfs/$kit/config.mk" \
    WORK_HOME="$work" NUM_CORES=2 floorplan > "$work/make.log" 2>&1; then
  tail -20 "$work/make.log"
  echo "stock floorplan for $kit failed, see $work/make.log"
  exit 1
fi
result=$work/results/$platform/$nickname/base/2_floorplan.odb
if [ ! -f "$result" ]; then
  echo "stock floorplan for $kit wrote no $result"
  exit 1
fi
ln -sf "$result" "$work/floorplan.odb"
echo "stock floorplan for $kit: $result"
