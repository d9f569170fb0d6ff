# openroad -no_init -exit flow/common/legalize_start.tcl, with LEGAL_START_ODB
# and LEGAL_OUT_ODB set: the start legalized once by the steps of the tool's
# hand-off legalization, for a stock run from it (the legalized control)
source [file join [file dirname [file normalize [info script]]] .. .. tcl sdp.tcl]

foreach name {LEGAL_START_ODB LEGAL_OUT_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "legalize_start: $name is not set"
    exit 1
  }
}
set result $::env(LEGAL_OUT_ODB)

if {[catch {read_db $::env(LEGAL_START_ODB)} message]} {
  puts stderr "legalize_start: $message"
  exit 1
}
puts "legalize_start: start digest [sdp::digest]"

if {[catch {sdp::legalize_around {}} figures]} {
  puts stderr "legalize_start: the legalization failed: $figures"
  exit 1
}
puts "legalize_start: [sdp::handoff_line $figures]"
puts "legalize_start: legal digest [sdp::digest]"

# written under a temporary name and moved, so that a failed write leaves no
# partial database under the final one
if {[catch {write_db $result.partial; file rename -force $result.partial $result} message]} {
  puts stderr "legalize_start: $message"
  exit 1
}
exit 0
