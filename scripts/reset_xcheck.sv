// Control outputs after reset
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 0.7407ns;
  localparam realtime RING_PERIOD = 4.0ns;
  localparam realtime RESET_LENGTH = 16.0ns;
  localparam int IDLE_CYCLES = 200;

  logic       core_clk;
  logic       ring_clk;
  logic       core_rst_n;
  logic       ring_rst_n;
  logic       in_reset;
  logic       req_ready;
  logic       fill_ready;
  logic       out_valid;
  logic       ring_out_shift;
  logic       ring_out_commit;
  int         errors;
  int         checks;

  // Run both clocks from the start
  initial core_clk = 1'b0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial ring_clk = 1'b0;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  txs_sampler dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (),
    .req_valid       (1'b0),
    .req_ready       (req_ready),
    .req_data        ('0),
    .out_valid       (out_valid),
    .out_ready       (1'b1),
    .out_data        (),
    .out_tag         (),
    .out_miss        (),
    .fill_valid      (1'b0),
    .fill_ready      (fill_ready),
    .fill_data       ('0),
    .fill_addr       ('0),
    .fill_cmd        ('0),
    .ring_in_data    ('0),
    .ring_in_shift   (1'b0),
    .ring_in_commit  (1'b0),
    .ring_out_data   (),
    .ring_out_shift  (ring_out_shift),
    .ring_out_commit (ring_out_commit)
  );

  // Check each output: 0 in reset, 0 or 1 after it
  task automatic check(string clock, string name, logic value);
    checks++;
    if (in_reset && value !== 1'b0) begin
      errors++;
      $error("reset: %s is %b in reset at %0.3f ns (%s sample)", name, value, $realtime / 1ns, clock);
    end else if (!in_reset && $isunknown(value)) begin
      errors++;
      $error("reset: %s is %b after reset at %0.3f ns (%s sample)", name, value, $realtime / 1ns, clock);
    end
  endtask

  task automatic check_all(string clock);
    check(clock, "req_ready", req_ready);
    check(clock, "fill_ready", fill_ready);
    check(clock, "out_valid", out_valid);
    check(clock, "ring_out_shift", ring_out_shift);
    check(clock, "ring_out_commit", ring_out_commit);
  endtask

  // Sample before every rising edge of either clock
  always @(negedge core_clk) if (in_reset !== 1'bx) check_all("core_clk");
  always @(negedge ring_clk) if (in_reset !== 1'bx) check_all("ring_clk");

  initial begin
    in_reset = 1'bx;
    errors = 0;
    checks = 0;

    // Assert both resets from an unknown start and hold them for the minimum
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_reset = 1'b1;
    $display("reset: both resets asserted for %0.1f ns", RESET_LENGTH / 1ns);
    #(RESET_LENGTH);

    // Release both, then run idle
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    in_reset = 1'b0;
    $display("reset: released at %0.1f ns, running %0d idle core cycles", $realtime / 1ns, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge ring_clk);

    $display("reset: req_ready=%b fill_ready=%b out_valid=%b ring_out_shift=%b ring_out_commit=%b at the end",
             req_ready, fill_ready, out_valid, ring_out_shift, ring_out_commit);
    if (errors == 0) begin
      $display("reset: PASS (%0d samples of five outputs, none unknown)", checks / 5);
    end else begin
      $error("reset: FAIL (%0d of %0d checks)", errors, checks);
    end
    $finish;
  end

endmodule
