// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  logic        scan_clock;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic [31:0] lfsr [32];
  int          cycles;
  int          trace;

  // Shift at 100 MHz on both clock ports
  initial scan_clock = 1'b0;
  always #5 scan_clock = ~scan_clock;

  txs_sampler dut (
    .core_clk        (scan_clock),
    .core_rst_n      (1'b1),
    .ring_clk        (scan_clock),
    .ring_rst_n      (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .req_valid       (1'b0),
    .req_ready       (),
    .req_data        ('0),
    .out_valid       (),
    .out_ready       (1'b0),
    .out_data        (),
    .out_tag         (),
    .out_miss        (),
    .fill_valid      (1'b0),
    .fill_ready      (),
    .fill_data       ('0),
    .fill_addr       ('0),
    .fill_cmd        ('0),
    .ring_in_data    ('0),
    .ring_in_shift   (1'b0),
    .ring_in_commit  (1'b0),
    .ring_out_data   (),
    .ring_out_shift  (),
    .ring_out_commit ()
  );

  // Step a 12-bit maximal LFSR (x^12 + x^6 + x^4 + x + 1), so that every
  // 12-bit window of a chain's stream is unique over 4095 cycles
  function automatic logic [31:0] step(logic [31:0] state);
    return {20'd0, state[10:0], state[11] ^ state[5] ^ state[3] ^ state[0]};
  endfunction

  initial begin
    string path;

    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan: +cycles=N is missing");
    if (!$value$plusargs("trace=%s", path)) $fatal(1, "scan: +trace=FILE is missing");
    trace = $fopen(path, "w");
    if (trace == 0) $fatal(1, "scan: cannot write %s", path);

    // Seed each chain apart from the others
    for (int chain = 0; chain < 32; chain++) begin
      lfsr[chain] = 32'(chain * 97 + 1);
    end
    scan_in = '0;

    // Sample scan_out and apply the next bit on every falling edge; the bit is
    // shifted in at the rising edge that follows
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < 32; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      $fdisplay(trace, "%08h %b", scan_in, scan_out);
    end

    $fclose(trace);
    $display("scan: %0d shift cycles written to %s", cycles, path);
    $finish;
  end

endmodule
