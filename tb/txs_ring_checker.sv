// Configuration ring rules
`timescale 1ns/1ps

module txs_ring_checker #(
  parameter int SET_BYTES = 83,
  parameter int COMMIT_WAIT = 24,
  parameter int RESET_WAIT = 8,
  // Shift strobes up to this many ring cycles after a commit strobe meet a
  // frozen shadow in any design: the acknowledge is seen high through a
  // two-flop synchronizer at the second edge at the earliest, the request
  // drops at the third and the acknowledge is seen low again at the fifth.
  parameter int FREEZE_MIN = 5,
  // The ring has surely seen a core reset once this many of its edges have
  // found core_rst_n low. The core's synchronizer takes the pin at its next
  // edge and the ring's two-flop synchronizer needs two ring edges after it,
  // three at most, and one more is kept as margin.
  parameter int CORE_SEEN = 4
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_shift,
  input  logic       ring_in_commit,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_shift,
  input  logic       ring_out_commit,
  input  logic       deliberate,
  output int         errors,
  output int         shifts,
  output int         commits
);

  logic [7:0] shadow [SET_BYTES];
  logic       shadow_known [SET_BYTES];
  logic       armed = 1'b0;
  logic       sync_stage1 = 1'b0;
  logic       sync_stage2 = 1'b0;
  logic       expect_shift = 1'b0;
  logic       expect_commit = 1'b0;
  logic [7:0] expect_data;
  logic       expect_data_known = 1'b0;
  int         since_commit = 1000;
  int         since_ring_rise = 0;
  int         since_core_rise = 0;
  int         core_low_edges = 0;
  logic       open_strobe = 1'b0;
  logic [7:0] open_data;
  logic       thawed = 1'b1;

  initial begin
    errors = 0;
    shifts = 0;
    commits = 0;
    for (int i = 0; i < SET_BYTES; i++) shadow_known[i] = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%0t] ring: %0s", $realtime, message);
  endtask

  always @(posedge ring_clk) begin
    logic active;

    // Count cycles since each reset released and since the last commit
    if (ring_rst_n !== 1'b1) since_ring_rise = 0;
    else if (since_ring_rise < 1000) since_ring_rise++;
    if (core_rst_n !== 1'b1) since_core_rise = 0;
    else if (since_core_rise < 1000) since_core_rise++;
    if (core_rst_n === 1'b1) core_low_edges = 0;
    else if (core_low_edges < 1000) core_low_edges++;
    if (since_commit < 1000) since_commit++;

    // Master rules on the bench's own strobes, bar deliberate ones. A strobe
    // while ring_rst_n is low is legal and ignored, so no wait applies to it
    // and it starts none.
    if (ring_rst_n === 1'b1 && (ring_in_commit === 1'b1 || ring_in_shift === 1'b1)) begin
      if (since_commit <= COMMIT_WAIT && deliberate !== 1'b1) begin
        fail($sformatf("strobe %0d cycles after a commit", since_commit));
      end
      if (since_ring_rise <= RESET_WAIT) begin
        fail($sformatf("strobe %0d cycles after ring reset", since_ring_rise));
      end
    end
    if (ring_rst_n === 1'b1 && ring_in_commit === 1'b1) begin
      if (since_core_rise <= RESET_WAIT && deliberate !== 1'b1) begin
        fail($sformatf("commit %0d cycles after core reset", since_core_rise));
      end
      since_commit = 0;
    end
    if ($isunknown({ring_in_shift, ring_in_commit})) fail("unknown ring strobe from the bench");

    // Outputs of the previous edge, cleared at once by a reset
    if (ring_rst_n !== 1'b1) begin
      expect_shift = 1'b0;
      expect_commit = 1'b0;
      open_strobe = 1'b0;
    end

    // Settle a shift that met a shadow that may have thawed
    if (open_strobe) begin
      open_strobe = 1'b0;
      expect_shift = (ring_out_shift === 1'b1);
      if (expect_shift) begin
        thawed = 1'b1;
        shifts++;
        expect_data = shadow[0];
        expect_data_known = shadow_known[0];
        for (int i = 0; i < SET_BYTES - 1; i++) begin
          shadow[i] = shadow[i + 1];
          shadow_known[i] = shadow_known[i + 1];
        end
        shadow[SET_BYTES - 1] = open_data;
        shadow_known[SET_BYTES - 1] = 1'b1;
      end
    end
    if (armed) begin
      if (ring_out_shift !== expect_shift) begin
        fail($sformatf("ring_out_shift=%b, expected %b", ring_out_shift, expect_shift));
      end
      if (ring_out_commit !== expect_commit) begin
        fail($sformatf("ring_out_commit=%b, expected %b", ring_out_commit, expect_commit));
      end
      if (expect_data_known && ring_out_data !== expect_data) begin
        fail($sformatf("ring_out_data=%h, expected %h%0s", ring_out_data, expect_data,
                       (ring_rst_n !== 1'b1) ? " held in ring reset" : ""));
      end
    end

    // Model the ring's reset synchronizer
    active = (ring_rst_n === 1'b1) && sync_stage2;
    if (ring_rst_n !== 1'b1) begin
      armed = 1'b1;
      sync_stage1 = 1'b0;
      sync_stage2 = 1'b0;
    end else begin
      sync_stage2 = sync_stage1;
      sync_stage1 = 1'b1;
    end

    // Hold ring_out_data through a ring reset until the next shift, at the
    // byte on the pins where the model does not know it
    if (ring_rst_n !== 1'b1 && !expect_data_known) begin
      expect_data = ring_out_data;
      expect_data_known = 1'b1;
    end

    // A commit freezes the shadow, which must have thawed when the master's wait
    // ends. A commit that meets the core in reset is ignored and freezes nothing.
    if (active && ring_in_commit === 1'b1 && core_low_edges <= CORE_SEEN) begin
      thawed = 1'b0;
      if (deliberate === 1'b1) fail("deliberate commit strobe before the ring can have seen the core reset");
    end
    if (ring_rst_n !== 1'b1 || since_commit > COMMIT_WAIT) thawed = 1'b1;

    // Shift the shadow model
    expect_shift = active && (ring_in_shift === 1'b1) && (thawed || since_commit > FREEZE_MIN);
    expect_commit = active && (ring_in_commit === 1'b1);
    if (expect_shift && !thawed) begin
      open_strobe = 1'b1;
      open_data = ring_in_data;
      expect_shift = 1'b0;
    end else if (expect_shift) begin
      shifts++;
      expect_data = shadow[0];
      expect_data_known = shadow_known[0];
      for (int i = 0; i < SET_BYTES - 1; i++) begin
        shadow[i] = shadow[i + 1];
        shadow_known[i] = shadow_known[i + 1];
      end
      shadow[SET_BYTES - 1] = ring_in_data;
      shadow_known[SET_BYTES - 1] = 1'b1;
    end
    if (expect_commit) commits++;
  end

endmodule
