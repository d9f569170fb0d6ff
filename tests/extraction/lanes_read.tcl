source [file join [file dirname [info script]] prologue.tcl]

set case [expr {[info exists ::env(SDP_CASE)] ? $::env(SDP_CASE) : "lanes_read"}]
setup $case extract_$case
set scalar [expr {$case eq "lanes_read_scalar"}]

# three lanes of one structure; the scalar operand, where there is one,
# bounds each lane
set structures {}
set numbers {}
set lane_paths {}
set results {}
if {$scalar} {
  set operand [ex::check_bus $words $buses s_q 0]
}
for {set lane 0} {$lane < 3} {incr lane} {
  ex::check_bus $words $buses lane_g\[$lane\].x_q 0
  set id [ex::check_bus $words $buses lane_g\[$lane\].y_q]
  foreach flop [ex::bus_insts $buses lane_g\[$lane\].y_q] {
    dict set results $flop $lane
  }
  if {$id eq ""} continue
  set path [ex::sole_path $paths $id "the result of lane $lane"]
  if {$path eq ""} continue
  dict set lane_paths $lane $path
  lappend structures [dict get $paths $path structure]
  lappend numbers [dict get $paths $path lane]
  check::equal [dict get $paths $path width] 8 "width of lane $lane"
  if {$scalar && $operand ne ""} {
    check::that {$operand ni [dict get $paths $path members]} "the scalar operand is a member of lane $lane"
    check::that {$operand in [dict get $paths $path boundaries]} "the scalar operand does not bound lane $lane"
  }
}
check::equal [llength [lsort -unique $structures]] 1 "structures among the three lanes"
check::equal [llength [lsort -unique $numbers]] 3 "distinct lane numbers"

# a read multiplexer cell that reads the results of several lanes is a
# shared cell of each of them and a slice of none
set drivers {}
foreach inst [[db::block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict lappend drivers [$inst getName] [[$other getInst] getName]
        }
      }
    }
  }
}
proc lanes_of {name} {
  global drivers results
  set lanes {}
  set stack [list $name]
  set seen [dict create $name 1]
  while {[llength $stack] > 0} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![dict exists $drivers $cell]} continue
    foreach driver [dict get $drivers $cell] {
      if {[dict exists $seen $driver]} continue
      dict set seen $driver 1
      if {[dict exists $results $driver]} {
        dict set lanes [dict get $results $driver] 1
      } elseif {![ex::is_flop [db::inst $driver]]} {
        lappend stack $driver
      }
    }
  }
  return [lsort [dict keys $lanes]]
}
set slices {}
dict for {path data} $paths {
  foreach slice [dict get $data slices] {
    dict lappend slices [lindex $slice 1] $path
  }
}
set judged 0
foreach flop [ex::bus_insts $buses r_q] {
  set stack [list $flop]
  set mux {}
  while {[llength $stack] > 0} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach driver [expr {[dict exists $drivers $cell] ? [dict get $drivers $cell] : {}}] {
      if {[dict exists $mux $driver] || [ex::is_flop [db::inst $driver]]} continue
      dict set mux $driver 1
      lappend stack $driver
    }
  }
  foreach cell [dict keys $mux] {
    set lanes [lanes_of $cell]
    if {[llength $lanes] < 2} continue
    incr judged
    if {[dict exists $slices $cell]} {
      check::fail "read cell [ex::plain $cell] of lanes $lanes is a slice of datapath [dict get $slices $cell]"
    }
    foreach lane $lanes {
      if {[dict exists $lane_paths $lane]} {
        set path [dict get $lane_paths $lane]
        check::that {$cell in [dict get $paths $path shared]} \
            "read cell [ex::plain $cell] of lanes $lanes is not a shared cell of lane $lane"
      }
    }
  }
}
check::that {$judged > 0} "test case: no read cell reads two lanes"
check::note "$judged read cells of several lanes judged"
check::finish
