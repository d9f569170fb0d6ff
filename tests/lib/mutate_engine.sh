#!/bin/bash
# Stands in for sdp-engine when a check must be seen to fail: runs the engine
# named by SDP_REAL_ENGINE, then applies the sed expression in SDP_MUTATION to
# the file it wrote. Point SDP_ENGINE at this script to use it.
set -u
"$SDP_REAL_ENGINE" "$@"
status=$?
if [ $# -ge 4 ] && [ "$3" = "-o" ] && [ -f "$4" ] && [ -n "${SDP_MUTATION:-}" ]; then
  sed -i -E "$SDP_MUTATION" "$4"
fi
exit $status
