#!/usr/bin/env bash
# flow/vu/integrity.sh WORK: share of array cells on their planned sites after
# detailed placement, global routing and detailed routing with its fill cells
# (5_route.odb, the last database that holds the groups); INTEGRITY_RESULTS
# names the results folder under WORK for another block (vu's unless set)
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
results=$work/${INTEGRITY_RESULTS:-results/asap7/vu/base}
mkdir -p "$work/integrity"

for stage in 3_place 5_1_grt 5_route; do
  [[ -f $results/$stage.odb ]] || { echo "integrity: no $results/$stage.odb" >&2; exit 1; }
  script=$work/integrity/$stage.tcl
  cat >"$script" <<TCL
source $root/tcl/sdp.tcl
read_db $results/$stage.odb
puts "integrity: [sdp::integrity -out $work/integrity/$stage.txt]"
TCL
  openroad -no_init -no_splash -exit "$script" >"$work/integrity/$stage.log" 2>&1 ||
    { tail -n 20 "$work/integrity/$stage.log"; echo "integrity: $stage failed" >&2; exit 1; }
  [[ -s $work/integrity/$stage.txt ]] || { echo "integrity: $stage wrote no table" >&2; exit 1; }
  echo "$stage: $(grep '^all ' "$work/integrity/$stage.txt")"
done
