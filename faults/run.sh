#!/usr/bin/env bash
# usage: faults/run.sh [ID...]
# plants each fault of faults/faults.tsv in its own copy of the checkout and
# fails unless the fault's check catches it
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
table=$root/faults/faults.tsv
work=$root/build/faults
jobs=${JOBS:-8}
mkdir -p "$work"

plant() {
  local copy=$1 file=$2 hint=$3 original=$4 faulty=$5
  ORIGINAL=$original FAULTY=$faulty HINT=$hint tclsh - "$copy/$file" <<'TCL'
set path [lindex $argv end]
set f [open $path]; set lines [split [read $f] \n]; close $f
set best -1
set i 0
foreach line $lines {
  if {$line eq $env(ORIGINAL)} {
    if {$best < 0 || abs($i + 1 - $env(HINT)) < abs($best + 1 - $env(HINT))} { set best $i }
  }
  incr i
}
if {$best < 0} { puts stderr "line not found"; exit 1 }
set lines [lreplace $lines $best $best $env(FAULTY)]
set f [open $path w]; puts -nonewline $f [join $lines \n]; close $f
TCL
}

run_check() {
  local copy=$1 check=$2 log=$3
  case $check in
    engine|frontend)
      local label=unit
      [ "$check" = frontend ] && label='unit|frontend'
      cmake -S "$copy" -B "$copy/build/cmake" >"$log" 2>&1 &&
        cmake --build "$copy/build/cmake" -j"$jobs" >>"$log" 2>&1 &&
        ctest --test-dir "$copy/build/cmake" -j"$jobs" -L "$label" --timeout 900 >>"$log" 2>&1
      ;;
    constraints|flow)
      (cd "$copy" && bash flow/vu/ci.sh "$copy/build/vu-ci") >"$log" 2>&1
      ;;
    lsu-constraints|lsu-flow)
      (cd "$copy" && bash flow/lsu/ci.sh "$copy/build/ci-lsu") >"$log" 2>&1
      ;;
    *)
      echo "no check for '$check'" >"$log"
      return 3
      ;;
  esac
}

caught=0; missed=0; broken=0
while IFS=$'\t' read -r id file hint op check original faulty note; do
  [ "$id" = id ] && continue
  # a fault shown to be equivalent stays listed with its proof in the note
  if [[ ${note:-} == equivalent* ]]; then echo "$id $file:$hint $op: $note"; continue; fi
  if [ $# -gt 0 ] && [[ " $* " != *" $id "* ]]; then continue; fi
  copy=$work/$id
  rm -rf "$copy"; mkdir -p "$copy"
  (cd "$root" && tar --exclude=./build -cf - .) | tar -xf - -C "$copy"
  mkdir -p "$copy/build"
  if ! plant "$copy" "$file" "$hint" "$original" "$faulty"; then
    echo "$id $file:$hint $op: the line is gone; the row must follow it"
    broken=$((broken + 1)); continue
  fi
  run_check "$copy" "$check" "$work/$id.log"
  status=$?
  if [ $status -eq 3 ]; then
    echo "$id $file:$hint $op: no check"; broken=$((broken + 1))
  elif [ $status -ne 0 ]; then
    echo "$id $file:$hint $op ($check): caught"; caught=$((caught + 1))
  else
    echo "$id $file:$hint $op ($check): MISSED"; missed=$((missed + 1))
  fi
done <"$table"

echo "faults: $caught caught, $missed missed, $broken not planted"
[ $missed -eq 0 ] && [ $broken -eq 0 ] && [ $caught -ge 3 ]
