source $::env(LSU_GUARD_HOOK)

# A diode beside every SRAM input. The kit's antenna deck and sign-off pass
# most long nets into a macro that a strict reading of the rule fails.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
    lassign [$pin getAvgXY] found x y
    incr count
    set cell [odb::dbInst_create $block $diode lsu_sram_diode_$count]
    $cell setLocation [expr {$x - [$diode getWidth] / 2}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
  }
}
puts "pre_grt: $count antenna diodes at SRAM inputs"
global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
