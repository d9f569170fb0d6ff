# tclsh flow/lsu/judge.tcl RUN
# Judges $LSU_BUILD/runs/RUN (build/lsu-first unless set) as flow/judge/judge.tcl
# judges a vu run, and writes figures.json and read.txt there. That script
# names vu's build, results, sign-off file, modes and corners in its text,
# so it is read with those lines replaced. Each must match exactly once, so
# that a change there stops this script rather than judging the wrong run.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set channel [open $root/flow/judge/judge.tcl]
set text [read $channel]
close $channel

if {![info exists env(LSU_NETLIST)] || $env(LSU_NETLIST) eq ""} { set env(LSU_NETLIST) first }
set netlist $env(LSU_NETLIST)
set default_build build/lsu-$netlist
# a netlist other than the first has its own limits and design file, whose
# period is its measurement record's (signoff/lsu-NETLIST.limits.toml)
set variant [expr {$netlist eq "first" ? "" : " -D variant=-$netlist"}]

set replacements [list \
  {set build [expr {[info exists env(VU_BUILD)] ? $env(VU_BUILD) : "build/vu3"}]} \
  "set build \[expr {\[info exists env(LSU_BUILD)\] ? \$env(LSU_BUILD) : \"$default_build\"}\]" \
  {set results $dir/results/asap7/vu/base} \
  {set results $dir/results/ihp-sg13g2/lsu/base} \
  {set modes {func hostclk}} \
  {set modes {func}} \
  {set corners {slow SS fast FF}} \
  {set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}} \
  {signoff run signoff/vu.toml -D build=$build -D run=$run} \
  "signoff run signoff/lsu.toml -D build=\$build -D run=\$run -D netlist=$netlist$variant" \
  {set env(JUDGE_SDC) flow/vu/$mode.sdc} \
  {set env(JUDGE_SDC) flow/lsu/$mode.sdc} \
  {set grt_log $dir/logs/asap7/vu/base/5_1_grt.log} \
  {set grt_log $dir/logs/ihp-sg13g2/lsu/base/5_1_grt.log} \
  {-exit flow/judge/timing.tcl} \
  {-exit flow/lsu/in_ps.tcl}]

# the run is judged at the period it was built with, which its final SDC
# holds, since the measurement record may have moved on since
set final_sdc $default_build
if {[info exists env(LSU_BUILD)]} { set final_sdc $env(LSU_BUILD) }
set final_sdc [file join $root $final_sdc runs [lindex $argv 0] results ihp-sg13g2 lsu base 6_final.sdc]
if {[file exists $final_sdc]} {
  set channel [open $final_sdc]
  set found [regexp -line {^create_clock -name clk -period ([0-9.]+) } [read $channel] -> period]
  close $channel
  if {!$found} {
    puts stderr "judge: no period of clk in $final_sdc"
    exit 2
  }
  set env(LSU_CLOCK_PERIOD) $period
}

# the timing sessions run the shared script with figures in ps
set env(LSU_PS_SCRIPT) flow/judge/timing.tcl

proc occurrences {text part} {
  set count 0
  set at 0
  while {[set at [string first $part $text $at]] >= 0} {
    incr count
    incr at [string length $part]
  }
  return $count
}

foreach {old new} $replacements {
  set count [occurrences $text $old]
  if {$count != 1} {
    puts stderr "judge: flow/judge/judge.tcl holds '$old' $count times, not once"
    exit 2
  }
  set text [string map [list $old $new] $text]
}

# the shared script finds the project's root from its own place, which is
# the same depth below the root as this one
info script $root/flow/judge/judge.tcl
eval $text
