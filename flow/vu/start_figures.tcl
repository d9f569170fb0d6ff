# estimated figures of the start database, one mode at one corner a session;
# flow.sh passes the files in START_* environment variables
foreach name {odb sdc libs out} { set $name $::env(START_[string toupper $name]) }

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb
source $::env(VU_FLOW)/setRC.tcl
source $sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set placed_area [expr {$placed_area + $area}]
  if {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]

set figures [open $out w]
puts $figures "cells $cells"
puts $figures [format "cell_area_um2 %.1f" [expr {$cell_area / $scale}]]
puts $figures [format "utilization_pct %.1f" [expr {100 * $placed_area / $core_area}]]
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $figures [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $figures
