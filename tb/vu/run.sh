#!/bin/bash
# usage: run.sh BUILD_DIR [reduced] [full]
set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [reduced] [full]" >&2
  exit 2
fi

build=$(mkdir -p "$1" && cd "$1" && pwd) || exit 2
shift
configs=${*:-reduced full}
here=$(cd "$(dirname "$0")" && pwd)
rtl=${VU_RTL:-$here/../../rtl/vu}
jobs=${JOBS:-8}
source "$here/bench_run.sh"

command -v verilator >/dev/null || { echo "BENCH FAIL verilator not found"; exit 1; }

sources=()
while read -r file; do
  sources+=("$rtl/$file")
done < "$rtl/vu.f"

status=0
for config in $configs; do
  case $config in
    reduced) params=(-GLANES=2 -GW=8 -GREGS=4 -GBANKS=2) ;;
    full)    params=() ;;
    *) echo "BENCH FAIL unknown configuration $config"; exit 2 ;;
  esac

  dir=$build/$config
  mkdir -p "$dir"

  # the block must lint clean
  if ! verilator --lint-only -Wall --top-module vu "${params[@]}" \
      "${sources[@]}" "$here/fakeram7_256x32.sv" >"$dir/lint.log" 2>&1; then
    grep -m5 "%" "$dir/lint.log"
    echo "BENCH FAIL $config does not lint clean (log $dir/lint.log)"
    status=1
    continue
  fi

  # compile
  if ! verilator --binary --timing --timescale 1ps/1ps -j "$jobs" -Wall -Wno-fatal -Werror-USERFATAL -O2 \
      --output-split 5000 --output-split-cfuncs 500 \
      --top-module vu_tb -DVU_TB_CONFIGURE "${params[@]}" -Mdir "$dir/obj" -o vu_tb \
      "${sources[@]}" "$here/fakeram7_256x32.sv" "$here/vu_tb.sv" >"$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "BENCH FAIL $config did not build"
    status=1
    continue
  fi

  # func with a slower host clock, then a faster and a much faster one, then hostclk
  for run in "0 500 685" "0 1150 415" "0 2900 415" "1 500 685"; do
    read -r select core host <<<"$run"
    bench_run "$dir/obj/vu_tb" "$dir/run_sel${select}_${core}_${host}.log" \
      "$config clk_sel=$select core_half=$core host_half=$host" \
      +clk_sel=$select +core_half=$core +host_half=$host +seed=${SEED:-1} || status=1
  done

  # The directed cases alone, with a 1.5 ns host clock and a core 2.8 and 9.7 times
  # slower, and with short core resets against a 10 ns host and 1.25 ns core and
  # against a 1.5 ns host and 150 ps core.
  for run in "2100 750" "7300 750" "625 5000" "75 750"; do
    read -r core host <<<"$run"
    bench_run "$dir/obj/vu_tb" "$dir/run_directed_${core}_${host}.log" \
      "$config directed core_half=$core host_half=$host" \
      +only=directed +clk_sel=0 +core_half=$core +host_half=$host +seed=${SEED:-1} || status=1
  done
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
