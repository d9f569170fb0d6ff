source [file join [file dirname [info script]] prologue.tcl]

set case [expr {[info exists ::env(SDP_CASE)] ? $::env(SDP_CASE) : "regfile2p"}]
setup $case extract_$case

# each entry word feeds both read ports; the storage stays in the datapath
set entries [ex::entry_words $words $buses 8]
set width [llength [ex::bus_insts $buses mem\[0\]]]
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
  foreach port {0 1} {
    check::equal [ex::fed_from_path $paths $path $buses read\[$port\].data_q] $width \
        "read port $port bits whose last mux cell is in the register-file datapath"
  }
}
check::finish
