# serves a whole plan, as `sdp-engine plan` writes it, over the session
# protocol on stdin and stdout: the prologue, then one trial for each `next`
# in plan order. Sites are not released on `undo`, so later trials keep the
# places that the plan gave them.
namespace eval plan_session {}

proc plan_session::fail {message} {
  puts stdout "error SDP-007: $message"
  flush stdout
  puts stderr "sdp-engine: SDP-007: $message"
  exit 2
}

# the prologue and the answers of a plan given as its lines
proc plan_session::split_plan {lines} {
  set trial_types {trial array part cell displace wire}
  set arrays {}
  set parts {}
  set cells {}
  set displaced {}
  set wires {}
  set trials {}
  set prologue {}
  foreach line $lines {
    set fields [split $line " "]
    set type [lindex $fields 0]
    switch -- $type {
      array { dict set arrays [lindex $fields 1] [list $line [lindex $fields 2]] }
      part { dict lappend parts [lindex $fields 1] $line }
      cell { dict lappend cells [lindex $fields 1] $line }
      displace { dict lappend displaced [lindex $fields 1] $line }
      wire { dict lappend wires [lindex $fields 1] $line }
      trial { lappend trials $fields }
      end {}
      default { lappend prologue $line }
    }
  }
  set answers {}
  foreach fields $trials {
    set answer [list [join $fields " "]]
    set paths {}
    foreach array [lrange $fields 3 end] {
      lassign [dict get $arrays $array] line path
      lappend answer $line
      dict set paths $path 1
      if {[dict exists $parts $array]} {
        lappend answer {*}[dict get $parts $array]
      }
    }
    foreach array [lrange $fields 3 end] {
      if {[dict exists $cells $array]} {
        lappend answer {*}[dict get $cells $array]
      }
    }
    set id [lindex $fields 1]
    if {[dict exists $displaced $id]} {
      lappend answer {*}[dict get $displaced $id]
    }
    foreach path [dict keys $paths] {
      if {[dict exists $wires $path]} {
        lappend answer {*}[dict get $wires $path]
      }
    }
    lappend answers $answer
  }
  return [list $prologue $answers]
}

proc plan_session::serve {lines} {
  lassign [plan_session::split_plan $lines] prologue answers
  fconfigure stdout -translation lf -buffering full
  puts [join $prologue \n]
  puts ready
  flush stdout
  set pending 0
  while {[gets stdin command] >= 0} {
    if {$command eq ""} continue
    switch -- $command {
      next {
        if {$pending} {
          plan_session::fail "next while a trial waits for keep or undo"
        }
        if {[llength $answers] == 0} {
          puts "done\nend"
        } else {
          puts [join [lindex $answers 0] \n]
          puts end
          set answers [lrange $answers 1 end]
          set pending 1
        }
      }
      keep - undo {
        if {!$pending} {
          plan_session::fail "$command with no trial pending"
        }
        set pending 0
        puts "ok\nend"
      }
      quit {
        exit 0
      }
      default {
        plan_session::fail "unknown command '$command'"
      }
    }
    flush stdout
  }
  exit 0
}
