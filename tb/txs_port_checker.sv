// Core port rules
`timescale 1ns/1ps

module txs_port_checker #(
  parameter int DATA_WIDTH = 160,
  parameter int CREDITS = 20
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  req_valid,
  input  logic                  req_ready,
  input  logic                  fill_valid,
  input  logic                  fill_ready,
  input  logic                  out_valid,
  input  logic                  out_ready,
  input  logic [DATA_WIDTH-1:0] out_data,
  input  logic [15:0]           out_tag,
  input  logic                  out_miss,
  input  int                    fill_low_bound,
  input  int                    ready_rise_bound,
  output int                    errors,
  output int                    outstanding,
  output int                    longest_fill_low,
  output int                    longest_outstanding
);

  logic                  armed = 1'b0;
  int                    edges_out_of_reset = 0;
  logic                  hold_pending = 1'b0;
  logic [DATA_WIDTH-1:0] held_data;
  logic [15:0]           held_tag;
  logic                  held_miss;
  logic                  req_ready_seen = 1'b0;
  logic                  fill_ready_seen = 1'b0;
  int                    fill_low = 0;
  logic                  previous_req_offer = 1'b0;

  initial begin
    errors = 0;
    outstanding = 0;
    longest_fill_low = 0;
    longest_outstanding = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%0t] port: %0s", $realtime, message);
  endtask

  always @(posedge core_clk) begin
    // Track the reset pin and the two synchronizer edges after it
    if (core_rst_n !== 1'b1) begin
      armed = 1'b1;
      edges_out_of_reset = 0;
      outstanding = 0;
      hold_pending = 1'b0;
      req_ready_seen = 1'b0;
      fill_ready_seen = 1'b0;
      fill_low = 0;
      previous_req_offer = 1'b0;
    end else if (edges_out_of_reset < 1000000) begin
      edges_out_of_reset++;
    end

    if (armed && edges_out_of_reset <= 2) begin
      // No handshake while the synchronized reset is low
      if (req_ready !== 1'b0) fail($sformatf("req_ready=%b in reset", req_ready));
      if (fill_ready !== 1'b0) fail($sformatf("fill_ready=%b in reset", fill_ready));
      if (out_valid !== 1'b0) fail($sformatf("out_valid=%b in reset", out_valid));
    end else if (armed) begin
      // Control outputs are known once reset has acted
      if ($isunknown({req_ready, fill_ready, out_valid})) begin
        fail($sformatf("unknown control output req_ready=%b fill_ready=%b out_valid=%b",
                       req_ready, fill_ready, out_valid));
      end
      if (out_valid === 1'b1 && $isunknown({out_tag, out_miss})) begin
        fail($sformatf("unknown out_tag=%h out_miss=%b with out_valid", out_tag, out_miss));
      end

      // Hold a stalled result beat
      if (hold_pending) begin
        if (out_valid !== 1'b1) begin
          fail($sformatf("out_valid fell while stalled, tag %h", held_tag));
        end else if (out_data !== held_data || out_tag !== held_tag || out_miss !== held_miss) begin
          fail($sformatf("stalled beat changed: tag %h -> %h, miss %b -> %b", held_tag, out_tag,
                         held_miss, out_miss));
        end
      end
      hold_pending = (out_valid === 1'b1 && out_ready !== 1'b1);
      held_data = out_data;
      held_tag = out_tag;
      held_miss = out_miss;

      // The bench's own request offer stays until taken
      if (previous_req_offer && req_valid !== 1'b1) fail("bench dropped req_valid before acceptance");
      previous_req_offer = (req_valid === 1'b1 && req_ready !== 1'b1);

      // Count result credits
      if (req_ready === 1'b1 && outstanding >= CREDITS) begin
        fail($sformatf("req_ready with %0d results outstanding", outstanding));
      end
      if (req_valid === 1'b1 && req_ready === 1'b1) outstanding++;
      if (out_valid === 1'b1 && out_ready === 1'b1) outstanding--;
      if (outstanding < 0) fail("more results than requests");
      if (outstanding > CREDITS) fail($sformatf("%0d results outstanding", outstanding));
      if (outstanding > longest_outstanding) longest_outstanding = outstanding;

      // Ports open soon after reset
      if (req_ready === 1'b1) req_ready_seen = 1'b1;
      if (fill_ready === 1'b1) fill_ready_seen = 1'b1;
      if (edges_out_of_reset == ready_rise_bound) begin
        if (!req_ready_seen) fail($sformatf("req_ready not up %0d edges after reset", ready_rise_bound));
        if (!fill_ready_seen) fail($sformatf("fill_ready not up %0d edges after reset", ready_rise_bound));
      end

      // Bound the time the fill port stays closed
      if (fill_ready === 1'b1) begin
        fill_low = 0;
      end else begin
        fill_low++;
        if (fill_low > longest_fill_low) longest_fill_low = fill_low;
        if (fill_low == fill_low_bound + 1) begin
          fail($sformatf("fill_ready low for more than %0d cycles", fill_low_bound));
        end
      end
    end
  end

endmodule
