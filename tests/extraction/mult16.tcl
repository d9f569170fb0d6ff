source [file join [file dirname [info script]] prologue.tcl]

setup mult16

set product [ex::check_bus $words $buses p_q]
set path [ex::sole_path $paths $product "the product"]
if {$path eq ""} {
  check::finish
}
check::equal [dict get $paths $path width] 32 "datapath width"
ex::check_slices $words $paths $path

# a partial product whose cone starts at the column of its weight lands there
set judged [ex::check_partial_products $words $paths $path $buses a_q b_q $product]
check::that {$judged >= 32} "test case: only $judged partial products found"
check::finish
