namespace eval sdp {
  variable plan_fields {
    control 2 word 4 bit 4 datapath 8 member 2 boundary 2 slice 4 shared 2
    model 3 srow 6 band 5 mask 4 candidate 4 array 10 cell 5 displace 5 left 4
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

# the plan as a dict; every instance it names must exist in the block. An
# extraction file reads the same way, with its own header and no digest
proc sdp::read_plan {path digest {header "sdp-plan 1"}} {
  variable plan_fields
  set block [sdp::block]
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel

  set plan [dict create datapaths {} words {} members {} candidates {} arrays {} \
      trials {} displaced {} left {} cells {} datapath_cells {}]
  # long lists grow in flat dicts and join the plan at the end
  set members {}
  set array_cells {}
  set displaced {}
  set left {}
  set datapath_cells {}
  set number 0
  set ended 0
  foreach line $lines {
    incr number
    if {$line eq ""} continue
    if {$ended} {
      sdp::fail 011 "$path:$number: record after end"
    }
    set fields [split $line " "]
    set record [lindex $fields 0]
    set values [lrange $fields 1 end]
    if {$number == 1} {
      if {$line ne $header} {
        sdp::fail 011 "$path:1: not an $header file"
      }
      continue
    }
    if {[dict exists $plan_fields $record] && [llength $values] != [dict get $plan_fields $record]} {
      sdp::fail 011 "$path:$number: $record needs [dict get $plan_fields $record] fields"
    }
    switch -- $record {
      digest {
        if {$values ne [list $digest]} {
          sdp::fail 011 "$path:$number: the plan is for another database (digest [lindex $values 0])"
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
        sdp::plan_integers $path $number [list $x0 $y0 $x1 $y1]
        dict set plan arrays $id [dict create datapath $datapath box [list $x0 $y0 $x1 $y1] \
            axis $axis pitch $pitch mirror $mirror cells {}]
      }
      cell {
        set place [sdp::plan_place $path $number $block $plan arrays $values]
        dict lappend array_cells [lindex $values 0] $place
        dict set plan cells [lindex $place 0] [lindex $values 0]
      }
      trial {
        if {[llength $values] < 3} {
          sdp::fail 011 "$path:$number: trial needs an id, a cost and arrays"
        }
        set arrays [lrange $values 2 end]
        foreach array $arrays {
          if {![dict exists $plan arrays $array]} {
            sdp::fail 011 "$path:$number: trial of unknown array $array"
          }
        }
        dict set plan trials [lindex $values 0] [dict create cost [lindex $values 1] arrays $arrays]
      }
      displace {
        dict lappend displaced [lindex $values 0] [sdp::plan_place $path $number $block $plan trials $values]
      }
      left {
        lassign $values inst datapath reason figure
        dict lappend left $inst [list $datapath $reason $figure]
      }
      end {
        set ended 1
      }
      slice {
        dict lappend datapath_cells [lindex $values 0] [lindex $values 2]
      }
      shared {
        dict lappend datapath_cells [lindex $values 0] [lindex $values 1]
      }
      control - bit - boundary - model - srow - band - mask {}
      default {
        sdp::fail 011 "$path:$number: unknown record '$record'"
      }
    }
  }
  if {!$ended} {
    sdp::fail 011 "$path: no end record, the plan is truncated"
  }
  dict for {array list} $array_cells {
    dict set plan arrays $array cells $list
  }
  dict set plan members $members
  dict set plan displaced $displaced
  dict set plan left $left
  dict set plan datapath_cells $datapath_cells
  if {$digest ne "" && ![dict exists $plan digest]} {
    sdp::fail 011 "$path: no digest record"
  }
  return $plan
}

proc sdp::plan_integers {path number values} {
  foreach value $values {
    if {![string is entier -strict $value]} {
      sdp::fail 011 "$path:$number: '$value' is not an integer"
    }
  }
}

# a cell record of an array or trial OWNER (one of KIND); returns its place
proc sdp::plan_place {path number block plan kind values} {
  variable db_orients
  lassign $values owner inst x y orient
  if {![dict exists $plan $kind $owner]} {
    sdp::fail 011 "$path:$number: a cell of unknown [string range $kind 0 end-1] $owner"
  }
  sdp::plan_integers $path $number [list $x $y]
  if {![dict exists $db_orients $orient]} {
    sdp::fail 011 "$path:$number: unknown orientation '$orient'"
  }
  if {[$block findInst $inst] eq "NULL"} {
    sdp::fail 011 "$path:$number: no instance $inst in the block"
  }
  return [list $inst $x $y $orient]
}

