# the stock report reads the SPEF once; each corner gets it here
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set tns [sta::total_negative_slack -corner $corner -$side]
    set worst [sta::worst_slack -corner $corner -$side]
    puts $report [format "%s %s tns %.1f worst %.1f" $corner $side $tns $worst]
  }
}
close $report
