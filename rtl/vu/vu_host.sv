module vu_host
  import vu_pkg::*;
(
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        core_rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [2:0]  req_cmd,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [1:0]  rsp_status,
  output logic [31:0] rsp_data,

  output logic        request,
  output logic [2:0]  hold_cmd,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_data,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [1:0]  core_status,
  input  logic [31:0] core_data
);

  logic acknowledge_host, core_up, core_rst_n_host, pending, accept;

  // core reset seen in the host domain
  vu_reset_sync u_core_reset (
    .clk        (host_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_host)
  );

  // the core holds core_ready low while a request from before its reset stands
  vu_sync u_core_up (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (core_ready),
    .q     (core_up)
  );

  // Reset to one by the core reset only, so that a new request waits for the core
  // to drop its acknowledge. A host reset leaves the handshake to finish.
  vu_sync #(.RESET_VALUE(1'b1)) u_acknowledge (
    .clk   (host_clk),
    .rst_n (core_rst_n_host),
    .d     (acknowledge),
    .q     (acknowledge_host)
  );

  // The core reset term clears ready at once in either phase of host_clk, so a
  // request offered after the assertion by more than the setup time is refused.
  assign req_ready = core_rst_n_host && core_up && !request && !pending && !rsp_valid
                     && !acknowledge_host;
  assign accept    = req_valid && req_ready;

  // request fields stay stable from acceptance until the core acknowledges
  always_ff @(posedge host_clk)
    if (accept) begin
      hold_cmd  <= req_cmd;
      hold_addr <= req_addr;
      hold_data <= req_data;
    end

  // Only a core reset drops the request level, since the core then never takes it.
  // A host reset lets a request that the core may already hold finish its handshake.
  always_ff @(posedge host_clk or negedge core_rst_n_host)
    if (!core_rst_n_host)                 request <= 1'b0;
    else if (accept)                      request <= 1'b1;
    else if (request && acknowledge_host) request <= 1'b0;

  // response, dropped by a host reset
  always_ff @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      pending    <= 1'b0;
      rsp_valid  <= 1'b0;
      rsp_status <= '0;
    end else if (accept) begin
      pending <= 1'b1;
    end else if (pending && request && acknowledge_host) begin
      pending    <= 1'b0;
      rsp_valid  <= 1'b1;
      rsp_status <= core_status;
    end else if (pending && !request) begin
      pending    <= 1'b0;
      rsp_valid  <= 1'b1;
      rsp_status <= STATUS_ABORT;
    end else if (rsp_valid && rsp_ready) begin
      rsp_valid <= 1'b0;
    end

  always_ff @(posedge host_clk)
    if (request && acknowledge_host) rsp_data <= core_data;

endmodule
