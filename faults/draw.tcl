#!/usr/bin/env tclsh
# usage: tclsh faults/draw.tcl SEED COUNT FILE...
# appends COUNT new rows to faults/faults.tsv, each a line of one of the
# files with a fault taken from the fixed operator list below

set root [file dirname [file dirname [file normalize [info script]]]]
set table [file join $root faults faults.tsv]

lassign $argv seed count
set files [lrange $argv 2 end]
if {$seed eq "" || ![string is integer -strict $count] || [llength $files] == 0} {
  puts stderr "usage: tclsh faults/draw.tcl SEED COUNT FILE..."
  exit 2
}
expr {srand($seed)}

# operators, tried in this order on a drawn line
set operators {
  relational {{<=} {<} {>=} {>} {==} {!=} {!=} {==} {<} {<=} {>} {>=}}
  logical    {{&&} {||} {||} {&&}}
  arithmetic {{ + } { - } { - } { + }}
  constant   {}
  scale      {}
}

proc check_for {path} {
  switch -glob -- $path {
    engine/*   { return engine }
    tcl/*      { return frontend }
    flow/*.sdc { return constraints }
    flow/*     { return flow }
    default    { return unknown }
  }
}

proc mutate {op pairs text} {
  switch -- $op {
    constant {
      if {[regexp -indices {(?:^|[^A-Za-z0-9_.])([0-9]+)(?![0-9.A-Za-z_])} $text -> span]} {
        lassign $span first last
        set value [string range $text $first $last]
        return [string replace $text $first $last [expr {$value + 1}]]
      }
      return ""
    }
    scale {
      if {[regexp -indices {([0-9]+\.?[0-9]*)} $text -> span]} {
        lassign $span first last
        set value [string range $text $first $last]
        return [string replace $text $first $last [expr {$value * 2}]]
      }
      return ""
    }
    default {
      foreach {from to} $pairs {
        set at [string first $from $text]
        if {$at >= 0} {
          return [string replace $text $at [expr {$at + [string length $from] - 1}] $to]
        }
      }
      return ""
    }
  }
}

# comments and blank lines are never drawn
proc drawable {text} {
  set trimmed [string trim $text]
  if {$trimmed eq ""} { return 0 }
  foreach lead {# // /* * } {
    if {[string first $lead $trimmed] == 0} { return 0 }
  }
  return 1
}

set next 1
if {[file exists $table]} {
  set f [open $table]
  foreach line [split [read $f] \n] {
    if {[regexp {^F([0-9]+)\t} $line -> n] && $n >= $next} { set next [expr {$n + 1}] }
  }
  close $f
} else {
  set f [open $table w]
  puts $f "id\tfile\tline\toperator\tcheck\toriginal\tfaulty\tnote"
  close $f
}

set rows {}
set tries 0
while {[llength $rows] < $count && $tries < 10000} {
  incr tries
  set path [lindex $files [expr {int(rand() * [llength $files])}]]
  set f [open [file join $root $path]]
  set lines [split [read $f] \n]
  close $f
  set number [expr {int(rand() * [llength $lines])}]
  set text [lindex $lines $number]
  if {![drawable $text] || [string first \t $text] >= 0} { continue }
  set check [check_for $path]
  set candidates [expr {$check in {constraints flow} ? {scale constant} : {relational logical arithmetic constant}}]
  foreach op $candidates {
    set faulty [mutate $op [dict get $operators $op] $text]
    if {$faulty ne "" && $faulty ne $text} {
      lappend rows "[join [list F$next $path [expr {$number + 1}] $op $check $text $faulty] \t]\t"
      incr next
      break
    }
  }
}

set f [open $table a]
foreach row $rows { puts $f $row }
close $f
puts "drew [llength $rows] rows into faults/faults.tsv"
