# SRAMs in two rows, flush with the bottom and top edges of the core. Each
# sits at the right end of its own slot, so that the rows of logic to its
# left face its pins, which are all on its left edge (M4).

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Origins lie on a grid of 0.432 um in x and 2.16 um in y from the die
# origin, common to the sites, the rows and the M3 to M5 tracks. Off this
# grid the SRAM pins sat between M4 tracks and detailed routing could not
# reach some of them (DRT-0255).
set x_step [expr {round(0.432 * $dbu)}]
set y_step [expr {round(2.16 * $dbu)}]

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
  set x [expr {([$core xMin] + ($column + 1) * $slot - [$master getWidth]) / $x_step * $x_step}]
  if {$index < $per_row} {
    set y [expr {([$core yMin] + $y_step - 1) / $y_step * $y_step}]
  } else {
    set y [expr {([$core yMax] - [$master getHeight]) / $y_step * $y_step}]
  }
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  incr index
}
