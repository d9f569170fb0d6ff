source [file join [file dirname [info script]] guard.tcl]

set block [ord::get_db_block]

# SRAM clocks onto the nearest leaf of the register tree
foreach entry $::vu_sram_clocks {
  lassign $entry pin_name net_name registers
  set iterm [$block findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach register $registers {
    set leaf [[$block findITerm $register] getNet]
    if {$leaf eq "NULL" || [set driver [$leaf getFirstOutput]] eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 901 "no leaf of the tree that fed $net_name was found for $pin_name"
  }
  $iterm connect $best
  puts "post_cts: $pin_name on [$best getName], [expr {$best_distance / double([$block getDbUnitsPerMicron])}] um from its driver"
}

# port budgets follow the tree, so the SDC is read again before repair
set ::clock_tree_built 1
source $::env(VU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
