#!/usr/bin/env bash
# flow/common/same_design.sh A.odb B.odb OUT: A and B hold the same design
# when the tool's design digest and the written DEF of each are equal (R23).
# Exit 0 when equal, 1 on a difference, 2 when either cannot be read.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
[[ $# -eq 3 ]] || { echo "usage: same_design.sh A.odb B.odb OUT" >&2; exit 2; }
a=$1 b=$2 out=$3
mkdir -p "$(dirname "$out")"
for which in a b; do
  rm -f "$out.$which.digest" "$out.$which.def"
  SAME_A=$a SAME_B=$b SAME_OUT=$out SAME_WHICH=$which \
    openroad -no_init -no_splash -threads 1 -exit "$root/flow/common/same_design.tcl" >"$out.$which.log" 2>&1 ||
    { tail -n 5 "$out.$which.log" >&2; echo "same_design: $which could not be read" >&2; exit 2; }
  [[ -s $out.$which.digest && -s $out.$which.def ]] ||
    { echo "same_design: $which wrote no digest or DEF" >&2; exit 2; }
done
status=0
if cmp -s "$out.a.digest" "$out.b.digest"; then
  echo "same_design: design digest equal, $(cat "$out.a.digest")"
else
  echo "same_design: design digest differs, $(cat "$out.a.digest") against $(cat "$out.b.digest")"
  status=1
fi
if cmp -s "$out.a.def" "$out.b.def"; then
  echo "same_design: DEF equal, $(sha256sum <"$out.a.def" | cut -d' ' -f1)"
else
  echo "same_design: DEF differs in $(diff "$out.a.def" "$out.b.def" | grep -c '^[<>]') lines"
  status=1
fi
exit $status
