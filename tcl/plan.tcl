namespace eval sdp {
  variable engine {}
  variable engine_wait_s 1800
  variable engine_event ""
  variable plan_fields {
    control 2 word 4 bit 4 datapath 8 member 2 boundary 2 slice 4 shared 2
    model 3 srow 6 band 5 mask 4 candidate 4 array 10 part 9 cell 5 trial 3 displace 5
    wire 3 left 4 digest 1
  }
}

proc sdp::engine_path {} {
  variable root
  if {[info exists ::env(SDP_ENGINE)] && $::env(SDP_ENGINE) ne ""} {
    return $::env(SDP_ENGINE)
  }
  return [file join [file dirname $root] build cmake engine sdp-engine]
}

# the engine's own SDP code is passed on; anything else is SDP-007
proc sdp::run_engine {command snapshot output} {
  set engine [sdp::engine_path]
  if {![file executable $engine]} {
    sdp::fail 007 "no engine at $engine"
  }
  set errors [sdp::temp_file engine]
  set status [catch {exec $engine $command $snapshot -o $output 2> $errors} message options]
  set text ""
  if {[file exists $errors]} {
    set channel [open $errors r]
    set text [string trim [read $channel]]
    close $channel
    file delete $errors
  }
  if {$status} {
    if {[regexp -line {^sdp-engine: SDP-(\d\d\d): (.*)$} $text -> code cause]} {
      sdp::fail $code "engine: $cause"
    }
    set detail [expr {$text ne "" ? $text : $message}]
    sdp::fail 007 "$engine $command failed: [lindex [split $detail \n] 0]"
  }
  if {![file isfile $output]} {
    sdp::fail 007 "$engine $command wrote no $output"
  }
}

proc sdp::new_plan {} {
  return [dict create datapaths {} words {} members {} candidates {} arrays {} \
      trials {} displaced {} left {} cells {} datapath_cells {} wires {}]
}

# the engine session: a pipe to `sdp-engine session`, its standard error in
# a file, and every record that it answered, for plan.txt
proc sdp::engine_open {snapshot digest} {
  variable engine
  set path [sdp::engine_path]
  if {![file executable $path]} {
    sdp::fail 007 "no engine at $path"
  }
  set errors [sdp::temp_file engine]
  if {[catch {open [list | $path session $snapshot 2> $errors] r+} channel]} {
    sdp::fail 007 "$path session does not start: $channel"
  }
  fconfigure $channel -translation lf -encoding utf-8 -buffering line -blocking 0
  set engine [dict create channel $channel errors $errors path $path lines {} number 0]

  set lines [sdp::engine_read ready]
  if {[lindex $lines 0] ne "sdp-plan 1"} {
    sdp::fail 011 "engine session:1: the prologue does not start with sdp-plan 1"
  }
  set plan [sdp::new_plan]
  sdp::add_records plan [lrange $lines 1 end] "engine session" 2 $digest
  if {![dict exists $plan digest]} {
    sdp::fail 011 "engine session: no digest record in the prologue"
  }
  dict set engine lines $lines
  return $plan
}

# lines up to the line END, which is left out; an error line or the end of
# the engine's output stops the run with the engine's own message
proc sdp::engine_read {end} {
  variable engine
  set channel [dict get $engine channel]
  set lines {}
  while {1} {
    set line [sdp::engine_line $channel]
    dict incr engine number
    if {$line eq $end} {
      return $lines
    }
    if {[string match "error *" $line]} {
      if {[regexp {^error SDP-(\d\d\d): (.*)$} $line -> code message]} {
        sdp::engine_close
        sdp::fail $code "engine: $message"
      }
      sdp::engine_lost "malformed error line '$line'"
    }
    lappend lines $line
  }
}

# one line, waiting at most engine_wait_s for it, since an engine that
# waits for a command while the front end waits for its answer never ends
proc sdp::engine_line {channel} {
  variable engine_wait_s
  variable engine_event
  while {[gets $channel line] < 0} {
    if {[eof $channel]} {
      sdp::engine_lost "the engine ended without an answer"
    }
    set engine_event wait
    fileevent $channel readable [list set ::sdp::engine_event line]
    set timer [after [expr {int($engine_wait_s * 1000)}] [list set ::sdp::engine_event late]]
    vwait ::sdp::engine_event
    after cancel $timer
    fileevent $channel readable {}
    if {$engine_event eq "late"} {
      sdp::engine_lost "no line from the engine for $engine_wait_s s"
    }
  }
  return $line
}

proc sdp::engine_send {command} {
  variable engine
  if {[catch {puts [dict get $engine channel] $command; flush [dict get $engine channel]} message]} {
    sdp::engine_lost "the engine took no command '$command': $message"
  }
}

# the engine died or spoke out of turn: its standard error names the cause
proc sdp::engine_lost {cause} {
  variable engine
  set path [dict get $engine path]
  set errors [dict get $engine errors]
  catch {fconfigure [dict get $engine channel] -blocking 1}
  catch {close [dict get $engine channel]}
  dict set engine channel ""
  set text ""
  if {[file exists $errors]} {
    set channel [open $errors r]
    set text [string trim [read $channel]]
    close $channel
  }
  sdp::engine_close
  if {[regexp -line {^sdp-engine: SDP-(\d\d\d): (.*)$} $text -> code message]} {
    sdp::fail $code "engine: $message"
  }
  if {$text ne ""} {
    append cause ": [lindex [split $text \n] 0]"
  }
  sdp::fail 007 "$path session: $cause"
}

