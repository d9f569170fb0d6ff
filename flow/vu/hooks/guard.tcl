# GUARD=FILE on the make command line sets VU_GUARD. The hook of every
# stage that legalizes sources this file, which then wraps detailed_placement,
# improve_placement and optimize_mirroring so that sdp::guard_begin runs
# before each call and sdp::guard_end after it, on error too. The last two
# move cells as well, and would otherwise shift locked array cells once the
# guard has released them. Without VU_GUARD nothing is renamed.
if {[info exists ::env(VU_GUARD)] && $::env(VU_GUARD) ne ""
    && [info commands ::vu_stock_detailed_placement] eq ""} {
  source $::env(VU_GUARD)
  foreach command {detailed_placement improve_placement optimize_mirroring} {
    rename ::$command ::vu_stock_$command
    proc ::$command {args} [format {
      sdp::guard_begin
      set failed [catch {uplevel 1 [list ::vu_stock_%s {*}$args]} result options]
      sdp::guard_end
      return -options $options $result
    } $command]
  }
  puts "guard: detailed placement runs inside sdp::guard_begin and sdp::guard_end"
}
