# openroad -no_init -exit flow/common/refuse.tcl, with REFUSE_ODB and
# REFUSE_CHANGES set: replays a change list on a database that it was not
# made for. Exits 0 only when the replay is refused with SDP-008 and the
# design digest is the same before and after.
source [file join [file dirname [file normalize [info script]]] .. .. tcl sdp.tcl]

foreach name {REFUSE_ODB REFUSE_CHANGES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "refuse: $name is not set"
    exit 2
  }
}
if {[catch {read_db $::env(REFUSE_ODB)} message]} {
  puts stderr "refuse: $message"
  exit 2
}
set before [sdp::digest]
puts "refuse: database digest $before"
set header [gets [set channel [open $::env(REFUSE_CHANGES)]]]
close $channel
puts "refuse: change list begins $header"

set refused [catch {sdp::replay $::env(REFUSE_CHANGES)} message]
set after [sdp::digest]
if {!$refused} {
  puts "refuse: the replay was accepted"
  exit 1
}
puts "refuse: refused, $message"
if {![string match "SDP-008*" $message]} {
  puts "refuse: the refusal is not SDP-008"
  exit 1
}
if {$after ne $before} {
  puts "refuse: the digest after the replay is $after"
  exit 1
}
puts "refuse: the database is unchanged"
exit 0
