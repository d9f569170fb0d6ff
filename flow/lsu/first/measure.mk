# The clock is not set yet: no routed default run has met the window of 5 to
# 10% of the period below zero at the slow corner (runs/lsu-clock.md).
#
# At 7.5 ns, judged: req_ready -1.258 ns, whose output budget is 60% of the
# period, so that its logic and the mean clock arrival need
# 0.6 * 7.5 + 1.258 = 5.758 ns, and the registers -1.006 ns, which need
# 7.5 + 1.006 = 8.506 ns. WNS(P) = min(0.6 P - 5.758, P - 8.506) lies in the
# window for P from 8.23 to 8.86 ns, and at 7.5% for P = 5.758 / 0.675 = 8.53.
#
# At 8.5 ns, judged: -1.175 ns (13.8%) on the store buffer's lookup, which
# the flow's own final report reads as -0.623 ns. By the same rule this path
# needs 9.675 ns, and 9.675 / 1.075 = 9.0 ns, where req_ready reads
# 0.6 * 9.0 - 5.758 = -0.358 ns (4.0%).
#
# At 9.0 ns, judged: -0.985 ns (10.9%) on the same lookup, with req_ready at
# -0.211 ns. The lookup needs 9.985 ns, and 9.985 / 1.075 = 9.29, so 9.3 ns.
export LSU_CLOCK_PERIOD = 9.3
#
# Repair configuration, from the four stock runs at 9.3 ns judged by
# sign-off (setup and output TNS at the slow corner, runs/lsu-baseline.md):
# default -41.00 ns, margin -31.63 ns, rebuffer -28.26 ns, treeonly
# -49.96 ns. Rebuffer is the baseline.
export LSU_REPAIR = rebuffer
