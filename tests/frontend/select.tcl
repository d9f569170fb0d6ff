source [file join [file dirname [info script]] prologue.tcl]

# a multiplier beside a register-file read whose select nets break slew limits;
# the select path is at -1.4 ns before repair and near zero after it
set repair [check::env SDP_SCRATCH_REPAIR]
check::begin select_repair_$repair
set dir [check::workdir select_repair_$repair]
cases::load select
# the subject is the trials' timing on repaired timing. Derived arrays leave
# this multiplier as wire_longer (1.570), and the confirmation, which repairs
# after the move as the flow does, drops the grid array (dropped_confirm), so
# both are set aside here
set config [cases::config select $dir [dict create scratch_repair $repair array_method grid confirm none]]
set start [db::dump]
set buses [ex::buses]
set product [ex::bus_insts $buses p_q]

db::load_frontend
set out [file join $dir out]
lassign [db::try [list sdp::run -config $config -out $out]] outcome message
if {$outcome ne "ok"} {
  check::stop "sdp::run failed: $message"
}

# the scratch repair is gone: same instances, masters and connections
set shape {}
foreach line [db::dump] {
  if {[lindex $line 0] in {inst conn}} {
    lappend shape [lrange $line 0 [expr {[lindex $line 0] eq "inst" ? 2 : 3}]]
  }
}
set start_shape {}
foreach line $start {
  if {[lindex $line 0] in {inst conn}} {
    lappend start_shape [lrange $line 0 [expr {[lindex $line 0] eq "inst" ? 2 : 3}]]
  }
}
db::same [lsort $shape] [lsort $start_shape] "instances and connections after the run"

# the multiplier datapath and what became of it
set records [plan::read [file join $out plan.txt]]
set words [ex::words $records]
set paths [ex::datapaths $records]
set path [ex::sole_path $paths [ex::find_word $words $product "product register"] "the product"]
if {$path eq ""} {
  check::finish
}
set cells [lmap slice [dict get $paths $path slices] {lindex $slice 1}]
set kept 0
foreach name $cells {
  set group [[db::inst $name] getGroup]
  if {$group ne "NULL" && $group ne "" && [string match sdp_* [$group getName]]} {
    incr kept
  }
}
set reasons {}
foreach line [lrange [split [string trimright [check::read_text [file join $out left.tsv]] \n] \n] 1 end] {
  lassign [split $line \t] cell datapath reason figure
  if {$datapath eq $path} {
    dict incr reasons $reason
  }
}
check::note "scratch_repair $repair: $kept of [llength $cells] multiplier cells kept in arrays, left: $reasons"
if {$repair} {
  check::that {$kept > 0} "the multiplier array was not kept (left: $reasons)"
  foreach reason {trial_worsened dropped_final} {
    check::that {![dict exists $reasons $reason]} "multiplier cells left as $reason"
  }
}
check::finish
