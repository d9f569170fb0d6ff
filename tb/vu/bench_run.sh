# sourced by run.sh and gate.sh

# bench_run BINARY LOG NAME PLUSARGS... runs the testbench once and judges its log
bench_run() {
  local binary=$1 log=$2 name=$3 rc
  shift 3
  "$binary" "$@" >"$log" 2>&1
  rc=$?
  if [ $rc -ne 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    grep -m1 "BENCH FAIL" "$log" || tail -5 "$log"
    echo "BENCH FAIL $name (log $log)"
    return 1
  fi
  echo "$name: $(grep '^bench: .*checks' "$log")"
}
