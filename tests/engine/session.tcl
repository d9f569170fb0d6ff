set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check snapshot sites derived} {
  source [file join $tests lib $library.tcl]
}

check::begin session
set work [check::workdir session]
set cells [snap::asap7_cells]

# two structures over the same rows: an eight-bit lane `p` that fails by
# 80 ps and so is tried first, and a six-bit lane `q` that fails by 40 ps,
# its cells scattered among p's. With p kept, q must go round p's array;
# with p undone, q may take its sites. A wire_share of 1 lets q go round p.
proc place {prefix cell bit} {
  set row [expr {20 + 2 * $bit + ($prefix eq "q_" ? 1 : 0) + int(rand() * 2)}]
  set site [expr {100 + int(rand() * 60)}]
  return [list [snap::site_x $site] [snap::row_y $row] [snap::row_orient $row]]
}

proc port_y {bit} {
  return [snap::row_y [expr {20 + 2 * $bit}]]
}

proc build {name p_slack} {
  global cells work
  snap::asap7_header $name [list 0 0 [expr {2160 + 54 * 300}] [expr {2160 + 270 * 60}]] {wire_share 1}
  snap::asap7_rows 60 1080 1080 300
  foreach master {DFFHQNx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R INVx1_ASAP7_75t_R} {
    snap::add_master $cells $master
  }
  expr {srand(6)}
  lassign [derived::add_lane p_ 8 place port_y $p_slack] p_lane p_clock
  lassign [derived::add_lane q_ 6 place port_y -40] q_lane q_clock
  derived::add_clock [concat $p_clock $q_clock]
  return [snap::write [file join $work $name.txt]]
}

set snapshot [build both -80]
set model [derived::model $snapshot]

# the whole exchange of one session; COMMANDS after the prologue, each
# answer checked for its `end`
proc converse {snapshot commands label} {
  set session [derived::open_session $snapshot]
  lassign [derived::read_until $session {^ready$}] prologue how
  if {$how ne "ok"} {
    check::stop "$label: the prologue ended $how: [lrange $prologue end-2 end]"
  }
  set answers {}
  foreach command $commands {
    lappend answers [derived::ask $session $command $label]
  }
  lassign [derived::close_session $session] status rest
  check::equal $status 0 "$label: exit status at the end of input"
  check::equal [string trim $rest] "" "$label: output after the last answer"
  return [list [lrange $prologue 0 end-1] $answers]
}

# sites of a trial's answer: array cells with their padding, displaced cells
proc answer_sites {model answer} {
  set sites {}
  foreach record [derived::records $answer] {
    lassign $record type owner inst x y
    if {$type ni {cell displace}} continue
    lassign [derived::row_at $model $y] row
    set first [expr {($x - 1080) / 54}]
    set count [derived::sites_of $model $inst]
    if {$type eq "cell"} {
      incr count [derived::reserve $model $inst]
    }
    for {set site $first} {$site < $first + $count} {incr site} {
      dict set sites "$row $site" $inst
    }
  }
  return $sites
}

proc of_type {answer type} {
  return [lmap line $answer {expr {[lindex $line 0] eq $type ? $line : [continue]}}]
}

# keep and undo

lassign [converse $snapshot {next keep next keep next} "keep session"] prologue kept
lassign [converse $snapshot {next undo next undo next} "undo session"] undo_prologue undone
check::equal $undo_prologue $prologue "prologue of the undo session against the keep session"
foreach answers [list $kept $undone] label {keep undo} {
  check::equal [lindex $answers 1] ok "$label session: answer to the first decision"
  check::equal [lindex $answers 3] ok "$label session: answer to the second decision"
  check::equal [lindex $answers 4] done "$label session: answer once both structures are tried"
}
set first [lindex $kept 0]
check::equal [lindex $undone 0] $first "first trial of the undo session against the keep session"
set first_trial [split [lindex [of_type $first trial] 0] " "]
set second_kept [lindex $kept 2]
set second_undone [lindex $undone 2]
check::that {[lindex $first_trial 1] == 1} "first trial record: '$first_trial'"
foreach answer [list $second_kept $second_undone] label {keep undo} {
  set trial [split [lindex [of_type $answer trial] 0] " "]
  check::equal [lindex $trial 1] 2 "$label session: id of the second trial"
  foreach array [lrange $trial 3 end] {
    check::that {$array ni [lrange $first_trial 3 end]} "$label session: the second trial reuses array $array"
  }
}

