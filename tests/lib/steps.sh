# step reporting for the flow tests; the caller sets work and failures=0
figure() {
  awk -v key="$2" '$1 == key { print $2 }' "$work/$1.txt" 2>/dev/null || true
}

expect() {
  local name=$1 result=$2
  shift 2
  if [[ $result == ok ]]; then
    echo "ok   $name: $*"
  else
    echo "FAIL $name: $*"
    tail -n 5 "$work/$name.log" 2>/dev/null | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}
