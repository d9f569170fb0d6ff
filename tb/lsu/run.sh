#!/bin/bash
# usage: run.sh BUILD_DIR [reduced] [first] [drop]
set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [reduced] [first] [drop]" >&2
  exit 2
fi

build=$(mkdir -p "$1" && cd "$1" && pwd) || exit 2
shift
configs=${*:-reduced first drop}
here=$(cd "$(dirname "$0")" && pwd)
rtl=${LSU_RTL:-$here/../../rtl/lsu}
rtl=$(cd "$rtl" 2>/dev/null && pwd || echo "$rtl")
jobs=${JOBS:-4}
seed=${SEED:-1}
rounds=${ROUNDS:-}

passed=0
failed=0

pass() {
  echo "BENCH PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "BENCH FAIL $1 $2"
  failed=$((failed + 1))
}

# name, then LANES LANE_BITS ENTRIES FWD_STAGE
runs=()
for config in $configs; do
  case $config in
    reduced) runs+=("reduced-fwd1 2 16 2 1" "reduced-fwd2 2 16 2 2") ;;
    first)   runs+=("first 4 32 16 1") ;;
    drop)    runs+=("drop 4 64 16 2") ;;
    *) echo "usage: $0 BUILD_DIR [reduced] [first] [drop]" >&2; exit 2 ;;
  esac
done

sources=()
problem=
if ! command -v verilator >/dev/null; then
  problem="verilator not found"
elif [ ! -f "$rtl/lsu.f" ]; then
  problem="no file list $rtl/lsu.f"
else
  while read -r file; do
    [ -n "$file" ] && sources+=("$rtl/$file")
  done < "$rtl/lsu.f"
  for file in "${sources[@]}"; do
    [ -f "$file" ] || problem="missing source $file"
  done
fi

for run in "${runs[@]}"; do
  read -r name lanes lane_bits entries fwd_stage <<<"$run"
  if [ -n "$problem" ]; then
    fail "$name" "$problem"
    continue
  fi

  dir=$build/$name
  mkdir -p "$dir"
  params=(-GLANES="$lanes" -GLANE_BITS="$lane_bits" -GENTRIES="$entries" -GFWD_STAGE="$fwd_stage")
  bench=("$here/sram_write_log.sv" "$here/sram_256x64.sv" "$here/lsu_tb.sv")

  # the block and the bench must each lint clean, each with the other's files waived
  printf '`verilator_config\nlint_off -file "%s/*"\n' "$here" >"$dir/waive_bench.vlt"
  if ! verilator --lint-only -Wall --top-module lsu "${params[@]}" \
      "$dir/waive_bench.vlt" "${sources[@]}" "$here/sram_write_log.sv" "$here/sram_256x64.sv" \
      >"$dir/lint_block.log" 2>&1; then
    grep -m5 "%" "$dir/lint_block.log"
    fail "$name" "block does not lint clean (log $dir/lint_block.log)"
    continue
  fi
  # the bank model carries the kit's module name in a file of the bench's own name
  printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -rule DECLFILENAME -file "%s"\n' \
    "$rtl" "$here/sram_256x64.sv" >"$dir/waive_block.vlt"
  if ! verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module lsu_tb -DLSU_TB_CONFIGURE "${params[@]}" \
      "$dir/waive_block.vlt" "${sources[@]}" "${bench[@]}" >"$dir/lint_bench.log" 2>&1; then
    grep -m5 "%" "$dir/lint_bench.log"
    fail "$name" "bench does not lint clean (log $dir/lint_bench.log)"
    continue
  fi

  # compile
  if ! verilator --binary --timing --timescale 1ps/1ps -j "$jobs" -Wno-fatal -O2 \
      --top-module lsu_tb -DLSU_TB_CONFIGURE "${params[@]}" -Mdir "$dir/obj" -o lsu_tb \
      "${sources[@]}" "${bench[@]}" >"$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    fail "$name" "did not build (log $dir/build.log)"
    continue
  fi

  # run and judge the log
  log=$dir/run.log
  args=(+seed="$seed")
  [ -n "$rounds" ] && args+=(+rounds="$rounds")
  "$dir/obj/lsu_tb" "${args[@]}" >"$log" 2>&1
  rc=$?
  grep '^bench:' "$log"
  if grep -q "BENCH FAIL" "$log"; then
    fail "$name" "$(grep -m1 "BENCH FAIL" "$log" | sed 's/^BENCH FAIL //') (log $log)"
  elif [ $rc -ne 0 ] || ! grep -qx "BENCH PASS" "$log"; then
    tail -5 "$log"
    fail "$name" "exit code $rc without a verdict (log $log)"
  elif ! grep -Eq '^bench: [1-9][0-9]* checks, [1-9][0-9]* responses' "$log"; then
    fail "$name" "no checked responses (log $log)"
  else
    pass "$name"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
