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

# slew and capacitance violations are counted from OpenSTA's listing of every
# checked pin. Its violation counts and -violators lists leave out a slack
# within 1e-15 of zero in SI units, so a load up to 1 fF over its limit is not
# counted there (a slew miss of up to 1 fs likewise)
proc listed_violations {kind file} {
  report_check_types -$kind -max_count 1000000000 -no_line_splits -digits 6 > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set rows 0
  set violated 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(max|min) (slew|capacitance)$} $line] ||
        [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} continue
    if {![regexp {^\S+\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \((VIOLATED|MET)\)$} $line -> status]} {
      error "timing: unparsed line '$line' in $file"
    }
    incr rows
    if {$status eq "VIOLATED"} { incr violated }
  }
  if {!$rows} { error "timing: no pin has a $kind limit in $file" }
  return $violated
}
set base [file rootname $out]
puts $figures "slew_violations [listed_violations max_slew $base.max_slew.rpt]"
puts $figures "capacitance_violations [listed_violations max_capacitance $base.max_capacitance.rpt]"
close $figures

report_parasitic_annotation > [file rootname $out].parasitics.rpt

report_checks -path_delay max -format full_clock_expanded -digits 1 > [file rootname $out].setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > [file rootname $out].hold.rpt
