namespace eval sram_ihp {}

# a run configuration for a case of cases/sram_ihp.tcl: the kit's cell
# Liberty and the case's SRAM views at each corner, one mode
proc sram_ihp::config {name dir {params {}}} {
  set case_dir [file join [check::env SDP_CASES_WORK] $name]
  set views [string trim [check::read_text [check::need_file [file join $case_dir views.txt] "SRAM views of $name"]]]
  set sdc [check::need_file [file join $case_dir $name.sdc] "constraints of $name"]
  set lines [list "sdp-config 1"]
  foreach {corner role kit_corner view} {slow slow SS slow_1p08V_125C fast fast FF fast_1p32V_m55C} {
    if {![dict exists $views $view]} {
      check::stop "no $view view of case $name"
    }
    lappend lines "corner $corner $role [cases::liberty ihp $kit_corner] [join [dict get $views $view] { }]"
  }
  lappend lines "mode func $sdc"
  lappend lines "rc \$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl"
  dict for {key value} $params {
    lappend lines "param $key $value"
  }
  set path [file join $dir sdp.cfg]
  check::write_text $path "[join $lines \n]\n"
  return $path
}

proc sram_ihp::db {name} {
  return [check::need_file [file join [check::env SDP_CASES_WORK] $name $name.odb] "placed case $name"]
}

# Liberty text as nested groups: each group is {type args attributes
# children}, attributes a dict of simple and complex attributes
proc sram_ihp::parse_liberty {path} {
  set text [check::read_text [check::need_file $path Liberty]]
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text { } text
  set tokens [regexp -all -inline {"[^"]*"|[{}();:,]|[^\s{}();:,"]+} $text]
  set position 0
  set top [sram_ihp::parse_group $tokens position]
  return [lindex $top 3]
}

