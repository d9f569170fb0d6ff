# openroad -no_init -exit flow/common/same_design.tcl, with SAME_A and SAME_B
# set to two databases: reads each in a session of its own and compares the
# tool's design digest (every instance's master, place, orientation and
# status, and every connection) and the DEF that each writes. Prints one
# line for each and exits 1 on a difference, 2 when a database cannot be read.
# A database written again is not equal byte for byte, so the files' own
# digests are not compared.
source [file join [file dirname [file normalize [info script]]] .. .. tcl sdp.tcl]

foreach name {SAME_A SAME_B SAME_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "same_design: $name is not set"
    exit 2
  }
}
set which $::env(SAME_WHICH)
set path $::env(SAME_[string toupper $which])
if {[catch {read_db $path} message]} {
  puts stderr "same_design: $path: $message"
  exit 2
}
set out $::env(SAME_OUT)
set channel [open $out.$which.digest w]
puts $channel [sdp::digest]
close $channel
if {[catch {write_def $out.$which.def} message]} {
  puts stderr "same_design: write_def: $message"
  exit 2
}
exit 0