proc sdp::engine_close {} {
  variable engine
  if {![info exists engine] || [dict size $engine] == 0} {
    return
  }
  if {[dict get $engine channel] ne ""} {
    catch {fconfigure [dict get $engine channel] -blocking 1}
    catch {close [dict get $engine channel]}
  }
  catch {file delete [dict get $engine errors]}
  set engine {}
}

# the next structure in rank order: the id of its trial, "" when no lane of
# it got an array, or "done"
proc sdp::engine_next {plan_var} {
  variable engine
  upvar 1 $plan_var plan
  sdp::engine_send next
  set first [expr {[dict get $engine number] + 1}]
  set lines [sdp::engine_read end]
  if {$lines eq {done}} {
    return done
  }
  set before [dict keys [dict get $plan trials]]
  sdp::add_records plan $lines "engine session" $first [dict get $plan digest]
  dict lappend engine lines {*}$lines
  set trials [lmap id [dict keys [dict get $plan trials]] {expr {$id in $before ? [continue] : $id}}]
  if {[llength $trials] > 1} {
    sdp::fail 011 "engine session:$first: one answer holds [llength $trials] trials"
  }
  if {[llength $trials] == 1 && ![string match "trial *" [lindex $lines 0]]} {
    sdp::fail 011 "engine session:$first: the answer does not start with its trial"
  }
  return [lindex $trials 0]
}

proc sdp::engine_decide {verdict} {
  sdp::engine_send $verdict
  set lines [sdp::engine_read end]
  if {$lines ne {ok}} {
    sdp::engine_lost "the answer to $verdict is '[join $lines { / }]', not ok"
  }
}

# quit, then the whole session as plan.txt
proc sdp::engine_finish {path} {
  variable engine
  sdp::engine_send quit
  set channel [dict get $engine channel]
  fconfigure $channel -blocking 1
  set rest [read $channel]
  if {[string trim $rest] ne ""} {
    sdp::engine_lost "output after quit: '[lindex [split [string trim $rest] \n] 0]'"
  }
  if {[catch {close $channel} message]} {
    dict set engine channel ""
    sdp::engine_lost "the engine failed at quit ($message)"
  }
  dict set engine channel ""
  set lines [dict get $engine lines]
  catch {file delete [dict get $engine errors]}
  set engine {}
  sdp::write_file $path "[join $lines \n]\nend\n"
}

# the plan as a dict; every instance it names must exist in the block. An
# extraction file reads the same way, with its own header and no digest
proc sdp::read_plan {path digest {header "sdp-plan 1"}} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set lines [split [string trimright $text \n] \n]
  if {[lindex $lines 0] ne $header} {
    sdp::fail 011 "$path:1: not an $header file"
  }
  if {[lindex $lines end] ne "end"} {
    sdp::fail 011 "$path: no end record, the plan is truncated"
  }
  set plan [sdp::new_plan]
  sdp::add_records plan [lrange $lines 1 end-1] $path 2 $digest
  if {$digest ne "" && ![dict exists $plan digest]} {
    sdp::fail 011 "$path: no digest record"
  }
  return $plan
}

