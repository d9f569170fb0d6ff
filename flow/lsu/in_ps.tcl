# openroad -exit flow/lsu/in_ps.tcl, with LSU_PS_SCRIPT naming one of the
# shared figure scripts (flow/vu/start_figures.tcl, flow/judge/timing.tcl).
# Those name their figures in ps, the unit of ASAP7's libraries, and print
# whatever unit the libraries count in; IHP's count in ns. The script is run
# as it stands, with the time unit of its commands set to ps just before it
# writes its figures, once the libraries and constraints are read in ns.
set script $::env(LSU_PS_SCRIPT)
set channel [open $script]
set text [read $channel]
close $channel

set line {set figures [open $out w]}
set at [string first $line $text]
if {$at < 0 || [string first $line $text [expr {$at + 1}]] >= 0} {
  puts stderr "in_ps: $script does not open its figures file exactly once as '$line'"
  exit 1
}
set text "[string range $text 0 [expr {$at - 1}]]set_cmd_units -time ps\n[string range $text $at end]"

info script $script
eval $text
