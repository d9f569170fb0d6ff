source [file join [file dirname [info script]] prologue.tcl]

setup regfile32

# 32 entry words of 32 bits, each in bit order
set entries [ex::entry_words $words $buses 32]

# entry outputs and write operands are data, never control
set controls {}
foreach control [records::of $records control] {
  dict set controls [lindex $control 0] [lindex $control 1]
}
set kinds [lsort -unique [dict values $controls]]
check::that {"enable" in $kinds} "no enable control found (kinds: $kinds)"
foreach bus [concat {x_q y_q} [lmap entry {0 7 31} {string cat mem\[ $entry \]}]] {
  foreach flop [ex::bus_insts $buses $bus] {
    foreach iterm [[db::inst $flop] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $controls [[$iterm getNet] getName]]} {
        check::fail "data net [ex::plain [[$iterm getNet] getName]] of $bus is a control net"
      }
    }
  }
}

# the entries are one register-file datapath
set holders {}
foreach id $entries {
  lappend holders {*}[ex::paths_with_member $paths $id]
}
check::equal [llength [lsort -unique $holders]] 1 "datapaths holding the entry words"
check::finish
