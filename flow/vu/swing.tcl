# one timing state of one run, func mode at the slow corner; swing.sh passes
# SWING_ODB, SWING_RC (placement, global_routing or a SPEF), SWING_CLOCKS
# (ideal or propagated), SWING_LIBS and SWING_OUT
foreach name {odb rc clocks libs out} { set $name $::env(SWING_[string toupper $name]) }
if {$clocks ni {ideal propagated}} { error "swing: clocks must be ideal or propagated, not $clocks" }

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb

# parasitics go in ahead of the SDC, whose port budgets time the tree
switch -- $rc {
  placement -
  global_routing {
    source $::env(VU_FLOW)/setRC.tcl
    estimate_parasitics -$rc
  }
  default {
    if {![file exists $rc]} { error "swing: no SPEF $rc" }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $rc] 1]
    read_spef $rc
    sta::set_path_divider /
  }
}

# ideal clocks read the SDC as the flow does before the tree
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
source $::env(VU_FLOW)/func.sdc
if {$clocks eq "propagated"} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists timed($master)]} { set timed($master) [expr {[get_lib_cells -quiet */$master] ne ""}] }
  incr cells $timed($master)
}

set figures [open $out w]
puts $figures "tns_ps [sta::total_negative_slack -max]"
puts $figures "wns_ps [sta::worst_slack -max]"
puts $figures "violations [sta::endpoint_violation_count max]"
puts $figures "cells $cells"

# failing endpoints, worst path each
foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $end slack]
  if {$slack >= 0} continue
  puts $figures "endpoint [get_full_name [get_property $end endpoint]] $slack [get_full_name [get_property $end startpoint]]"
}

# register places, to find the ones that a run moved
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  lassign [[sta::sta_to_db_inst $inst] getLocation] x y
  puts $figures "register [get_full_name $inst] $x $y"
}

# clock latency at every register and SRAM clock pin, as sign-off's port
# budgets take it (midway between early and late)
if {$clocks eq "propagated"} {
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        puts $figures "latency $clock [sta::get_full_name $pin] [expr {$seconds * 1e12}]"
      }
    }
  }
}
close $figures
