source [file join [file dirname [info script]] prologue.tcl]

set case [expr {[info exists ::env(SDP_CASE)] ? $::env(SDP_CASE) : "mac8"}]
setup $case extract_$case
set width [llength [ex::bus_insts $buses a_q]]

# the product nets are kept by synthesis, so their drivers are known
set drivers {}
for {set bit 0} {$bit < 2 * $width} {incr bit} {
  set net [[db::block] findNet "product\\\[$bit\\\]"]
  if {$net eq "NULL"} {
    check::stop "test case: net product\[$bit\] missing"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  lappend drivers $driver
}

# upper bits have equal supports; the following adder orders them
set product [ex::find_word $words $drivers "product"]
if {$product ne ""} {
  check::equal [lmap inst [ex::word_insts $words $product] {ex::plain $inst}] [lmap inst $drivers {ex::plain $inst}] \
      "bit order of the product (ordered by [dict get $words $product ordered])"
  check::that {[dict get $words $product ordered] ne "placement"} "the product is ordered by placement"
}
set sum [ex::check_bus $words $buses acc_q]
set path [ex::sole_path $paths $sum "the accumulator"]
if {$path eq ""} {
  check::finish
}
ex::check_slices $words $paths $path

# partial products land in the column of their weight
set judged [ex::check_partial_products $words $paths $path $buses a_q b_q $sum]
check::that {$judged >= $width} "test case: only $judged partial products found"
check::finish
