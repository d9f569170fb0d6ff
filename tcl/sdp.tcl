namespace eval sdp {
  variable root [file dirname [file normalize [info script]]]
  variable written {}
  variable eco_open 0
  if {![info exists fail_at]} {
    variable fail_at ""
  }
}

apply {{root} {
  foreach part {judge config design snapshot timing plan edit trials confirm handoff outputs replay guard} {
    uplevel #0 [list source [file join $root $part.tcl]]
  }
}} $::sdp::root

package provide sdp 1.0

# planted errors for restore tests
proc sdp::fail_point {step} {
  if {[info exists ::sdp::fail_at] && $::sdp::fail_at eq $step} {
    sdp::fail 099 "planted error after step $step"
  }
}

proc sdp::parse_options {command arguments} {
  set options {}
  foreach {key value} $arguments {
    if {$key ni {-config -out} || $value eq ""} {
      error "usage: $command -config FILE -out DIR"
    }
    dict set options $key $value
  }
  if {[llength $arguments] % 2 || ![dict exists $options -config] || ![dict exists $options -out]} {
    error "usage: $command -config FILE -out DIR"
  }
  return $options
}

proc sdp::run {args} {
  if {[catch {sdp::parse_options sdp::run $args} options]} {
    sdp::fail 006 $options
  }
  return [sdp::guarded run [dict get $options -config] [dict get $options -out]]
}

proc sdp::extract {args} {
  if {[catch {sdp::parse_options sdp::extract $args} options]} {
    sdp::fail 006 $options
  }
  return [sdp::guarded extract [dict get $options -config] [dict get $options -out]]
}

# any error restores the start, leaves only report.txt and names its code
proc sdp::guarded {job config_file out} {
  variable written
  variable saved
  variable marked
  variable eco_open
  set written {}
  set saved {}
  set marked {}
  set began [clock milliseconds]
  set ::sdp::digest_now -
  unset -nocomplain ::sdp::confirm_config
  if {![catch {sdp::$job\_steps $config_file $out $began} result]} {
    return $result
  }
  set message $result
  set trace $::errorInfo
  if {![regexp {^SDP-\d\d\d: } $message]} {
    set message "SDP-015: internal error: $message"
  }
  sdp::engine_close
  if {$eco_open} {
    set block [sdp::block]
    catch {odb::dbDatabase_endEco $block}
    catch {odb::dbDatabase_undoEco $block}
    set eco_open 0
  }
  if {[info exists ::sdp::confirm_config]} {
    catch {sdp::undo_scratch $::sdp::confirm_config}
  }
  if {[catch {sdp::restore_state} problem]} {
    append message " (restoring the start failed too: $problem)"
  }
  foreach path $written {
    catch {file delete $path}
  }
  set written {}
  if {![string match SDP-014* $message] && ![catch {file mkdir $out}] && [file isdirectory $out]} {
    set seconds [expr {([clock milliseconds] - $began) / 1000.0}]
    catch {
      sdp::write_report [file join $out report.txt] "error [string range $message 0 6]" \
          $::sdp::digest_now $seconds
      set channel [open [file join $out report.txt] a]
      puts $channel "\n$message"
      if {[string match SDP-015* $message]} {
        puts $channel "\n$trace"
      }
      close $channel
    }
  }
  return -code error -errorcode [list SDP [string range $message 4 6]] $message
}

# checks and timing shared by run and extract; nothing is edited here
proc sdp::prepare {config_file out} {
  set config [sdp::read_config $config_file]
  sdp::check_design
  sdp::prepare_out $out
  sdp::setup_timing $config
  sdp::check_liberty $config
  sdp::check_wire_rc $config
  set ::sdp::digest_now [sdp::digest]
  return $config
}

# scratch repair inside an ECO journal, which the end of the run undoes
proc sdp::open_repair {config} {
  variable eco_open
  if {![dict get $config params scratch_repair]} {
    return
  }
  set block [sdp::block]
  odb::dbDatabase_beginEco $block
  set eco_open 1
  estimate_parasitics -placement
  if {[catch {repair_design} message]} {
    sdp::fail 012 "the scratch repair failed: $message"
  }
}

proc sdp::close_repair {digest} {
  variable eco_open
  if {$eco_open} {
    set block [sdp::block]
    odb::dbDatabase_endEco $block
    odb::dbDatabase_undoEco $block
    set eco_open 0
  }
  set now [sdp::digest]
  if {$now ne $digest} {
    sdp::fail 012 "after the scratch repair is undone the digest is $now, not the start's $digest"
  }
}

