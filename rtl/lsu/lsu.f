lsu_reset_sync.sv
lsu_agen.sv
lsu_sbuf.sv
lsu_bank_xbar.sv
lsu_align.sv
lsu.sv
