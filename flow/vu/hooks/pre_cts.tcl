source [file join [file dirname [info script]] guard.tcl]

# SRAM clock pins leave the net before the tree is built and join a leaf of
# the register tree after it. On one macro tree they were clocked up to 150 ps
# ahead of the flops, and hold repair then ran out of room at their pins.
set ::vu_sram_clocks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[$iterm getInst] isBlock]} continue
  set net [$iterm getNet]
  set registers {}
  foreach other [$net getITerms] {
    if {$other ne $iterm && ![[$other getInst] isBlock] && [$other isInputSignal]} {
      lappend registers [$other getName]
    }
  }
  lappend ::vu_sram_clocks [list [$iterm getName] [$net getName] $registers]
  $iterm disconnect
}
puts "pre_cts: [llength $::vu_sram_clocks] SRAM clock pins taken off their nets"
