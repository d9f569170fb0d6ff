source [file join [file dirname [info script]] prologue.tcl]

setup regfile2p

# each entry word feeds both read ports; the storage stays in the datapath
set entries [ex::entry_words $words $buses 8]
set holders {}
foreach id $entries {
  set with [ex::paths_with_member $paths $id]
  if {[llength $with] == 0} {
    check::fail "entry word $id is a member of no datapath"
  }
  lappend holders {*}$with
  dict for {path data} $paths {
    check::that {$id ni [dict get $data boundaries]} "entry word $id bounds datapath $path"
  }
}
set holders [lsort -unique $holders]
if {[check::equal [llength $holders] 1 "datapaths holding the entry words"]} {
  set path [lindex $holders 0]

  # both read multiplexers belong to it
  set cells {}
  foreach slice [dict get $paths $path slices] {
    dict set cells [lindex $slice 1] 1
  }
  foreach port {0 1} {
    set reads 0
    foreach flop [ex::bus_insts $buses read\[$port\].data_q] {
      set d [[db::inst $flop] findITerm D]
      foreach iterm [[$d getNet] getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $cells [[$iterm getInst] getName]]} {
          incr reads
        }
      }
    }
    check::equal $reads 16 "read port $port bits whose last mux cell is in the register-file datapath"
  }
}
check::finish
