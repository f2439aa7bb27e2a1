// Perdita-TXS chroma upsampling sampler
module txs_sampler #(
`ifdef TXS_LANES
  parameter int LANES = `TXS_LANES
`else
  parameter int LANES = 8
`endif
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [31:0]           scan_in,
  output logic [31:0]           scan_out,
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [63:0]           req_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [20*LANES-1:0]   out_data,
  output logic [15:0]           out_tag,
  output logic                  out_miss,
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [63:0]           fill_data,
  input  logic [11:0]           fill_addr,
  input  logic [1:0]            fill_cmd,
  input  logic [7:0]            ring_in_data,
  input  logic                  ring_in_shift,
  input  logic                  ring_in_commit,
  output logic [7:0]            ring_out_data,
  output logic                  ring_out_shift,
  output logic                  ring_out_commit
);

  localparam int SITES = LANES / 4;

  logic                   core_reset_n;
  logic                   port_reset_n;
  logic                   ring_reset_n;
  logic                   ring_port_reset_n;

  logic                   request_valid;
  logic [15:0]            request_tag;
  logic [6:0]             request_tx;
  logic [6:0]             request_ty;
  logic [4:0]             request_sx;
  logic [4:0]             request_sy;
  logic                   request_continues;
  logic                   bubble;
  logic                   tag_accept;
  logic                   fill_tag_accept;
  logic                   request_held;

  logic [3:0]             tag_valid;
  logic                   tag_write;
  logic [1:0]             tag_write_slot;
  logic                   tag_write_valid;
  logic [6:0]             tag_write_tx;
  logic [6:0]             tag_write_ty;
  logic                   luma_read;
  logic [7:0][7:0]        luma_read_address;
  logic                   stage_valid;
  logic [15:0]            stage_tag;
  logic                   stage_miss;
  logic                   stage_set;
  logic [4:0]             stage_sx;
  logic [4:0]             stage_sy;
  logic                   stage_top_prev;
  logic                   stage_left_prev;
  logic [7:0]             stage_slot;
  logic [3:0]             stage_slot_mask;
  logic                   stage_left_odd;
  logic [1:0]             stage_luma_shift;
  logic                   stage_hold;

  logic [5:2]             window_valid;
  logic                   window_row_odd;
  logic                   window_left_odd;
  logic [1:0]             window_luma_shift;
  logic                   window_set;
  logic                   window_miss;
  logic                   window_held;
  logic [3:0][9:0]        column_zero;

  logic [7:0]             luma_access;
  logic [7:0]             luma_write;
  logic [7:0][7:0]        luma_address;
  logic [7:0][63:0]       luma_write_data;
  logic [7:0][63:0]       luma_word;

  logic                   dq_push;
  logic [15:0]            dq_tag;
  logic                   dq_miss;
  logic                   dq_set;
  logic [3*SITES-1:0]     dq_dir;
  logic [13*LANES-1:0]    dq_detail;
  logic [4:0]             dq_sx;
  logic [4:0]             dq_sy;
  logic                   dq_top_prev;
  logic                   dq_left_prev;
  logic [7:0]             dq_slot;
  logic [3:0]             dq_slot_mask;
  logic [4:0]             dq_space;
  logic                   busy_release;
  logic [3:0]             busy_release_mask;
  logic [3:0]             busy_take;

  logic [3:0]             cb_en;
  logic [3:0]             cb_we;
  logic [3:0][7:0]        cb_addr;
  logic [3:0][63:0]       cb_wdata;
  logic [3:0][63:0]       crd_data;
  logic [3:0]             cpend_valid;
  logic [3:0][7:0]        cpend_addr;
  logic [3:0][63:0]       cpend_data;
  logic                   cpend_overdue;
  logic [3:0]             cpend_taken;
  logic                   inv_valid;
  logic [1:0]             inv_slot;

  logic                   commit_request;
  logic                   commit_acknowledge;
  logic [82:0][7:0]       shadow;
  logic                   set_pointer;
  logic [1:0][79:0][7:0]  cfg_coef;
  logic [1:0][5:0]        cfg_gain;
  logic [1:0][15:0]       threshold;
  logic                   lanes_done;
  logic                   lanes_done_set;
  logic                   credit_return;

  // Leave the chains to scan insertion
  assign scan_out = 32'd0;

  // Synchronize both resets
  txs_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (),
    .rst_logic_n (core_reset_n)
  );

  // Gate the ready ports from their own synchronizer, so that their path skips the reset tree
  txs_reset_sync #(
    .LOGIC_OUTPUT (1'b0)
  ) u_port_reset_sync (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (port_reset_n),
    .rst_logic_n ()
  );

  txs_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_in_n    (ring_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (ring_port_reset_n),
    .rst_logic_n (ring_reset_n)
  );

  // Accept requests
  txs_req_in #(
    .SITES (SITES)
  ) u_req_in (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (port_reset_n),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .credit_return     (credit_return),
    .queue_space       (dq_space),
    .queue_push        (dq_push),
    .bubble            (bubble),
    .tag_accept        (tag_accept),
    .request_held      (request_held),
    .request_valid     (request_valid),
    .request_tag       (request_tag),
    .request_tx        (request_tx),
    .request_ty        (request_ty),
    .request_sx        (request_sx),
    .request_sy        (request_sy),
    .request_continues (request_continues)
  );

  // Check the tile tags
  txs_tag_check #(
    .LANES (LANES)
  ) u_tag_check (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request_tag       (request_tag),
    .request_tx        (request_tx),
    .request_ty        (request_ty),
    .request_sx        (request_sx),
    .request_sy        (request_sy),
    .request_continues (request_continues),
    .set_pointer       (set_pointer),
    .tag_write         (tag_write),
    .tag_write_slot    (tag_write_slot),
    .tag_write_valid   (tag_write_valid),
    .tag_write_tx      (tag_write_tx),
    .tag_write_ty      (tag_write_ty),
    .tag_valid         (tag_valid),
    .luma_read         (luma_read),
    .luma_read_address (luma_read_address),
    .stage_valid       (stage_valid),
    .stage_tag         (stage_tag),
    .stage_miss        (stage_miss),
    .stage_set         (stage_set),
    .stage_sx          (stage_sx),
    .stage_sy          (stage_sy),
    .stage_top_prev    (stage_top_prev),
    .stage_left_prev   (stage_left_prev),
    .stage_slot        (stage_slot),
    .stage_slot_mask   (stage_slot_mask),
    .stage_left_odd    (stage_left_odd),
    .stage_luma_shift  (stage_luma_shift),
    .stage_hold        (stage_hold)
  );

  assign busy_take = stage_slot_mask & {4{stage_valid}};

  // Carry the attributes to the direction queue
  txs_request_pipe #(
    .SITES (SITES)
  ) u_request_pipe (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .stage_valid       (stage_valid),
    .stage_tag         (stage_tag),
    .stage_miss        (stage_miss),
    .stage_set         (stage_set),
    .stage_sx          (stage_sx),
    .stage_sy          (stage_sy),
    .stage_top_prev    (stage_top_prev),
    .stage_left_prev   (stage_left_prev),
    .stage_slot        (stage_slot),
    .stage_slot_mask   (stage_slot_mask),
    .stage_left_odd    (stage_left_odd),
    .stage_luma_shift  (stage_luma_shift),
    .stage_hold        (stage_hold),
    .window_valid      (window_valid),
    .window_row_odd    (window_row_odd),
    .window_left_odd   (window_left_odd),
    .window_luma_shift (window_luma_shift),
    .window_set        (window_set),
    .window_miss       (window_miss),
    .window_held       (window_held),
    .dq_push           (dq_push),
    .dq_tag            (dq_tag),
    .dq_miss           (dq_miss),
    .dq_set            (dq_set),
    .dq_sx             (dq_sx),
    .dq_sy             (dq_sy),
    .dq_top_prev       (dq_top_prev),
    .dq_left_prev      (dq_left_prev),
    .dq_slot           (dq_slot),
    .dq_slot_mask      (dq_slot_mask)
  );

  // Read the luma banks
  for (genvar b = 0; b < 8; b++) begin : g_luma_bank
    txs_bank #(
      .REUSE_READ (1'b1)
    ) u_bank (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .access     (luma_access[b]),
      .write      (luma_write[b]),
      .address    (luma_address[b]),
      .write_data (luma_write_data[b]),
      .read_data  (luma_word[b])
    );
  end

  // Keep column 0 of the luma window at 12 lanes
  if (SITES == 3) begin : g_carry
    assign tag_accept = fill_tag_accept;

    txs_luma_carry u_luma_carry (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .window_valid (window_valid[3:2]),
      .window_held  (window_held),
      .row_odd      (window_row_odd),
      .left_odd     (window_left_odd),
      .luma_word    (luma_word),
      .column_zero  (column_zero)
    );
  end else begin : g_no_carry
    assign tag_accept  = 1'b0;
    assign column_zero = '0;
  end

  // Choose each site's direction
  for (genvar s = 0; s < SITES; s++) begin : g_gradient
    txs_gradient #(
      .SITE  (s),
      .SITES (SITES)
    ) u_gradient (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .window_valid (window_valid),
      .luma_word    (luma_word),
      .row_odd      (window_row_odd),
      .left_odd     (window_left_odd),
      .luma_shift   (window_luma_shift),
      .column_zero  (column_zero),
      .threshold    (threshold),
      .set          (window_set),
      .miss         (window_miss),
      .direction    (dq_dir[3 * s +: 3]),
      .detail       (dq_detail[52 * s +: 52])
    );
  end

  // Queue fills and hold their pending words
  txs_fill_ctrl #(
    .SITES (SITES)
  ) u_fill_ctrl (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (port_reset_n),
    .scan_en           (scan_en),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .tag_accept        (fill_tag_accept),
    .fill_data         (fill_data),
    .fill_addr         (fill_addr),
    .fill_cmd          (fill_cmd),
    .luma_read         (luma_read),
    .luma_read_address (luma_read_address),
    .luma_access       (luma_access),
    .luma_write        (luma_write),
    .luma_address      (luma_address),
    .luma_write_data   (luma_write_data),
    .bubble            (bubble),
    .request_held      (request_held),
    .cpend_valid       (cpend_valid),
    .cpend_addr        (cpend_addr),
    .cpend_data        (cpend_data),
    .cpend_overdue     (cpend_overdue),
    .cpend_taken       (cpend_taken),
    .busy_take         (busy_take),
    .busy_release      (busy_release),
    .busy_release_mask (busy_release_mask),
    .tag_valid         (tag_valid),
    .tag_write         (tag_write),
    .tag_write_slot    (tag_write_slot),
    .tag_write_valid   (tag_write_valid),
    .tag_write_tx      (tag_write_tx),
    .tag_write_ty      (tag_write_ty),
    .inv_valid         (inv_valid),
    .inv_slot          (inv_slot)
  );

  // Read and write the chroma banks for the back end
  for (genvar b = 0; b < 4; b++) begin : g_chroma_bank
    txs_bank u_bank (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .access     (cb_en[b]),
      .write      (cb_we[b]),
      .address    (cb_addr[b]),
      .write_data (cb_wdata[b]),
      .read_data  (crd_data[b])
    );
  end

  // Shift the configuration ring
  txs_cfg_ring u_cfg_ring (
    .clk                (ring_clk),
    .rst_n              (ring_reset_n),
    .port_rst_n         (ring_port_reset_n),
    .scan_en            (scan_en),
    .ring_in_data       (ring_in_data),
    .ring_in_shift      (ring_in_shift),
    .ring_in_commit     (ring_in_commit),
    .ring_out_data      (ring_out_data),
    .ring_out_shift     (ring_out_shift),
    .ring_out_commit    (ring_out_commit),
    .core_reset_n       (core_reset_n),
    .commit_acknowledge (commit_acknowledge),
    .commit_request     (commit_request),
    .shadow             (shadow)
  );

  // Hold the active sets
  txs_cfg_core u_cfg_core (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .shadow             (shadow),
    .request_valid      (request_valid),
    .lanes_done         (lanes_done),
    .lanes_done_set     (lanes_done_set),
    .set_pointer        (set_pointer),
    .cfg_coef           (cfg_coef),
    .cfg_gain           (cfg_gain),
    .threshold          (threshold)
  );

  // Fetch chroma, filter and return results
  txs_back #(
    .LANES (LANES)
  ) u_back (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (port_reset_n),
    .scan_en           (scan_en),
    .dq_push           (dq_push),
    .dq_tag            (dq_tag),
    .dq_miss           (dq_miss),
    .dq_set            (dq_set),
    .dq_dir            (dq_dir),
    .dq_detail         (dq_detail),
    .dq_sx             (dq_sx),
    .dq_sy             (dq_sy),
    .dq_top_prev       (dq_top_prev),
    .dq_left_prev      (dq_left_prev),
    .dq_slot           (dq_slot),
    .dq_slot_mask      (dq_slot_mask),
    .dq_space          (dq_space),
    .busy_release      (busy_release),
    .busy_release_mask (busy_release_mask),
    .cb_en             (cb_en),
    .cb_we             (cb_we),
    .cb_addr           (cb_addr),
    .cb_wdata          (cb_wdata),
    .crd_data          (crd_data),
    .cpend_valid       (cpend_valid),
    .cpend_addr        (cpend_addr),
    .cpend_data        (cpend_data),
    .cpend_overdue     (cpend_overdue),
    .cpend_taken       (cpend_taken),
    .inv_valid         (inv_valid),
    .inv_slot          (inv_slot),
    .cfg_coef          (cfg_coef),
    .cfg_gain          (cfg_gain),
    .lanes_done        (lanes_done),
    .lanes_done_set    (lanes_done_set),
    .credit_return     (credit_return),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_tag           (out_tag),
    .out_miss          (out_miss)
  );

endmodule
