kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 1.25

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = "host_clk"
period_ns = 1.5

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.020]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3
