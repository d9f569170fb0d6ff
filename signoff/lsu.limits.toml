kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[timing]
max_delay_ns = 9.3

[[timing.clock]]
name = "clk"
period_ns = 9.3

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
