source [file join [file dirname [info script]] prologue.tcl]

setup decode_adders

# the decoded operand feeds a wide and a narrow adder, which stay apart
set operand [ex::check_bus $words $buses op_q 0]
set wide [ex::check_bus $words $buses wide_q]
set narrow [ex::check_bus $words $buses narrow_q]
ex::check_bus $words $buses a_q 0
ex::check_bus $words $buses b_q 0
set sums {}
foreach {label id bits} [list wide $wide 8 narrow $narrow 6] {
  set path [ex::sole_path $paths $id "the $label sum"]
  if {$path eq ""} continue
  dict set sums $label $path
  check::equal [dict get $paths $path width] $bits "width of the $label adder's datapath"
  check::that {[ex::check_slices $words $paths $path] > 0} "no cell of the $label adder was judged"
  if {$operand ne ""} {
    check::that {$operand ni [dict get $paths $path members]} "the decoded operand is a member of the $label adder's datapath"
    check::that {$operand in [dict get $paths $path boundaries]} "the decoded operand does not bound the $label adder's datapath"
  }
}
if {[dict size $sums] == 2} {
  check::that {[dict get $sums wide] ne [dict get $sums narrow]} "both adders are in datapath [dict get $sums wide]"
}
check::finish
