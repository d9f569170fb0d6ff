# one mode at one corner, in its own openroad session, as sign-off times it;
# judge.tcl passes the files in JUDGE_* environment variables
foreach name {odb spef sdc root out libs} { set $name $::env(JUDGE_[string toupper $name]) }

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb

# sign-off escapes slashes in flat names with its own divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
set here [pwd]
cd $root
source $sdc
cd $here

foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set figures [open $out w]
foreach {side name} {max setup min hold} {
  puts $figures "${name}_tns_ps [sta::total_negative_slack -$side]"
  puts $figures "${name}_wns_ps [sta::worst_negative_slack -$side]"
  puts $figures "${name}_violations [sta::endpoint_violation_count $side]"
}
puts $figures "slew_violations [sta::max_slew_violation_count]"
puts $figures "capacitance_violations [sta::max_capacitance_violation_count]"
close $figures

report_parasitic_annotation > [file rootname $out].parasitics.rpt

report_checks -path_delay max -format full_clock_expanded -digits 1 > [file rootname $out].setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > [file rootname $out].hold.rpt
