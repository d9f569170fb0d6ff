source [file join [file dirname [info script]] prologue.tcl]

setup muxtree

# every word of the delay line and the output is one word
set out [ex::check_bus $words $buses out_q 0]
for {set stage 0} {$stage < 8} {incr stage} {
  ex::check_bus $words $buses line_q\[$stage\] 0
}

# the select flops drive select control nets, directly or through one
# buffer or inverter, and never data
set controls {}
foreach control [records::of $records control] {
  dict set controls [lindex $control 0] [lindex $control 1]
}
set data_nets {}
dict for {id word} $words {
  foreach bit [dict get $word bits] {
    lassign $bit inst pin
    if {$inst eq "-"} continue
    set iterm [[db::inst $inst] findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set data_nets [[$iterm getNet] getName] $id
    }
  }
}
foreach flop [ex::bus_insts $buses sel_q] {
  set nets {}
  foreach iterm [[db::inst $flop] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lappend nets [$net getName]
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$sink isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$sink getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [[$output getNet] getName]
          }
        }
      }
    }
  }
  set found 0
  foreach net $nets {
    if {[dict exists $controls $net]} {
      check::equal [dict get $controls $net] select "kind of control net [ex::plain $net] of [ex::plain $flop]"
      set found 1
    }
    if {[dict exists $data_nets $net]} {
      check::fail "select net [ex::plain $net] of [ex::plain $flop] is a bit of word [dict get $data_nets $net]"
    }
  }
  check::that {$found} "no select control net found for [ex::plain $flop] among [lmap net $nets {ex::plain $net}]"
}

# mux cells sit in the slice of the output bit that they feed
if {$out ne ""} {
  set path [ex::sole_path $paths $out "the output word"]
  if {$path ne ""} {
    check::that {[ex::check_slices $words $paths $path] >= 16} "fewer than 16 mux cells judged"
  }
}
check::finish
