# Sourced by the scripts that read a judged run in the judge's session for
# func at the slow corner (bound.tcl, clock_paths.tcl). The script sets
# ::tag, the name in its messages, before sourcing this file.

proc fail {message} {
  puts stderr "$::tag: $message"
  exit 1
}

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# the environment variables RUN_VAR and OUT_VAR name the judged run and the
# output folder; sets ::run, ::out, ::sdc and the run's judged files ::odb,
# ::spef, ::script and ::judged, each checked. JUDGED_CORNER (SS unless set)
# names the judge's slow corner and JUDGED_SDC (flow/vu/func.sdc) the func
# constraints, below the root.
proc judged_run {run_var out_var root} {
  foreach name [list $run_var $out_var] {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  }
  set corner SS
  if {[info exists ::env(JUDGED_CORNER)] && $::env(JUDGED_CORNER) ne ""} { set corner $::env(JUDGED_CORNER) }
  set ::sdc $root/flow/vu/func.sdc
  if {[info exists ::env(JUDGED_SDC)] && $::env(JUDGED_SDC) ne ""} { set ::sdc $root/$::env(JUDGED_SDC) }
  set ::run [file normalize $::env($run_var)]
  set ::out [file normalize $::env($out_var)]
  set ::odb $::run/judge/timing/layout/final.odb
  set ::spef $::run/judge/timing/parasitics/$corner.spef
  set ::script $::run/judge/timing/timing/func/$corner/sta.tcl
  set ::judged $::run/judge/sta.func.slow.txt
  foreach file [list $::odb $::spef $::script $::judged] {
    if {![file exists $file]} { fail "$file is missing, judge the run first" }
  }
  if {![file exists $::sdc]} { fail "$::sdc is missing" }
}

# the judge's libraries and database, the given parasitics, then clocks and
# checks as the judge sets them
proc judged_session {root parasitics} {
  set script_text [slurp $::script]
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $script_text -> libs]} { fail "no Liberty list in $::script" }
  suppress_message STA 1212
  foreach lib [string map {\" {}} $libs] { read_liberty $lib }
  read_db $::odb
  if {![file exists $parasitics]} { fail "$parasitics is missing" }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
  set ::clock_tree_built 1
  uplevel #0 [list source $::sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Times are read and written in ps from here on, as the judge writes its
  # figures. The constraints stay in the unit of the libraries, which is ns
  # for IHP's and already ps for ASAP7's.
  set_cmd_units -time ps
}
