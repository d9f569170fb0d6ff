# openroad -exit flow/vu/compact_probe.tcl, with PROBE_ODB, PROBE_PLAN (a plan
# of the tool whose slice records name the datapaths' cells), PROBE_PATHS,
# PROBE_FACTOR, PROBE_LIBS, PROBE_SDC and VU_FLOW set, and PROBE_OUT to keep
# the result: pulls the cells of the datapaths towards their median centre by
# the factor, then legalizes the whole design with the flow's detailed
# placement steps and times it with placement parasitics.
# PROBE_SHIFT="sites rows" (default "0 0") then moves the same cells as a
# whole by whole sites and rows, and PROBE_LEGALIZE=0 leaves legalization to
# the flow, as for the tool's result: the baseline's scatter runs.
suppress_message STA 1212
foreach lib $::env(PROBE_LIBS) { read_liberty $lib }
read_db $::env(PROBE_ODB)
source $::env(VU_FLOW)/setRC.tcl
source $::env(PROBE_SDC)
set block [ord::get_db_block]
set paths $::env(PROBE_PATHS)
set factor $::env(PROBE_FACTOR)
set shift [expr {[info exists ::env(PROBE_SHIFT)] ? $::env(PROBE_SHIFT) : "0 0"}]
set legalize [expr {[info exists ::env(PROBE_LEGALIZE)] ? $::env(PROBE_LEGALIZE) : 1}]
if {[llength $shift] != 2 || ![string is integer -strict [lindex $shift 0]] ||
    ![string is integer -strict [lindex $shift 1]]} {
  puts stderr "probe: PROBE_SHIFT must be two whole numbers, sites and rows, not '$shift'"
  exit 1
}
if {$legalize ni {0 1 2}} {
  puts stderr "probe: PROBE_LEGALIZE must be 0, 1 or 2, not '$legalize'"
  exit 1
}
set site [[lindex [$block getRows] 0] getSite]
set dx [expr {[lindex $shift 0] * [$site getWidth]}]
set dy [expr {[lindex $shift 1] * [$site getHeight]}]
set core [$block getCoreArea]

# cells of the datapaths
source [file dirname [info script]]/probe_plan.tcl
set members [dict get [plan_cells $::env(PROBE_PLAN) $paths $block] members]

# pulled in about the median centre
set moved 0
dict for {d insts} $members {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set mx [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set my [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  foreach inst $insts x $xs y $ys {
    set box [$inst getBBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    # kept inside the core, where global placement keeps every cell
    set nx [expr {int($mx + $factor * ($x - $mx) - $w / 2) + $dx}]
    set ny [expr {int($my + $factor * ($y - $my) - $h / 2) + $dy}]
    set nx [expr {max([$core xMin], min($nx, [$core xMax] - $w))}]
    set ny [expr {max([$core yMin], min($ny, [$core yMax] - $h))}]
    $inst setLocation $nx $ny
    incr moved
  }
}
puts "probe: $moved cells of [dict size $members] datapaths pulled in by $factor and moved by $shift sites and rows"
estimate_parasitics -placement
puts [format "probe: before legalization wns %.1f tns %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
if {!$legalize} {
  if {[info exists ::env(PROBE_OUT)] && $::env(PROBE_OUT) ne ""} {
    write_db $::env(PROBE_OUT)
  }
  exit 0
}

# legal, as the flow's detailed placement makes it (1, without a limit on
# improve_placement, as the vu's recorded probes were made) or as the tool's
# hand-off legalization does (2)
if {$legalize == 2} {
  source [file join [file dirname [file normalize [info script]]] .. .. tcl sdp.tcl]
  sdp::legalize_design
} else {
  detailed_placement
  improve_placement
  optimize_mirroring
  check_placement
}
estimate_parasitics -placement
puts [format "probe: legal wns %.1f tns %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
if {[info exists ::env(PROBE_OUT)] && $::env(PROBE_OUT) ne ""} {
  write_db $::env(PROBE_OUT)
}
