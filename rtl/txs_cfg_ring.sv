// Configuration ring and shadow set
module txs_cfg_ring (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,
  input  logic            scan_en,
  input  logic [7:0]      ring_in_data,
  input  logic            ring_in_shift,
  input  logic            ring_in_commit,
  output logic [7:0]      ring_out_data,
  output logic            ring_out_shift,
  output logic            ring_out_commit,
  input  logic            core_reset_n,
  input  logic            commit_acknowledge,
  output logic            commit_request,
  output logic [82:0][7:0] shadow
);

  logic core_alive;
  logic acknowledge;
  logic frozen;
  logic shift;
  logic commit_start;
  logic out_shift_q;
  logic out_commit_q;
  logic shadow_clk;

  // Bring the core's state into this clock
  txs_sync_2ff u_core_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_reset_n),
    .sync_out (core_alive)
  );

  txs_sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (commit_acknowledge),
    .sync_out (acknowledge)
  );

  // Take strobes only while thawed and out of reset. The logic reset lags the
  // pin by one edge, so the asynchronously asserted port reset also blocks
  // them, or a strobe at the first edge of a ring reset would shift the
  // shadow or start a commit.
  assign shift        = ring_in_shift & ~frozen & rst_n & port_rst_n;
  assign commit_start = ring_in_commit & ~frozen & core_alive & port_rst_n;

  txs_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow        <= {ring_in_data, shadow[82:1]};
    ring_out_data <= shadow[0];
  end

  // Pass the strobes on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_shift_q  <= 1'b0;
      out_commit_q <= 1'b0;
    end else begin
      out_shift_q  <= shift;
      out_commit_q <= ring_in_commit;
    end
  end

  assign ring_out_shift  = out_shift_q & port_rst_n;
  assign ring_out_commit = out_commit_q & port_rst_n;

  // Request a commit and freeze the shadow until the handshake ends. While the
  // core is in reset a commit is ignored and a handshake in progress is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      frozen         <= 1'b0;
    end else if (!core_alive) begin
      commit_request <= 1'b0;
      frozen         <= 1'b0;
    end else if (commit_start) begin
      commit_request <= 1'b1;
      frozen         <= 1'b1;
    end else begin
      if (acknowledge) begin
        commit_request <= 1'b0;
      end
      if (!commit_request && !acknowledge) begin
        frozen <= 1'b0;
      end
    end
  end

endmodule
