set tests [file dirname [file dirname [file normalize [info script]]]]
source [file join $tests lib check.tcl]

set name [lindex $argv 0]
check::begin build_$name
source [file join $tests cases cases.tcl]
if {![dict exists $cases $name]} {
  check::stop "unknown case $name"
}
set case [dict merge {kit asap7 params {} abc speed macros {}} [dict get $cases $name]]
set dir [file join [check::env SDP_CASES_WORK] $name]
file delete -force $dir
file mkdir $dir
set flow [check::env FLOW_HOME]
set libdir [file join [check::env SDP_CASES_WORK] lib]
set top [dict get $case top]
set period [dict get $case period]
set kit [dict get $case kit]

# the SDC is in the time unit of the kit's Liberty (ps for ASAP7, ns for IHP)
set sdc_period [expr {$kit eq "ihp" ? $period / 1000.0 : $period}]
set sdc [list \
  "create_clock -name core_clock -period $sdc_period \[get_ports clk\]" \
  "set_input_delay [expr {0.2 * $sdc_period}] -clock core_clock \[delete_from_list \[all_inputs\] \[get_ports clk\]\]" \
  "set_output_delay [expr {0.2 * $sdc_period}] -clock core_clock \[all_outputs\]"]
check::write_text [file join $dir $name.sdc] "[join $sdc \n]\n"
check::write_text [file join $dir kit.txt] "$kit\n"

set masters [lsort -unique [lmap macro [dict get $case macros] {lindex $macro 1}]]
check::write_text [file join $dir macros.txt] "$masters\n"
set macro_libs [lmap master $masters {file join $flow platforms asap7 lib NLDM $master.lib}]

set ::env(TMPDIR) /tmp
set ::env(SDP_KIT) $kit
set ::env(SDP_LIBDIR) $libdir
set ::env(SDP_TOP) $top
set ::env(SDP_PARAMS) [dict get $case params]
set ::env(SDP_RTL) [lmap file [dict get $case rtl] {file join $tests cases rtl $file}]
set ::env(SDP_ABC) [dict get $case abc]
set ::env(SDP_PERIOD) $period
set ::env(SDP_MACRO_LIBS) $macro_libs
set ::env(SDP_OUT) [file join $dir $top.v]
if {[catch {exec yosys -q -l [file join $dir synth.log] -c [file join $tests cases synth.tcl] >@ stdout 2>@ stderr} message]} {
  check::stop "synthesis of $name failed: $message (see [file join $dir synth.log])"
}

set ::env(SDP_CASE) $name
set ::env(SDP_CASE_DIR) $dir
set ::env(SDP_DIE) [dict get $case die]
set ::env(SDP_MACROS) [dict get $case macros]
set ::env(SDP_DENSITY) [dict get $case density]
set log [file join $dir place.log]
if {[catch {exec openroad -no_init -exit [file join $tests cases place.tcl] > $log 2>@1} message]} {
  check::stop "placement of $name failed: $message (see $log)"
}
check::need_file [file join $dir $name.odb] "placed database"
check::finish
