# GUARD=FILE on the make command line sets VU_GUARD. The hook of every
# stage that legalizes sources this file, which then wraps detailed_placement,
# improve_placement, optimize_mirroring and repair_antennas so that
# sdp::guard_begin runs before each call and sdp::guard_end after it, on error
# too. The last three move cells as well, and would otherwise shift array
# cells (repair_antennas legalizes its diodes by detailed placement).
# check_placement is wrapped too, so that it checks with the core that the
# guard gives detailed placement (sdp::core_begin). Without VU_GUARD nothing
# is renamed.
if {[info exists ::env(VU_GUARD)] && $::env(VU_GUARD) ne ""
    && [info commands ::vu_stock_detailed_placement] eq ""} {
  source $::env(VU_GUARD)
  foreach command {detailed_placement improve_placement optimize_mirroring repair_antennas} {
    rename ::$command ::vu_stock_$command
    proc ::$command {args} [format {
      sdp::guard_begin
      set failed [catch {uplevel 1 [list ::vu_stock_%s {*}$args]} result options]
      sdp::guard_end
      return -options $options $result
    } $command]
  }
  # the check moves nothing, so it takes only the core of sdp::core_begin
  rename ::check_placement ::vu_stock_check_placement
  proc ::check_placement {args} {
    sdp::core_begin
    set failed [catch {uplevel 1 [list ::vu_stock_check_placement {*}$args]} result options]
    sdp::core_end
    return -options $options $result
  }
  puts "guard: detailed placement runs inside sdp::guard_begin and sdp::guard_end"
}
