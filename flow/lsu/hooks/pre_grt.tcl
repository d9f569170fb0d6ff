source $::env(LSU_GUARD_HOOK)

# An antenna diode at every SRAM input net, one for each macro that the net
# enters, placed at the middle of that net's pins on the macro. The kit's
# antenna deck and sign-off pass most long nets into a macro that a strict
# reading of the rule fails. One diode a net, not a pin: where the RTL ties
# several pins to one net (the drop's byte-mask bits), a diode at each pin
# gave that net eight, which detailed placement moved up to about 230 um
# from the pin edge; the added wire, after the last repair, put the
# byte-mask pins over the SRAM's fast-corner slew limit.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sites [dict create]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
    lassign [$pin getAvgXY] found x y
    dict lappend sites [$net getName] [list $x $y]
  }
  foreach name [lsort [dict keys $sites]] {
    set points [dict get $sites $name]
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex [lindex $points 0] 1]
    incr count
    set cell [odb::dbInst_create $block $diode lsu_sram_diode_$count]
    $cell setLocation [expr {$x - [$diode getWidth] / 2}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$block findNet $name]
  }
}
puts "pre_grt: $count antenna diodes at SRAM inputs"
global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
