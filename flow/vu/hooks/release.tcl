# PRE_FINAL_REPORT_TCL of a guarded run: after the fill cells, the last step
# that places cells, the tool's groups and regions are taken off the design
# (sdp::release_arrays), so that 6_final.odb and 6_final.def carry none of
# them and a placement check outside the guard, as in sign-off, does not
# meet detailed placement's region fault. Without VU_GUARD nothing changes.
if {[info exists ::env(VU_GUARD)] && $::env(VU_GUARD) ne ""} {
  if {[info commands ::sdp::release_arrays] eq ""} {
    source $::env(VU_GUARD)
  }
  sdp::release_arrays
}