set p_path [derived::path_of [derived::records $prologue] {p_a_0 p_b_7} "prologue"]
set q_path [derived::path_of [derived::records $prologue] {q_a_0 q_b_5} "prologue"]
foreach answer [list $first $second_kept] path [list $p_path $q_path] label {first second} {
  check::that {[llength [lsearch -all -regexp $answer "^array \\S+ $path "]] == 1} \
      "$label trial: no array of datapath $path"
}

# with p kept, q's array and displaced cells stay off p's sites; with p
# undone, q takes some of them
set held [answer_sites $model $first]
set clash {}
dict for {site inst} [answer_sites $model $second_kept] {
  if {[dict exists $held $site]} {
    lappend clash "$inst on [dict get $held $site]'s site $site"
  }
}
check::equal [llength $clash] 0 "keep session: cells of the second trial on sites of the kept first: [lrange $clash 0 3]"
set reused 0
dict for {site inst} [answer_sites $model $second_undone] {
  if {[dict exists $held $site]} {
    incr reused
  }
}
check::that {$reused > 0} "undo session: the second trial takes none of the undone first trial's sites"
check::note "undo session: the second trial takes $reused sites of the undone first"

# all three answers legal on their own and against what they hold; a cell
# that a later trial places again is where the later trial puts it
proc final_state {records} {
  set last {}
  set index 0
  foreach record $records {
    if {[lindex $record 0] in {cell displace}} {
      dict set last [lindex $record 2] $index
    }
    incr index
  }
  set result {}
  set index 0
  foreach record $records {
    if {[lindex $record 0] ni {cell displace} || [dict get $last [lindex $record 2]] == $index} {
      lappend result $record
    }
    incr index
  }
  return $result
}
foreach answer [list $first [concat $first $second_kept] $second_undone] label {first "first and second kept" "second after undo"} {
  set records [final_state [concat [derived::records $prologue] [derived::records $answer]]]
  derived::check_legal $model $records $label
  derived::check_padding $model $records $label
}

# after an undo the second trial is planned as if the first had never been
# tried: as the only trial of the same snapshot with p not critical, but
# for the ids of its trial and arrays
lassign [converse [build alone 100] {next keep next} "p not critical"] alone_prologue alone
check::equal [lindex $alone 2] done "p not critical: answer after the one trial"
proc without_ids {answer} {
  set result {}
  foreach line $answer {
    set fields [split $line " "]
    switch [lindex $fields 0] {
      trial { set fields [list trial [lindex $fields 2]] }
      array - part - cell - displace { set fields [lreplace $fields 1 1] }
    }
    lappend result [join $fields " "]
  }
  return [lsort $result]
}
set want [without_ids [lindex $alone 0]]
set got [without_ids $second_undone]
foreach type {array part cell wire trial} {
  set want_type [lsearch -all -inline -glob $want "$type *"]
  set got_type [lsearch -all -inline -glob $got "$type *"]
  check::that {[llength $want_type] > 0} "p not critical: no $type record"
  check::same_set $got_type $want_type "undo session: $type records of the second trial against q planned alone"
}
check::same_set [lmap line [lsearch -all -inline -glob $got "displace *"] {lindex $line 1}] \
    [lmap line [lsearch -all -inline -glob $want "displace *"] {lindex $line 1}] \
    "undo session: cells displaced by the second trial against q planned alone"

