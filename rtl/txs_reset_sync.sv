// Reset synchronizer
module txs_reset_sync #(
  parameter bit LOGIC_OUTPUT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_logic_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift drives the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage2;

  // Give the logic a reset one edge later from a plain flop, so that the
  // asynchronous assertion reaches only what rst_out_n gates (the handshake
  // ports and the ring's strobes) and never the reset tree. Test mode holds
  // the logic out of reset instead of passing the pin, since scan shift
  // loads every flop through its scan input whatever the reset.
  if (LOGIC_OUTPUT) begin : g_logic
    logic stage3;

    always_ff @(posedge clk) begin
      stage3 <= stage2;
    end

    assign rst_logic_n = stage3 | test_mode;
  end else begin : g_port_only
    assign rst_logic_n = rst_out_n;
  end

endmodule
