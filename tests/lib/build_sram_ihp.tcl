set tests [file dirname [file dirname [file normalize [info script]]]]
source [file join $tests lib check.tcl]

set name [lindex $argv 0]
check::begin build_$name
source [file join $tests cases sram_ihp.tcl]
if {![dict exists $sram_ihp_cases $name]} {
  check::stop "unknown case $name"
}
set case [dict merge {params {} abc speed} [dict get $sram_ihp_cases $name]]
set dir [file join [check::env SDP_CASES_WORK] $name]
file delete -force $dir
file mkdir $dir
set flow [check::env FLOW_HOME]
set top [dict get $case top]
set period [dict get $case period]

# run-time copies of the SRAM views; the kit's files give A_DOUT a
# max_capacitance of 6.4e-14 in a library that counts in pF, which stops the
# scratch repair, so the copies take the 0.064 pF that the delay tables reach
set masters [lsort -unique [lmap macro [dict get $case macros] {lindex $macro 1}]]
set views {}
foreach master $masters {
  foreach corner {slow_1p08V_125C fast_1p32V_m55C} {
    set source [check::need_file [file join $flow platforms ihp-sg13g2 lib ${master}_$corner.lib] "SRAM view"]
    set text [check::read_text $source]
    set mended [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : "0.064"}} $text]
    if {$mended eq $text} {
      check::stop "$source no longer has the A_DOUT limit that the copy mends"
    }
    set view [file join $dir views ${master}_$corner.lib]
    check::write_text $view $mended
    dict lappend views $corner $view
  }
}
check::write_text [file join $dir views.txt] "$views\n"

# constraints in ns, the time unit of the kit's Liberty
set sdc_period [expr {$period / 1000.0}]
set sdc [list \
  "create_clock -name core_clock -period $sdc_period \[get_ports clk\]" \
  "set_input_delay [expr {0.2 * $sdc_period}] -clock core_clock \[delete_from_list \[all_inputs\] \[get_ports clk\]\]" \
  "set_output_delay [expr {0.2 * $sdc_period}] -clock core_clock \[all_outputs\]"]
check::write_text [file join $dir $name.sdc] "[join $sdc \n]\n"
check::write_text [file join $dir kit.txt] "ihp\n"
check::write_text [file join $dir macros.txt] "$masters\n"

set ::env(TMPDIR) /tmp
set ::env(SDP_KIT) ihp
set ::env(SDP_LIBDIR) [file join [check::env SDP_CASES_WORK] lib]
set ::env(SDP_TOP) $top
set ::env(SDP_PARAMS) [dict get $case params]
set ::env(SDP_RTL) [lmap file [dict get $case rtl] {file join $tests cases rtl $file}]
set ::env(SDP_ABC) [dict get $case abc]
set ::env(SDP_PERIOD) $period
set ::env(SDP_MACRO_LIBS) [dict get $views slow_1p08V_125C]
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
