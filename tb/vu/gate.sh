#!/bin/bash
# usage: gate.sh BUILD_DIR NETLIST [reduced|full]
set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 BUILD_DIR NETLIST [reduced|full]" >&2
  exit 2
fi

build=$(mkdir -p "$1" && cd "$1" && pwd) || exit 2
netlist=$(cd "$(dirname "$2")" 2>/dev/null && pwd)/$(basename "$2")
here=$(cd "$(dirname "$0")" && pwd)
rtl=${VU_RTL:-$here/../../rtl/vu}
jobs=${JOBS:-8}
libdir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
source "$here/bench_run.sh"

fail() {
  echo "GATE FAIL $*"
  exit 1
}

[ -f "$netlist" ] || fail "netlist $2 not found"
command -v verilator >/dev/null || fail "verilator not found"
command -v yosys >/dev/null || fail "yosys not found"
[ -n "${FLOW_HOME:-}" ] && [ -d "$libdir" ] || fail "ASAP7 Liberty not found under \$FLOW_HOME"
grep -q "^module vu(" "$netlist" || fail "$netlist has no module vu"

# the bank count tells the configuration apart, since a netlist has no parameters
banks=$(grep -c "^ *fakeram7_256x32 " "$netlist")
config=${3:-}
if [ -z "$config" ]; then
  case $banks in
    2)  config=reduced ;;
    12) config=full ;;
    *)  fail "$banks fakeram7_256x32 instances fit no configuration" ;;
  esac
fi
case $config in
  reduced) params=(-GLANES=2 -GW=8 -GREGS=4 -GBANKS=2); want=2 ;;
  full)    params=(); want=12 ;;
  *)       fail "unknown configuration $config" ;;
esac
[ "$banks" -eq "$want" ] || fail "$config has $want banks, $netlist has $banks"

# Cell models come from the slow-corner Liberty of every threshold voltage in the
# netlist. The kit's Verilog models are not used, because Verilator updates their
# sequential primitives at once rather than at the end of the time step, so a
# value runs through several flip-flops on one clock edge.
cells=$(grep -o "[A-Za-z0-9_]*_ASAP7_75t_[A-Z]*" "$netlist" | sort -u)
[ -n "$cells" ] || fail "$netlist has no ASAP7 cells"
libs=()
for suffix in $(sed 's/.*_ASAP7_75t_//' <<<"$cells" | sort -u); do
  case $suffix in
    R)  vt=RVT ;;
    L)  vt=LVT ;;
    SL) vt=SLVT ;;
    *)  fail "unknown threshold suffix _ASAP7_75t_$suffix" ;;
  esac
  for group in AO INVBUF OA SEQ SIMPLE; do
    lib=$(ls "$libdir"/asap7sc7p5t_${group}_${vt}_SS_*.lib* 2>/dev/null | head -1)
    [ -n "$lib" ] || fail "no $group $vt slow-corner Liberty in $libdir"
    libs+=("$lib")
  done
done

script=""
for lib in "${libs[@]}"; do
  script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$build/cells.log" -p "$script write_verilog -noattr $build/cells.v" >/dev/null 2>&1 ||
  fail "yosys could not write cell models (log $build/cells.log)"

# a cell whose Liberty has no function would come out empty and drive nothing
for cell in $cells; do
  body=$(sed -n "/^module $cell(/,/^endmodule/p" "$build/cells.v")
  [ -n "$body" ] || fail "no model for $cell"
  for output in $(sed -n 's/^ *output \(\[[^]]*\] \)\{0,1\}\([A-Za-z0-9_]*\);/\2/p' <<<"$body"); do
    grep -q "^ *assign $output = " <<<"$body" || fail "the model of $cell does not drive $output"
  done
done

# compile
dir=$build/$config
mkdir -p "$dir"
if ! verilator --binary --timing --timescale 1ps/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -O2 \
    --x-assign unique --x-initial unique --top-module vu_tb "${params[@]}" -Mdir "$dir/obj" -o vu_tb \
    "$rtl/vu_pkg.sv" "$build/cells.v" "$netlist" "$here/fakeram7_256x32.sv" "$here/vu_tb.sv" \
    >"$dir/build.log" 2>&1; then
  tail -20 "$dir/build.log"
  fail "$config netlist did not build (log $dir/build.log)"
fi

# every clock setting of the RTL runs, from three random starts and from all ones
status=0
for run in "0 500 685" "0 1150 415" "0 2900 415" "1 500 685"; do
  read -r select core host <<<"$run"
  for start in "2 1" "2 2" "2 3" "1 1"; do
    read -r fill seed <<<"$start"
    name=sel${select}_${core}_${host}_fill${fill}_seed${seed}
    bench_run "$dir/obj/vu_tb" "$dir/run_$name.log" "$config $name" \
      +clk_sel=$select +core_half=$core +host_half=$host +seed=${SEED:-1} \
      +verilator+rand+reset+$fill +verilator+seed+$seed || status=1
  done
done

if [ $status -eq 0 ]; then
  echo "GATE PASS"
else
  echo "GATE FAIL"
fi
exit $status
