#!/usr/bin/env bash
# flow/lsu/settings.sh NETLIST: sha256 of the tool's configuration and of
# every flow file read up to the start, for one netlist, with one line that
# sums the files that both netlists share
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:?usage: settings.sh NETLIST}
flow=flow/lsu
[[ -f $root/$flow/$netlist/params.mk ]] || { echo "settings: no parameter set for $netlist" >&2; exit 2; }

shared="$flow/sdp.cfg $flow/config.mk $flow/func.sdc $flow/common.sdc $flow/ports.sdc $flow/setRC.tcl \
  $flow/tracks.tcl $flow/fastroute.tcl $flow/macros.tcl $flow/tapcell.tcl $flow/pdn.tcl rtl/lsu/lsu.f \
  $(sed 's#^#rtl/lsu/#' "$root/rtl/lsu/lsu.f" | tr '\n' ' ')"
own="$flow/$netlist/params.mk $flow/$netlist/measure.mk"

cd "$root"
# shellcheck disable=SC2086
sha256sum $shared $own
# shellcheck disable=SC2086
echo "shared $(sha256sum $shared | sha256sum | cut -d' ' -f1)"
