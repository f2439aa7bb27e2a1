// Output pixel lane
module txs_lane #(
  parameter int WIDTH = 60,
  parameter int PORTS = 6,
  parameter int PORT_BITS = $clog2(PORTS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    active,

  input  logic [3:0]              select_load,
  input  logic [3:0][PORT_BITS-1:0] select_port,
  input  logic [3:0][1:0]         select_pair,
  input  logic [PORTS-1:0][WIDTH-1:0] read_data,

  input  logic                    request_load,
  input  logic [2:0]              kernel,
  input  logic                    set,
  input  logic signed [12:0]      detail,
  input  logic [1:0][4:0][3:0][7:0] coefficient,
  input  logic [1:0][5:0]         gain,

  input  logic                    zero,
  output logic [19:0]             result
);

  logic                           lane_clk;

  // Stage 10 tap selects
  logic [3:0]                     tap_load;
  logic [3:0][PORT_BITS-1:0]      tap_port;
  logic [3:0][1:0]                tap_pair;

  // Stage 11 inputs
  logic [3:0][9:0]                tap_cb;
  logic [3:0][9:0]                tap_cr;
  logic [3:0][7:0]                tap_coefficient;
  logic [5:0]                     lane_gain;
  logic signed [12:0]             lane_detail;

  // Stage 12 products
  logic signed [17:0]             product_cb [4];
  logic signed [17:0]             product_cr [4];
  logic signed [18:0]             product_detail;

  // Stage 13 partial sums
  logic signed [18:0]             partial_cb [2];
  logic signed [18:0]             partial_cr [2];
  logic signed [18:0]             correction;

  // Stage 14 rounded totals
  logic signed [23:0]             total_cb;
  logic signed [23:0]             total_cr;

  // Run the lane while it is active or a tap load bit is set. A select comes
  // only in an active cycle that keeps the lane active in the next one, so
  // the load bits are 0 whenever the lane stops. The gate opens for a set bit
  // so that a reset clears what power-up or scan left in them, without
  // clocking every lane flop through the whole reset.
  txs_clock_gate u_gate (
    .clk       (clk),
    .enable    (active | (tap_load != 4'd0)),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Register the tap selects
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      tap_load <= '0;
    end else begin
      tap_load <= select_load;
    end
  end

  always_ff @(posedge lane_clk) begin
    tap_port <= select_port;
    tap_pair <= select_pair;
  end

  // Kernels 5 to 7 do not occur. The coefficients are padded to eight
  // kernels with copies of kernel 4, so that every select reads a defined
  // value.
  logic [1:0][7:0][3:0][7:0]      coefficient_padded;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      coefficient_padded[s] = {{3{coefficient[s][4]}}, coefficient[s]};
    end
  end

  // Load each tap from its read port in its beat. The port and pair are
  // decoded to one-hot selects. Pair 3 does not occur and selects pair 2, and
  // with six ports, ports 6 and 7 do not occur and select port 4 or 5, so
  // that every select reads a defined value.
  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [PORTS-1:0] port_hot;
      logic [2:0]       pair_hot;
      logic [19:0]      value;

      for (int p = 0; p < PORTS; p++) begin
        port_hot[p] = tap_port[k] == PORT_BITS'(p);
      end
      if (PORTS == 6) begin
        port_hot[4] = tap_port[k][2] & ~tap_port[k][0];
        port_hot[5] = tap_port[k][2] & tap_port[k][0];
      end
      pair_hot[0] = tap_pair[k] == 2'd0;
      pair_hot[1] = tap_pair[k] == 2'd1;
      pair_hot[2] = tap_pair[k][1];
      value = '0;
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < 3; q++) begin
          value = value | (read_data[p][20*q +: 20] & {20{port_hot[p] & pair_hot[q]}});
        end
      end
      if (tap_load[k]) begin
        tap_cb[k] <= value[9:0];
        tap_cr[k] <= value[19:10];
      end
    end
  end

  // Load the coefficients, gain and detail term with the last beat
  always_ff @(posedge lane_clk) begin
    if (request_load) begin
      tap_coefficient <= coefficient_padded[set][kernel];
      lane_gain <= gain[set];
      lane_detail <= detail;
    end
  end

  // Multiply
  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 4; k++) begin
      product_cb[k] <= $signed({1'b0, tap_cb[k]}) * $signed(tap_coefficient[k]);
      product_cr[k] <= $signed({1'b0, tap_cr[k]}) * $signed(tap_coefficient[k]);
    end
    product_detail <= $signed({1'b0, lane_gain}) * lane_detail;
  end

  // Add the products in pairs
  always_ff @(posedge lane_clk) begin
    partial_cb[0] <= product_cb[0] + product_cb[1];
    partial_cb[1] <= product_cb[2] + product_cb[3];
    partial_cr[0] <= product_cr[0] + product_cr[1];
    partial_cr[1] <= product_cr[2] + product_cr[3];
    correction <= product_detail;
  end

  // Form T plus the rounding constant
  always_ff @(posedge lane_clk) begin
    total_cb <= 24'sd4 * (24'(partial_cb[0]) + 24'(partial_cb[1])) + 24'(correction) + 24'sd128;
    total_cr <= 24'sd4 * (24'(partial_cr[0]) + 24'(partial_cr[1])) + 24'(correction) + 24'sd128;
  end

  // Shift, clip to ten bits and zero a miss
  function automatic logic [9:0] clip(input logic signed [23:0] total);
    logic signed [15:0] shifted;

    shifted = 16'(total >>> 8);
    if (shifted < 0) begin
      clip = 10'd0;
    end else if (shifted > 16'sd1023) begin
      clip = 10'd1023;
    end else begin
      clip = shifted[9:0];
    end
  endfunction

  always_ff @(posedge lane_clk) begin
    if (zero) begin
      result <= '0;
    end else begin
      result <= {clip(total_cr), clip(total_cb)};
    end
  end

endmodule
