set platform [file join $::env(FLOW_HOME) platforms asap7]
set case_dir $::env(SDP_CASE_DIR)
set top $::env(SDP_TOP)
set die $::env(SDP_DIE)
set macros $::env(SDP_MACROS)

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef]
foreach master [lsort -unique [lmap macro $macros {lindex $macro 1}]] {
  read_lef [file join $platform lef $master.lef]
}
read_verilog [file join $case_dir $top.v]
link_design $top

# core one row height and a few sites inside the die
lassign $die x0 y0 x1 y1
initialize_floorplan -site asap7sc7p5t -die_area $die \
  -core_area [list [expr {$x0 + 1.08}] [expr {$y0 + 1.08}] [expr {$x1 - 1.08}] [expr {$y1 - 1.08}]]
source [file join $platform openRoad make_tracks.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach macro $macros {
  lassign $macro name master x y orient
  set found ""
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      set found $inst
    }
  }
  if {$found eq ""} {
    error "macro $name not in the netlist"
  }
  $found setOrient $orient
  $found setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $found setPlacementStatus FIRM
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2
source [file join $platform openRoad pdn grid_strategy-M1-M2-M5-M6.tcl]
pdngen

# inputs along the bottom edge and outputs along the top, buses in index order
proc bus_order {ports} {
  set keyed {}
  foreach port $ports {
    set name [$port getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
      lappend keyed [list $bus $index $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  return [lmap item [lsort -index 0 [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs $bterm
  } else {
    lappend inputs $bterm
  }
}
foreach {ports y} [list $inputs [expr {$y0 + 0.048}] $outputs [expr {$y1 - 0.048}]] {
  set x [expr {$x0 + 2.028}]
  foreach name [bus_order $ports] {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.096}
    set x [expr {$x + 0.144}]
  }
}

global_placement -density $::env(SDP_DENSITY)
write_db [file join $case_dir $::env(SDP_CASE).odb]
