# Banks 0 and 1 lie along the bottom edge of the core, mirrored so that
# their pins, all on one long edge, face up into the logic. Banks 2 and 3
# lie along the top edge in R0, pins facing down. Each pair sits flush with
# the left and right ends of the core.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# origins on the site grid across and on the track grid up, counted from the core
set x_step [expr {round(0.48 * $dbu)}]
set y_step [expr {round(0.42 * $dbu)}]

foreach bank {0 1 2 3} {
  set name "g_bank\\\[$bank\\\].u_sram"
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 910 "no SRAM instance $name in the netlist"
  }
  set master [$inst getMaster]
  set free_x [expr {[$core dx] - [$master getWidth]}]
  set free_y [expr {[$core dy] - [$master getHeight]}]
  if {$bank % 2 == 0} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMin] + $free_x / $x_step * $x_step}]
  }
  if {$bank < 2} {
    set y [$core yMin]
    set orient MX
  } else {
    set y [expr {[$core yMin] + $free_y / $y_step * $y_step}]
    set orient R0
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "macro $name $orient at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}
