set case_dir $::env(SDP_CASE_DIR)
set top $::env(SDP_TOP)
set die $::env(SDP_DIE)
set macros $::env(SDP_MACROS)
set kit $::env(SDP_KIT)

# core inset, site and pin layer of each kit; the IHP inset is the
# platform's core margin, which the core ring of its power grid needs
switch $kit {
  asap7 {
    set platform [file join $::env(FLOW_HOME) platforms asap7]
    read_lef [file join $platform lef asap7_tech_1x_201209.lef]
    read_lef [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef]
    set margin 1.08
    set site asap7sc7p5t
    set tracks [file join $platform openRoad make_tracks.tcl]
    set pin_layer M5
    set pin_size {0.024 0.096}
    set pin_pitch 0.144
  }
  ihp {
    set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
    read_lef [file join $platform lef sg13g2_tech.lef]
    read_lef [file join $platform lef sg13g2_stdcell.lef]
    set margin 17.5
    set site CoreSite
    set tracks [file join $platform make_tracks.tcl]
    set pin_layer Metal2
    set pin_size {0.2 0.4}
    set pin_pitch 0.96
  }
  default { error "unknown kit $kit" }
}
foreach master [lsort -unique [lmap macro $macros {lindex $macro 1}]] {
  read_lef [file join $platform lef $master.lef]
}
read_verilog [file join $case_dir $top.v]
link_design $top

lassign $die x0 y0 x1 y1
initialize_floorplan -site $site -die_area $die \
  -core_area [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]]
source $tracks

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

# taps and power grid as the platform's scripts make them (IHP has no taps,
# and its tap script only cuts the rows)
if {$kit eq "asap7"} {
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2
  source [file join $platform openRoad pdn grid_strategy-M1-M2-M5-M6.tcl]
} else {
  source [file join $platform tapcell.tcl]
  source [file join $platform pdn.tcl]
}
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
set edge [expr {[lindex $pin_size 1] / 2.0}]
foreach {ports y} [list $inputs [expr {$y0 + $edge}] $outputs [expr {$y1 - $edge}]] {
  set x [expr {$x0 + $margin + 0.948}]
  foreach name [bus_order $ports] {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size
    set x [expr {$x + $pin_pitch}]
  }
}

global_placement -density $::env(SDP_DENSITY)
write_db [file join $case_dir $::env(SDP_CASE).odb]
