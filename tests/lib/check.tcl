namespace eval check {
  variable failures 0
  variable test [file rootname [file tail [info script]]]
}

proc check::begin {name} {
  variable test
  variable failures
  set test $name
  set failures 0
  puts "$name: start"
}

proc check::fail {message} {
  variable failures
  incr failures
  puts "FAIL: $message"
}

# stop at once when later checks would only repeat the same failure
proc check::stop {message} {
  variable test
  puts "FAIL: $message"
  puts "$test: failed"
  exit 1
}

proc check::that {condition message} {
  if {[catch {uplevel 1 [list expr $condition]} result]} {
    check::fail "$message (cannot evaluate: $result)"
    return 0
  }
  if {!$result} {
    check::fail $message
    return 0
  }
  return 1
}

proc check::equal {got want message} {
  if {$got ne $want} {
    check::fail "$message: got '$got', expected '$want'"
    return 0
  }
  return 1
}

proc check::note {message} {
  puts "  $message"
}

proc check::finish {} {
  variable test
  variable failures
  if {$failures > 0} {
    puts "$test: $failures failed"
    exit 1
  }
  puts "$test: passed"
  exit 0
}

proc check::env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check::stop "environment variable $name is not set"
  }
  return $::env($name)
}

proc check::need_file {path what} {
  if {![file isfile $path]} {
    check::stop "$what missing: $path"
  }
  return $path
}

proc check::read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc check::write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# fresh scratch folder for one test
proc check::workdir {name} {
  set dir [file join [check::env SDP_TEST_WORK] $name]
  file delete -force $dir
  file mkdir $dir
  return $dir
}

# WORD appears in TEXT as a whole word
proc check::mentions {text word} {
  set quoted [regsub -all {[][{}()*+?.\\^$|]} $word {\\&}]
  return [regexp -- "(^|\[^A-Za-z0-9_\])${quoted}(\$|\[^A-Za-z0-9_\])" $text]
}

proc check::is_number {value} {
  return [string is double -strict $value]
}

# sets in list form, compared without order
proc check::same_set {got want message} {
  set got [lsort -unique $got]
  set want [lsort -unique $want]
  if {$got eq $want} {
    return 1
  }
  set missing {}
  set extra {}
  foreach item $want {
    if {[lsearch -exact -sorted $got $item] < 0} {
      lappend missing $item
    }
  }
  foreach item $got {
    if {[lsearch -exact -sorted $want $item] < 0} {
      lappend extra $item
    }
  }
  check::fail "$message: [llength $missing] missing [lrange $missing 0 9], [llength $extra] extra [lrange $extra 0 9]"
  return 0
}

proc check::shuffled {items} {
  set keyed {}
  foreach item $items {
    lappend keyed [list [expr {rand()}] $item]
  }
  return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

namespace eval records {}

# records of a file that starts with HEADER and ends with end
proc records::read {path header} {
  check::need_file $path "record file"
  set lines [split [string trimright [check::read_text $path] "\n"] "\n"]
  if {[lindex $lines 0] ne $header} {
    check::stop "$path: first line is '[lindex $lines 0]', expected '$header'"
  }
  if {[lindex $lines end] ne "end"} {
    check::stop "$path: last line is '[lindex $lines end]', expected 'end'"
  }
  set result {}
  foreach line [lrange $lines 1 end-1] {
    if {[string trim $line] eq ""} {
      check::stop "$path: blank line inside the records"
    }
    lappend result [split $line " "]
  }
  return $result
}

proc records::of {records type} {
  set result {}
  foreach record $records {
    if {[lindex $record 0] eq $type} {
      lappend result [lrange $record 1 end]
    }
  }
  return $result
}

# every record of TYPE must have COUNT fields after the type
proc records::expect_fields {records type count} {
  foreach record [records::of $records $type] {
    if {[llength $record] != $count} {
      check::fail "$type record has [llength $record] fields, expected $count: $record"
    }
  }
}

namespace eval engine {}

proc engine::path {} {
  set path [check::env SDP_ENGINE]
  if {![file executable $path]} {
    check::stop "engine binary missing: $path"
  }
  return $path
}

# runs one engine command; returns a dict of status, stderr and output path
proc engine::run {command snapshot output} {
  set engine [engine::path]
  set status 0
  if {[catch {exec $engine $command $snapshot -o $output 2>@1} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      set status -1
    }
  }
  return [dict create status $status message $message output $output]
}

# the engine must succeed and write its records
proc engine::records {command snapshot output header} {
  set result [engine::run $command $snapshot $output]
  if {[dict get $result status] != 0} {
    check::stop "sdp-engine $command failed with status [dict get $result status]: [dict get $result message]"
  }
  return [records::read $output $header]
}

# the engine must fail with status 2 and one line naming CODE and one of DETAILS
proc engine::expect_error {command snapshot output code {details ""}} {
  set result [engine::run $command $snapshot $output]
  set message [string trim [dict get $result message]]
  set label "sdp-engine $command [file tail $snapshot]"
  if {![check::equal [dict get $result status] 2 "$label exit status"]} {
    check::note "engine said: $message"
    return 0
  }
  set ok [check::that {[string match "sdp-engine: $code: *" $message]} \
      "$label: message '$message' does not start with 'sdp-engine: $code:'"]
  if {$ok && $details ne ""} {
    set named 0
    foreach detail $details {
      if {[check::mentions $message $detail]} {
        set named 1
      }
    }
    set ok [check::that {$named} "$label: message '$message' names none of '$details'"]
  }
  return $ok
}
