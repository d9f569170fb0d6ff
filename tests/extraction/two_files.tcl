source [file join [file dirname [info script]] prologue.tcl]

setup two_files

# a register file and a smaller store written from one word and read
# through one shared multiplexer form one register-file datapath
set entries [ex::entry_words $words $buses 8]
set program {}
for {set entry 0} {$entry < 4} {incr entry} {
  set id [ex::check_bus $words $buses prog\[$entry\]]
  if {$id ne ""} {
    lappend program $id
  }
}
check::equal [llength $program] 4 "program entry words found"
set holders {}
foreach id [concat $entries $program] {
  set with [ex::paths_with_member $paths $id]
  if {[llength $with] == 0} {
    check::fail "entry word $id is a member of no datapath"
  }
  lappend holders {*}$with

  # with the split the write-data stage ends at the entries, which bound it
  if {[info exists ::env(SDP_STAGE_SPLIT)]} continue
  dict for {path data} $paths {
    check::that {$id ni [dict get $data boundaries]} "entry word $id bounds datapath $path"
  }
}
set holders [lsort -unique $holders]
if {![check::equal [llength $holders] 1 "datapaths holding the entry words of both stores"]} {
  check::finish
}

# the shared read multiplexer ends in that datapath
check::equal [ex::fed_from_path $paths [lindex $holders 0] $buses shared_q] 16 \
    "shared read bits whose last mux cell is in the register-file datapath"
check::finish