proc sdp::instance_names {} {
  set names {}
  foreach inst [[sdp::block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc sdp::write_snapshot {path config digest structure timing} {
  set text "sdp-snapshot 1\n"
  append text "[lindex $structure 0]\ndigest $digest\n"
  append text [join [lrange $structure 1 end] \n] \n
  append text [join $timing \n] \n
  append text "end\n"
  sdp::write_file $path $text
}

# the start as the snapshot describes it, then the scratch repair
proc sdp::begin_steps {config_file out} {
  set config [sdp::prepare $config_file $out]
  set structure [sdp::structure $config]
  set starts [sdp::instance_names]
  sdp::save_state
  sdp::open_repair $config
  return [list $config $::sdp::digest_now $structure $starts]
}

proc sdp::run_steps {config_file out began} {
  lassign [sdp::begin_steps $config_file $out] config digest structure starts
  variable confirm_config $config
  estimate_parasitics -placement
  set start [sdp::figures $config]
  set snapshot [file join $out snapshot.txt]
  sdp::write_snapshot $snapshot $config $digest $structure [sdp::timing_records $config $starts 0]
  sdp::fail_point snapshot

  set plan [sdp::engine_open $snapshot $digest]
  sdp::fail_point engine
  set outcome [sdp::run_trials $config plan $start]
  sdp::engine_finish [file join $out plan.txt]

  # back to the start, the kept selection confirmed on routed parasitics,
  # then the kept placements again
  sdp::restore_state
  sdp::close_repair $digest
  set outcome [sdp::confirm $config $plan $outcome $digest]
  set kept [dict get $outcome kept]
  sdp::move_cells [sdp::kept_places $plan $kept]
  sdp::check_legal [sdp::moved_cells $plan $kept]
  set regions [sdp::array_boxes $plan $kept [dict get $config params padding_fraction]]
  dict for {array boxes} $regions {
    set group [sdp::make_group sdp_$array sdp_$array $boxes [dict get $plan arrays $array cells]]
    sdp::fail_point region
    sdp::note_neighbours $group
  }

  # hand-off legalization, never on a run that answered no trial
  if {![dict get $config params handoff_legalize]} {
    dict set outcome handoff [dict create state off]
  } elseif {[dict size [dict get $plan trials]] == 0} {
    dict set outcome handoff [dict create state idle]
  } else {
    set began_handoff [clock milliseconds]
    if {[catch {sdp::legalize_around [sdp::array_cells $plan $kept]} handoff]} {
      sdp::fail 010 "the hand-off legalization failed: $handoff (the log holds the placer's message)"
    }
    dict set handoff state done
    dict set handoff seconds [sdp::seconds_since $began_handoff]
    dict set outcome handoff $handoff
    puts "sdp: hand-off legalization, [sdp::handoff_line $handoff]"
  }
  sdp::fail_point handoff
  set legal [expr {[dict get $outcome handoff state] eq "done" ? [dict get $outcome handoff moves] : {}}]

  set left [sdp::left_cells $plan $outcome]
  sdp::write_def [file join $out sdp.def] $plan $kept $regions $legal
  sdp::write_changes [file join $out changes.tcl] $digest $plan $kept $regions $legal
  sdp::write_left [file join $out left.tsv] $left
  set seconds [sdp::seconds_since $began]
  sdp::write_report [file join $out report.txt] done $digest $seconds $plan $outcome $start $left
  sdp::fail_point outputs
  return "sdp: [llength $kept] of [dict size [dict get $plan trials]] trials kept, [dict size $left] datapath cells left to the placer"
}

proc sdp::extract_steps {config_file out began} {
  lassign [sdp::begin_steps $config_file $out] config digest structure starts
  set timing [sdp::timing_records $config $starts]
  sdp::close_repair $digest
  set snapshot [file join $out snapshot.txt]
  sdp::write_snapshot $snapshot $config $digest $structure $timing
  set extraction [file join $out extraction.txt]
  sdp::run_engine extract $snapshot $extraction
  variable written
  lappend written $extraction
  set records [sdp::read_plan $extraction "" "sdp-extract 1"]
  set seconds [expr {([clock milliseconds] - $began) / 1000.0}]
  sdp::write_report [file join $out report.txt] done $digest $seconds $records
  return "sdp: snapshot and extraction written to $out"
}
