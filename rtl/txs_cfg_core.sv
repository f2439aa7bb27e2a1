// Active configuration sets
module txs_cfg_core (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  commit_request,
  output logic                  commit_acknowledge,
  input  logic [82:0][7:0]      shadow,
  input  logic                  request_valid,
  input  logic                  lanes_done,
  input  logic                  lanes_done_set,
  output logic                  set_pointer,
  output logic [1:0][79:0][7:0] cfg_coef,
  output logic [1:0][5:0]       cfg_gain,
  output logic [1:0][15:0]      threshold
);

  localparam logic [79:0][7:0] RESET_COEFFICIENTS = reset_coefficients();

  logic            request;
  logic [1:0][4:0] in_flight;
  logic            copy;
  logic [1:0]      set_load;
  logic [1:0]      set_clk;

  // Give the reset coefficients
  function automatic logic [79:0][7:0] reset_coefficients();
    for (int i = 0; i < 80; i++) begin
      if (i < 64) begin
        reset_coefficients[i] = (i % 4 == 1) ? 8'd64 : 8'd0;
      end else if (i % 4 == 3 - (i - 64) / 4) begin
        reset_coefficients[i] = 8'd36;
      end else if (i % 4 == (i - 64) / 4) begin
        reset_coefficients[i] = 8'd4;
      end else begin
        reset_coefficients[i] = 8'd12;
      end
    end
  endfunction

  // Synchronize the ring's request
  txs_sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (commit_request),
    .sync_out (request)
  );

  // Count requests in flight for each set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        in_flight[s] <= in_flight[s] + 5'(request_valid & (set_pointer == 1'(s))) -
                        5'(lanes_done & (lanes_done_set == 1'(s)));
      end
    end
  end

  // Copy once no request carries the inactive set
  assign copy = request & ~commit_acknowledge & (in_flight[~set_pointer] == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_pointer        <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else begin
      if (copy) begin
        set_pointer <= ~set_pointer;
      end
      commit_acknowledge <= copy | (commit_acknowledge & request);
    end
  end

  // Load a set from the shadow, or its reset values. The gate opens in reset so
  // that the synchronous reset reaches these registers.
  for (genvar s = 0; s < 2; s++) begin : g_set
    assign set_load[s] = (copy & (set_pointer != 1'(s))) | ~rst_n;

    txs_clock_gate u_set_gate (
      .clk       (clk),
      .enable    (set_load[s]),
      .scan_en   (scan_en),
      .gated_clk (set_clk[s])
    );

    logic [79:0][7:0] coefficient_q;
    logic [15:0]      threshold_q;
    logic [5:0]       gain_q;

    always_ff @(posedge set_clk[s]) begin
      if (!rst_n) begin
        coefficient_q <= RESET_COEFFICIENTS;
        threshold_q   <= 16'd0;
        gain_q        <= 6'd0;
      end else begin
        coefficient_q <= shadow[79:0];
        threshold_q   <= {shadow[81], shadow[80]};
        gain_q        <= shadow[82][5:0];
      end
    end

    assign cfg_coef[s]  = coefficient_q;
    assign threshold[s] = threshold_q;
    assign cfg_gain[s]  = gain_q;
  end

endmodule