# plan gives the keep session's records

set plan_path [file join $work both.plan]
set result [engine::run plan $snapshot $plan_path]
if {[check::equal [dict get $result status] 0 "sdp-engine plan exit status"]} {
  set lines [split [string trimright [check::read_text $plan_path] \n] \n]
  set want [concat $prologue [lindex $kept 0] [lindex $kept 2] end]
  check::equal [llength $lines] [llength $want] "lines of the plan against the keep session"
  for {set index 0} {$index < min([llength $lines], [llength $want])} {incr index} {
    if {[lindex $lines $index] ne [lindex $want $index]} {
      check::fail "plan line [expr {$index + 1}] '[lindex $lines $index]' against the keep session's '[lindex $want $index]'"
      break
    }
  }
}

# protocol errors: one line on standard output naming the code, the usual
# line on standard error, exit status 2

proc expect_error {snapshot commands code label} {
  set session [derived::open_session $snapshot]
  lassign [derived::read_until $session {^ready$}] prologue how
  if {$how ne "ok"} {
    set lines $prologue
  } else {
    set channel [dict get $session channel]
    set lines {}
    foreach command $commands {
      puts $channel $command
      flush $channel
      lassign [derived::read_until $session {^end$}] answer how
      lappend lines {*}$answer
      if {$how ne "ok"} break
    }
  }
  lassign [derived::close_session $session] status rest
  lappend lines {*}[split [string trim $rest] \n]
  set lines [lmap line $lines {expr {$line eq "" ? [continue] : $line}}]
  set errors [lsearch -all -inline -glob $lines "error *"]
  check::equal $status 2 "$label: exit status"
  if {[check::equal [llength $errors] 1 "$label: error lines on standard output"]} {
    set line [lindex $errors 0]
    check::equal [lindex $lines end] $line "$label: last line of standard output"
    if {[check::that {[regexp "^error ($code): (\\S.*)\$" $line -> got message]} \
        "$label: error line '$line' does not name $code and a message"]} {
      set stderr [string trim [check::read_text [dict get $session errors]]]
      check::equal $stderr "sdp-engine: $got: $message" "$label: standard error"
    }
  }
}

expect_error $snapshot {keep} SDP-007 "keep before any trial"
expect_error $snapshot {undo} SDP-007 "undo before any trial"
expect_error $snapshot {next keep undo} SDP-007 "undo of a decided trial"
expect_error $snapshot {next keep next keep next keep} SDP-007 "keep after done"
expect_error $snapshot {next next} SDP-007 "next while a trial is pending"
expect_error $snapshot {frobnicate} SDP-007 "an unknown command"
expect_error $snapshot {NEXT} SDP-007 "a command in capitals"

set text [check::read_text $snapshot]
check::write_text [file join $work truncated.txt] [string range $text 0 [string last "\nend" $text]]
expect_error [file join $work truncated.txt] {next} SDP-011 "a truncated snapshot"
check::write_text [file join $work unknown.txt] [string map {"\ndie " "\nwidth 5\ndie "} $text]
expect_error [file join $work unknown.txt] {next} SDP-011 "a snapshot with an unknown record"
expect_error [file join $work missing.txt] {next} {SDP-0[0-9][0-9]} "a missing snapshot"

# blank lines are ignored and quit ends the session
set session [derived::open_session $snapshot]
lassign [derived::read_until $session {^ready$}] prologue how
check::equal $how ok "blank lines: prologue"
set channel [dict get $session channel]
puts $channel ""
set answer [derived::ask $session next "blank lines"]
check::that {[llength [of_type $answer trial]] == 1} "blank lines: the next after them has no trial record"
puts $channel quit
flush $channel
lassign [derived::close_session $session] status rest
check::equal $status 0 "quit: exit status"
check::equal [string trim $rest] "" "quit: output after quit"

check::finish