proc sram_ihp::parse_group {tokens positionName} {
  upvar 1 $positionName position
  set attributes {}
  set children {}
  set count [llength $tokens]
  while {$position < $count} {
    set token [lindex $tokens $position]
    if {$token eq "\}"} {
      incr position
      break
    }
    if {$token eq ";"} {
      incr position
      continue
    }
    set name $token
    incr position
    set next [lindex $tokens $position]
    if {$next eq ":"} {
      incr position
      set value {}
      while {[lindex $tokens $position] ni {; \}}} {
        lappend value [string trim [lindex $tokens $position] \"]
        incr position
      }
      dict set attributes $name [join $value " "]
      continue
    }
    if {$next eq "("} {
      incr position
      set args {}
      set depth 1
      while {$position < $count} {
        set token [lindex $tokens $position]
        incr position
        if {$token eq "("} {
          incr depth
        } elseif {$token eq ")"} {
          if {[incr depth -1] == 0} break
        } elseif {$token ne ","} {
          lappend args [string trim $token \"]
        }
      }
      if {[lindex $tokens $position] eq "\{"} {
        incr position
        set child [sram_ihp::parse_group $tokens position]
        lappend children [list $name $args [lindex $child 2] [lindex $child 3]]
      } else {
        dict lappend attributes $name $args
      }
      continue
    }
  }
  return [list group {} $attributes $children]
}

proc sram_ihp::children {group type} {
  return [lmap child [lindex $group 3] {expr {[lindex $child 0] eq $type ? $child : [continue]}}]
}

proc sram_ihp::attribute {group name} {
  set attributes [lindex $group 2]
  if {![dict exists $attributes $name]} {
    return ""
  }
  return [dict get $attributes $name]
}

# numbers of a complex attribute such as index_1 ("0.1, 0.2")
proc sram_ihp::numbers {values} {
  return [regexp -all -inline {[-+0-9.eE]+} [join $values " "]]
}

# value of a delay table at zero slew and zero load, extrapolated from the
# first two entries of each axis
proc sram_ihp::intrinsic {table templates} {
  set first [sram_ihp::numbers [sram_ihp::attribute $table index_1]]
  set second [sram_ihp::numbers [sram_ihp::attribute $table index_2]]
  set template [lindex $table 1 0]
  if {[llength $first] == 0 && [dict exists $templates $template]} {
    set first [sram_ihp::numbers [sram_ihp::attribute [dict get $templates $template] index_1]]
    set second [sram_ihp::numbers [sram_ihp::attribute [dict get $templates $template] index_2]]
  }
  set values [sram_ihp::numbers [sram_ihp::attribute $table values]]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  lassign $first x0 x1
  set tx [expr {-$x0 / ($x1 - $x0)}]
  if {[llength $second] < 2} {
    lassign $values v0 v1
    return [expr {$v0 + $tx * ($v1 - $v0)}]
  }
  lassign $second y0 y1
  set ty [expr {-$y0 / ($y1 - $y0)}]
  set columns [llength $second]
  set v00 [lindex $values 0]
  set v01 [lindex $values 1]
  set v10 [lindex $values $columns]
  set v11 [lindex $values [expr {$columns + 1}]]
  return [expr {(1 - $tx) * (1 - $ty) * $v00 + $tx * (1 - $ty) * $v10 + (1 - $tx) * $ty * $v01 + $tx * $ty * $v11}]
}

# single-input cells whose output repeats the input, as a dict of name to
# {area delay}, the delay in ps the lesser of rise and fall at zero slew and
# load
proc sram_ihp::repeaters {path} {
  set groups [sram_ihp::parse_liberty $path]
  set library [lindex $groups 0]
  set unit [sram_ihp::attribute $library time_unit]
  if {![regexp {^([0-9.]+)\s*(ns|ps)$} $unit -> count name]} {
    check::stop "$path: time unit '$unit' not read"
  }
  set scale [expr {$count * ($name eq "ns" ? 1000.0 : 1.0)}]
  set templates {}
  foreach template [sram_ihp::children $library lu_table_template] {
    dict set templates [lindex $template 1 0] $template
  }
  set result {}
  foreach cell [sram_ihp::children $library cell] {
    set inputs {}
    set outputs {}
    foreach pin [sram_ihp::children $cell pin] {
      switch [sram_ihp::attribute $pin direction] {
        input { lappend inputs $pin }
        output { lappend outputs $pin }
        default { lappend inputs $pin }
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
    set input [lindex $inputs 0 1 0]
    set output [lindex $outputs 0]
    set function [string map {" " "" ( "" ) ""} [sram_ihp::attribute $output function]]
    if {$function ne $input} continue
    set delays {}
    foreach timing [sram_ihp::children $output timing] {
      foreach type {cell_rise cell_fall} {
        foreach table [sram_ihp::children $timing $type] {
          lappend delays [sram_ihp::intrinsic $table $templates]
        }
      }
    }
    if {[llength $delays] == 0} continue
    dict set result [lindex $cell 1 0] [list [sram_ihp::attribute $cell area] [expr {$scale * [tcl::mathfunc::min {*}$delays]}]]
  }
  return $result
}

# the hold cell of the fast and slow Liberty files: dict of name, delay at
# each corner in ps and width in sites of ROW_HEIGHT by SITE_WIDTH, both in
# database units of UNITS a micron
proc sram_ihp::hold_cell {fast_libs slow_libs row_height site_width units} {
  set fast {}
  foreach path $fast_libs {
    set fast [dict merge $fast [sram_ihp::repeaters $path]]
  }
  set slow {}
  foreach path $slow_libs {
    set slow [dict merge $slow [sram_ihp::repeaters $path]]
  }
  set ranked {}
  dict for {name figures} $fast {
    if {![dict exists $slow $name]} continue
    lassign $figures area delay
    lappend ranked [list [expr {$delay / $area}] $area $name]
  }
  if {[llength $ranked] == 0} {
    check::stop "no hold cell in $fast_libs and $slow_libs"
  }
  set best [lindex [lsort -command sram_ihp::by_hold_rank $ranked] 0]
  set name [lindex $best 2]
  lassign [dict get $fast $name] area fast_delay
  set slow_delay [lindex [dict get $slow $name] 1]

  # the area is taken in whole square database units first, so that an
  # exact quotient such as 16.3296 / 1.8144 is not rounded up by float error
  set sites [expr {int(ceil(round($area * $units * $units) / double($row_height * $site_width) - 1e-9))}]
  return [dict create name $name width $sites fast $fast_delay slow $slow_delay]
}

# largest delay per area first, then least area, then name
proc sram_ihp::by_hold_rank {a b} {
  foreach index {0 1} sign {-1 1} {
    set x [lindex $a $index]
    set y [lindex $b $index]
    if {$x != $y} {
      return [expr {$x < $y ? -$sign : $sign}]
    }
  }
  return [string compare [lindex $a 2] [lindex $b 2]]
}

# hold cells that hold slacks FAST and SLOW (ps) need, by the larger corner
proc sram_ihp::need {hold fast slow} {
  set need 0
  foreach {slack delay} [list $fast [dict get $hold fast] $slow [dict get $hold slow]] {
    if {$slack ne "inf" && $slack < 0} {
      set need [expr {max($need, int(ceil(-$slack / $delay - 1e-9)))}]
    }
  }
  return $need
}

# worst hold slack of each macro pin at each role, from a snapshot: dict of
# "INST PIN" to a dict of role to slack
proc sram_ihp::macro_hold {snapshot} {
  set roles {}
  foreach scene [records::of $snapshot scene] {
    dict set roles [lindex $scene 0] [lindex $scene 3]
  }
  set result {}
  foreach slack [records::of $snapshot slack] {
    lassign $slack scene inst pin setup hold
    set role [dict get $roles $scene]
    set key [list $inst $pin]
    if {$hold eq "inf"} continue
    if {![dict exists $result $key $role] || $hold < [dict get $result $key $role]} {
      dict set result $key $role $hold
    }
  }
  return $result
}

# fast and slow corner Liberty files of a configuration, in its order
proc sram_ihp::config_libs {config role} {
  foreach line [split [check::read_text $config] \n] {
    if {[lindex $line 0] eq "corner" && [lindex $line 2] eq $role} {
      return [lmap path [lrange $line 3 end] {string map [list {$FLOW_HOME} [check::env FLOW_HOME]] $path}]
    }
  }
  check::stop "$config has no $role corner"
}
