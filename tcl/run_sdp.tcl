source [file join [file dirname [file normalize [info script]]] sdp.tcl]

proc sdp_driver_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "run_sdp: environment variable $name is not set"
    exit 1
  }
  return $::env($name)
}

set sdp_mode [expr {[info exists ::env(SDP_MODE)] && $::env(SDP_MODE) ne "" ? $::env(SDP_MODE) : "run"}]
if {$sdp_mode ni {run extract}} {
  puts stderr "run_sdp: SDP_MODE is $sdp_mode, not run or extract"
  exit 1
}
set sdp_config [sdp_driver_env SDP_CONFIG]
set sdp_out [sdp_driver_env SDP_OUT]
if {$sdp_mode eq "run"} {
  set sdp_result [sdp_driver_env SDP_RESULT_ODB]
}

# trial timing is mostly delay calculation, which runs on several threads
if {[info exists ::env(NUM_CORES)] && [string is integer -strict $::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

set sdp_start [sdp_driver_env SDP_START_ODB]
if {[catch {read_db $sdp_start} message]} {
  puts stderr "run_sdp: $message"
  exit 1
}
# what a run that changes nothing must give back: the design digest and the
# counts of regions and groups
proc sdp_driver_state {} {
  set block [ord::get_db_block]
  return [list [sdp::digest] [llength [$block getRegions]] [llength [$block getGroups]]]
}
set sdp_before [sdp_driver_state]
if {[catch {sdp::$sdp_mode -config $sdp_config -out $sdp_out} message]} {
  puts stderr $message
  exit 1
}
puts $message

if {$sdp_mode eq "run"} {
  # A run that leaves the design as it was hands off the start file itself.
  # The scratch repair and its undo put the pins of some nets in another
  # order, which a database written again keeps, and the flow's results
  # could follow that order.
  if {[sdp_driver_state] eq $sdp_before} {
    if {[catch {file copy -force $sdp_start $sdp_result.partial; file rename -force $sdp_result.partial $sdp_result} message]} {
      puts stderr "run_sdp: $message"
      exit 1
    }
    puts "run_sdp: the design is unchanged, so the result is a copy of the start database"
    exit 0
  }
  # the result is written next to its final name and moved, so that a
  # failed write leaves no partial database under that name
  if {[catch {write_db $sdp_result.partial; file rename -force $sdp_result.partial $sdp_result} message]} {
    puts stderr "run_sdp: $message"
    exit 1
  }
}
exit 0
