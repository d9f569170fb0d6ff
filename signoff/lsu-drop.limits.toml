# Limits of the lsu's netlist drop: those of the first netlist with the
# drop's own clock period, which its measurement record sets
# (flow/lsu/drop/measure.mk); kept equal to it by hand.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[timing]
max_delay_ns = 11.3

[[timing.clock]]
name = "clk"
period_ns = 11.3

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.10]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "outside pin, asserted asynchronously and released through a two-stage synchronizer"
