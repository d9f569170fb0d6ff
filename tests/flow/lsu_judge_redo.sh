#!/usr/bin/env bash
# lsu-judge's stamp and its redo of killed checks (flow/lsu/lsu.mk), on a
# routed run made of placeholder files, with the judge replaced by a stub
# that records how it was called. The stamp must keep a judged run from
# being judged again; a check whose tool was killed ("exited with -9" in
# its sign-off log) must be no verdict: lsu-judge fails, and the next call
# runs only that check again; REDO on a run without a present stamp is
# refused. make ends with status 2 on any failed recipe, so the steps tell
# failures apart by their messages.
set -euo pipefail
repo=${SDP_REPO:?SDP_REPO names the repository}
work=${SDP_TEST_WORK:?SDP_TEST_WORK names the test folder}/lsu_judge_redo
rm -rf "$work"
mkdir -p "$work/bin" "$work/build/lsu-first/runs/x/judge"
cd "$work"
ln -s "$repo/flow" flow
ln -s "$repo/signoff" signoff

# the stub judge: logs its JUDGE_REDO, writes figures.json, and leaves the
# routing check killed while $work/kill exists
cat >bin/tclsh <<'EOF'
#!/usr/bin/env bash
[[ $1 == flow/lsu/judge.tcl ]] || { echo "stub tclsh: unexpected call $*" >&2; exit 3; }
run=$LSU_BUILD/runs/$2
echo "judge $2 redo=[${JUDGE_REDO:-}]" >>"$STUB_LOG"
mkdir -p "$run/judge"
echo '{"run": "x"}' >"$run/figures.json"
if [[ -f $STUB_KILL ]]; then
  echo "        error rules: openroad exited with -9: stub" >"$run/judge/routing.log"
else
  echo "        pass rules" >"$run/judge/routing.log"
fi
EOF
chmod +x bin/tclsh
echo "abc  6_final.def" >build/lsu-first/runs/x/digests.sha256
export STUB_LOG=$work/stub.log STUB_KILL=$work/kill PATH=$work/bin:$PATH

failures=0
step() {
  local name=$1 want_status=$2 want_text=$3 want_stub=$4
  shift 4
  : >"$STUB_LOG"
  set +e
  out=$(make --no-print-directory -f flow/lsu/lsu.mk lsu-judge RUN=x NETLIST=first "$@" 2>&1)
  status=$?
  set -e
  stub=$(cat "$STUB_LOG")
  if [[ $status -ne $want_status || $out != *"$want_text"* || $stub != "$want_stub" ]]; then
    echo "FAIL $name: status $status (want $want_status), stub '$stub' (want '$want_stub')"
    echo "$out" | sed 's/^/    /'
    failures=$((failures + 1))
  else
    echo "ok   $name: $(echo "$out" | tail -n 1)"
  fi
}

step "REDO before any stamp is refused" 2 "REDO needs a run judged with the present inputs" "" REDO=routing
step "first judge writes the stamp" 0 "judge slot" "judge x redo=[]"
step "a judged run is not judged again" 0 "lsu-judge x: up to date" ""
touch kill
rm -f build/lsu-first/runs/x/judge.stamp
step "a judge whose routing check is killed fails" 2 "killed, so no verdict: routing" "judge x redo=[]"
step "the next call runs the killed check alone, killed again" 2 "killed, so no verdict: routing" "judge x redo=[routing]"
rm -f kill
step "the next call runs it alone and ends" 0 "checks again: routing" "judge x redo=[routing]"
step "then the run is up to date" 0 "lsu-judge x: up to date" ""
step "REDO by hand runs the named checks" 0 "checks again: drc routing" "judge x redo=[drc routing]" REDO="drc routing"

if [[ $failures -ne 0 ]]; then
  echo "lsu_judge_redo: $failures steps failed"
  exit 1
fi
echo "lsu_judge_redo: all steps passed"
