vu_pkg.sv
vu_clock_mux.sv
vu_reset_sync.sv
vu_sync.sv
vu_regfile.sv
vu_lane.sv
vu_sequencer.sv
vu_host.sv
vu.sv