# records of LINES into the plan held by PLAN_VAR; WHERE and FIRST name the
# line numbers in messages. Long lists grow in flat dicts and join the plan
# at the end, and trials and parts are checked once their arrays are read.
proc sdp::add_records {plan_var lines where first digest} {
  variable plan_fields
  upvar 1 $plan_var plan
  set block [sdp::block]
  set members {}
  set array_cells {}
  set displaced {}
  set left {}
  set datapath_cells {}
  set parts {}
  set new_arrays {}
  set new_trials {}
  set number [expr {$first - 1}]
  foreach line $lines {
    incr number
    set fields [split $line " "]
    set record [lindex $fields 0]
    set values [lrange $fields 1 end]
    if {![dict exists $plan_fields $record]} {
      sdp::fail 011 "$where:$number: unknown record '$line'"
    }
    set count [dict get $plan_fields $record]
    if {$record eq "trial" ? [llength $values] < 3 : [llength $values] != $count} {
      sdp::fail 011 "$where:$number: $record needs [expr {$record eq "trial" ? "an id, a cost and arrays" : "$count fields"}]"
    }
    switch -- $record {
      digest {
        if {$values ne [list $digest]} {
          sdp::fail 011 "$where:$number: the plan is for another database (digest [lindex $values 0])"
        }
        dict set plan digest $digest
      }
      datapath {
        lassign $values id structure lane width cells assigned regularity anchor
        dict set plan datapaths $id [dict create structure $structure lane $lane width $width \
            cells $cells assigned $assigned regularity $regularity anchor $anchor]
      }
      word {
        lassign $values id kind bits ordered
        dict set plan words $id $ordered
      }
      member {
        dict lappend members [lindex $values 0] [lindex $values 1]
      }
      candidate {
        lassign $values id wns tns scene
        dict set plan candidates $id [list $wns $tns $scene]
      }
      array {
        lassign $values id datapath band x0 y0 x1 y1 axis pitch mirror
        sdp::plan_integers $where $number [list $band $x0 $y0 $x1 $y1]
        if {[dict exists $plan arrays $id]} {
          sdp::fail 011 "$where:$number: array $id given twice"
        }
        dict set plan arrays $id [dict create datapath $datapath band $band box [list $x0 $y0 $x1 $y1] \
            axis $axis pitch $pitch mirror $mirror cells {} parts {}]
        lappend new_arrays $id
      }
      part {
        lassign $values array index band x0 y0 x1 y1 low high
        sdp::plan_integers $where $number [list $index $band $x0 $y0 $x1 $y1 $low $high]
        if {![dict exists $plan arrays $array]} {
          sdp::fail 011 "$where:$number: a part of unknown array $array"
        }
        dict lappend parts $array [list $number $index $band [list $x0 $y0 $x1 $y1] $low $high]
      }
      cell {
        set place [sdp::plan_place $where $number $block $plan arrays $values]
        dict lappend array_cells [lindex $values 0] $place
        dict set plan cells [lindex $place 0] [lindex $values 0]
      }
      trial {
        set id [lindex $values 0]
        if {[dict exists $plan trials $id]} {
          sdp::fail 011 "$where:$number: trial $id given twice"
        }
        dict set plan trials $id [dict create cost [lindex $values 1] arrays [lrange $values 2 end]]
        lappend new_trials [list $number $id]
      }
      displace {
        dict lappend displaced [lindex $values 0] [sdp::plan_place $where $number $block $plan trials $values]
      }
      wire {
        lassign $values datapath derived global
        if {![dict exists $plan datapaths $datapath]} {
          sdp::fail 011 "$where:$number: wire of unknown datapath $datapath"
        }
        if {![string is double -strict $derived] || ![string is double -strict $global]} {
          sdp::fail 011 "$where:$number: wire lengths '$derived $global' are not numbers"
        }
        dict set plan wires $datapath [list $derived $global]
      }
      left {
        lassign $values inst datapath reason figure
        dict lappend left $inst [list $datapath $reason $figure]
      }
      slice {
        dict lappend datapath_cells [lindex $values 0] [lindex $values 2]
      }
      shared {
        dict lappend datapath_cells [lindex $values 0] [lindex $values 1]
      }
      control - bit - boundary - model - srow - band - mask {}
    }
  }

  foreach item $new_trials {
    lassign $item number id
    foreach array [dict get $plan trials $id arrays] {
      if {![dict exists $plan arrays $array]} {
        sdp::fail 011 "$where:$number: trial of unknown array $array"
      }
    }
  }
  foreach array $new_arrays {
    if {![dict exists $parts $array]} {
      sdp::fail 011 "$where: array $array has no part record"
    }
    lassign [dict get $plan arrays $array box] ax0 ay0 ax1 ay1
    set list {}
    foreach part [lsort -integer -index 1 [dict get $parts $array]] {
      lassign $part number index band box low high
      lassign $box x0 y0 x1 y1
      if {$index != [llength $list]} {
        sdp::fail 011 "$where:$number: part $index of array $array, where part [llength $list] is due"
      }
      if {$x0 >= $x1 || $y0 >= $y1 || $x0 < $ax0 || $y0 < $ay0 || $x1 > $ax1 || $y1 > $ay1 || $low > $high} {
        sdp::fail 011 "$where:$number: part $index of array $array is empty or lies outside the array's box"
      }
      lappend list [dict create band $band box $box bits [list $low $high]]
    }
    dict set plan arrays $array parts $list
  }
  dict for {array list} $array_cells {
    dict set plan arrays $array cells [concat [dict get $plan arrays $array cells] $list]
  }
  foreach {key flat} [list members $members displaced $displaced left $left datapath_cells $datapath_cells] {
    dict for {name list} $flat {
      if {[dict exists $plan $key $name]} {
        set list [concat [dict get $plan $key $name] $list]
      }
      dict set plan $key $name $list
    }
  }
}

proc sdp::plan_integers {where number values} {
  foreach value $values {
    if {![string is entier -strict $value]} {
      sdp::fail 011 "$where:$number: '$value' is not an integer"
    }
  }
}

# a cell record of an array or trial OWNER (one of KIND); returns its place
proc sdp::plan_place {where number block plan kind values} {
  variable db_orients
  lassign $values owner inst x y orient
  if {![dict exists $plan $kind $owner]} {
    sdp::fail 011 "$where:$number: a cell of unknown [string range $kind 0 end-1] $owner"
  }
  sdp::plan_integers $where $number [list $x $y]
  if {![dict exists $db_orients $orient]} {
    sdp::fail 011 "$where:$number: unknown orientation '$orient'"
  }
  if {[$block findInst $inst] eq "NULL"} {
    sdp::fail 011 "$where:$number: no instance $inst in the block"
  }
  return [list $inst $x $y $orient]
}

