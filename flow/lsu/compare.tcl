# tclsh flow/lsu/compare.tcl BASELINE.json CANDIDATE.json [RERUN.json]
# flow/judge/compare.tcl with the one mode of the lsu in place of vu's two.
# Without its mode list that script cannot be adapted, and this one stops.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set channel [open $root/flow/judge/compare.tcl]
set text [read $channel]
close $channel

set count [regsub -all -- {foreach mode \{func hostclk\}} $text {foreach mode {func}} text]
if {$count == 0 || [string first hostclk $text] >= 0} {
  puts stderr "compare: flow/judge/compare.tcl names vu's modes in a way that this script does not replace"
  exit 2
}

info script $root/flow/judge/compare.tcl
eval $text
