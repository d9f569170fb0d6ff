# SRAMs in two rows, flush with the bottom and top edges of the core. Each
# sits at the right end of its own slot, so that the rows of logic to its
# left face its pins, which are all on its left edge (M4).

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] $inst] }
}
set macros [lmap pair [lsort -dictionary -index 0 $macros] { lindex $pair 1 }]
set count [llength $macros]
if {$count == 0} { return }

set per_row [expr {($count + 1) / 2}]
set slot [expr {[$core dx] / $per_row}]

set index 0
foreach inst $macros {
  set master [$inst getMaster]
  set column [expr {$index % $per_row}]
  set x [expr {[$core xMin] + ($column + 1) * $slot - [$master getWidth]}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  if {$index < $per_row} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - [$master getHeight]}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  }
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  incr index
}
