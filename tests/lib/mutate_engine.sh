#!/bin/bash
# Stands in for sdp-engine when a check must be seen to fail: runs the engine
# named by SDP_REAL_ENGINE, then applies the sed expression in SDP_MUTATION to
# the file it wrote. With SDP_MUTATION_IF set, only the output of a snapshot
# that matches that extended regular expression is altered. Point SDP_ENGINE
# at this script to use it.
set -u
# a session is altered line by line as it is answered
if [ "${1:-}" = session ] && [ -n "${SDP_MUTATION:-}" ] &&
   { [ -z "${SDP_MUTATION_IF:-}" ] || grep -Eq -- "$SDP_MUTATION_IF" "$2"; }; then
  "$SDP_REAL_ENGINE" "$@" | sed -u -E "$SDP_MUTATION"
  exit "${PIPESTATUS[0]}"
fi
"$SDP_REAL_ENGINE" "$@"
status=$?
if [ $# -ge 4 ] && [ "$3" = "-o" ] && [ -f "$4" ] && [ -n "${SDP_MUTATION:-}" ]; then
  if [ -z "${SDP_MUTATION_IF:-}" ] || grep -Eq -- "$SDP_MUTATION_IF" "$2"; then
    sed -i -E "$SDP_MUTATION" "$4"
  fi
fi
exit $status
