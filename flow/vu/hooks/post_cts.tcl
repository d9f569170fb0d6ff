source [file join [file dirname [info script]] guard.tcl]

set block [ord::get_db_block]

# SRAM clocks: each gets a leaf buffer of its own beside its pin, fed from
# the net above the nearest leaf of the register tree, so that it is clocked
# at the depth of the flops around it. Hung on a register leaf, an SRAM pin
# (25 fF) took that leaf to 64 ps of clock slew at the typical corner,
# against 60 ps, and sharing leaves only moved the miss to the far SRAMs.
set leaf_buffer [lindex $::env(CTS_BUF_LIST) end]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $leaf_buffer]
set count 0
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
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 901 "no leaf of the tree that fed $net_name was found for $pin_name"
  }
  set parent ""
  foreach input [[$best getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set parent [$input getNet]
    }
  }
  if {$parent eq ""} {
    utl::error FLW 902 "the leaf driver [[$best getInst] getName] for $pin_name has no input net"
  }
  # the buffer goes 2 um outside the macro edge that holds the pin
  set macro [[$iterm getInst] getBBox]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set bx [expr {[$macro xMin] - 2 * $units - [$master getWidth]}]
  } else {
    set bx [expr {[$macro xMax] + 2 * $units}]
  }
  incr count
  set buffer [odb::dbInst_create $block $master vu_sram_clock_buffer_$count]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block vu_sram_clock_$count]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $parent
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  puts "post_cts: $pin_name on its own $leaf_buffer, fed from [$parent getName]"
}
global_connect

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
