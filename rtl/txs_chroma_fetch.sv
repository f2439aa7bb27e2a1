// Direction queue and chroma fetch
module txs_chroma_fetch #(
  parameter int LANES = 8,
  parameter int SITES = LANES / 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      dq_push,
  input  logic [15:0]               dq_tag,
  input  logic                      dq_miss,
  input  logic                      dq_set,
  input  logic [3*SITES-1:0]        dq_dir,
  input  logic [13*LANES-1:0]       dq_detail,
  input  logic [4:0]                dq_sx,
  input  logic [4:0]                dq_sy,
  input  logic                      dq_top_prev,
  input  logic                      dq_left_prev,
  input  logic [7:0]                dq_slot,
  input  logic [3:0]                dq_slot_mask,
  output logic [4:0]                dq_space,

  output logic                      busy_release,
  output logic [3:0]                busy_release_mask,

  output logic [3:0]                cb_en,
  output logic [3:0]                cb_we,
  output logic [4*8-1:0]            cb_addr,
  output logic [4*64-1:0]           cb_wdata,
  input  logic [3:0]                cpend_valid,
  input  logic [4*8-1:0]            cpend_addr,
  input  logic [4*64-1:0]           cpend_data,
  input  logic                      cpend_overdue,
  output logic [3:0]                cpend_taken,

  input  logic                      inv_valid,
  input  logic [1:0]                inv_slot,

  output logic                      beat_valid,
  output logic                      beat_last,
  output logic [3:0]                beat_fetch_valid,
  output logic [3:0][1:0]           beat_fetch_entry,
  output logic                      beat_read_valid,
  output logic                      beat_read_index,
  output logic [3:0][2:0][1:0]      beat_word_entry,
  output logic [3:0][2:0]           beat_word_needed,
  output logic [15:0]               beat_tag,
  output logic                      beat_miss,
  output logic                      beat_set,
  output logic [SITES-1:0][2:0]     beat_kernel,
  output logic [13*LANES-1:0]       beat_detail,
  output logic [4:0]                beat_sx,
  output logic [1:0]                beat_row_phase
);

  localparam int DEPTH = 9;
  localparam int PORTS = 3 * SITES;
  localparam int FAST = 1 + 3*SITES + 5 + 5 + 1 + 1 + 8;
  localparam int SLOW = 16 + 1 + 13*LANES + 4;

  // Direction queue
  logic [FAST-1:0]               push_fast;
  logic [SLOW-1:0]               push_slow;
  logic [DEPTH-1:0]              queue_clk;
  logic [DEPTH-1:0][FAST-1:0]    queue_fast;
  logic [DEPTH-1:0][SLOW-1:0]    queue_slow;
  logic [DEPTH-1:0]              write_slot;
  logic [DEPTH-1:0]              read_slot;
  logic [DEPTH-1:0]              second_slot;
  logic [3:0]                    stored;
  logic [3:0]                    stored_next;
  logic                          head_stored;
  logic [FAST-1:0]               second_fast;
  logic [FAST-1:0]               refill_fast;
  logic                          head_load;
  logic                          head_clk;
  logic                          control_load;
  logic                          control_clk;
  logic                          stored_miss;
  logic [SITES-1:0][2:0]         stored_kernel;
  logic [4:0]                    stored_sx;
  logic [1:0]                    stored_row_phase;
  logic [SLOW-1:0]               stored_slow;
  logic [SLOW-1:0]               head_slow;

  // Head request fields
  logic                          head_valid;
  logic [15:0]                   head_tag;
  logic                          head_miss;
  logic                          head_set;
  logic [SITES-1:0][2:0]         head_kernel;
  logic [13*LANES-1:0]           head_detail;
  logic [4:0]                    head_sx;
  logic [1:0]                    head_row_phase;
  logic [3:0]                    head_slot_mask;

  // Window words of the head
  logic [3:0][2:0][7:0]          push_address;
  logic [3:0][2:0]               push_needed;
  logic                          push_many;
  logic                          refill_miss;
  logic [SITES-1:0][2:0]         refill_kernel;
  logic [4:0]                    refill_sx;
  logic [4:0]                    refill_sy;
  logic                          refill_top_prev;
  logic                          refill_left_prev;
  logic [7:0]                    refill_slot;
  logic [3:0][2:0][7:0]          refill_address;
  logic [3:0][2:0]               refill_needed;
  logic                          refill_many;
  logic [3:0][2:0][7:0]          stored_address;
  logic [3:0][2:0]               stored_needed;
  logic                          stored_many;
  logic [3:0][2:0][7:0]          word_address;
  logic [3:0][2:0]               word_needed;
  logic                          many_words;

  // Window directory
  logic [11:0]                   directory_valid;
  logic [11:0][7:0]              directory_address;
  logic                          directory_clk;

  // First-beat plan
  logic [3:0][2:0][2:0]          stored_hit;
  logic [3:0][2:0][2:0]          push_hit;
  logic [3:0][2:0][2:0]          word_hit_entry;
  logic [3:0][2:0][2:0]          take;
  logic [3:0][2:0]               word_dropped;
  logic [11:0]                   entry_dropped;
  logic [11:0]                   allocate_dropped;
  logic [3:0][2:0]               word_hit;
  logic [3:0][2:0]               word_missing;
  logic [3:0][2:0]               entry_free;
  logic [3:0][2:0]               missing_over;
  logic [3:0][2:0][1:0]          free_entry;
  logic [3:0][2:0][7:0]          missing_address;
  logic [3:0][2:0][1:0]          plan_word_entry;
  logic [11:0]                   allocate;
  logic [11:0][7:0]              allocate_address;
  logic [1:0]                    plan_fetch_last;
  logic [1:0]                    plan_last_index;

  // Beat sequencing
  logic                          busy;
  logic                          held;
  logic [1:0]                    beat_index;
  logic [1:0]                    fetch_last;
  logic [1:0]                    last_index;
  logic                          hold;
  logic                          run_beat;
  logic                          plan_beat;
  logic [1:0]                    current_beat;
  logic [1:0]                    current_fetch_last;
  logic                          current_last;
  logic                          leave;
  logic                          plan_clk;
  logic [3:0][2:0][1:0]          saved_word_entry;
  logic [3:0][2:0]               saved_word_needed;
  logic [3:0][1:0]               later_valid;
  logic [3:0][1:0][7:0]          later_address;
  logic [3:0][1:0][1:0]          later_entry;
  logic [3:0]                    fetch_now;
  logic [3:0][7:0]               fetch_address;
  logic [3:0][1:0]               fetch_entry;

  // Stage 8 record
  logic                          record_clk;

  // Split the stage 6 request into the fields that stage 7 decodes and the rest
  assign push_fast = {dq_miss, dq_dir, dq_sx, dq_sy, dq_top_prev, dq_left_prev, dq_slot};
  assign push_slow = {dq_tag, dq_set, dq_detail, dq_slot_mask};

  // Write every pushed request into the queue
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    txs_clock_gate u_gate (
      .clk       (clk),
      .enable    (dq_push & write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (queue_clk[i])
    );

    logic [FAST-1:0] request_fast;
    logic [SLOW-1:0] request_slow;

    always_ff @(posedge queue_clk[i]) begin
      request_fast <= push_fast;
      request_slow <= push_slow;
    end

    assign queue_fast[i] = request_fast;
    assign queue_slow[i] = request_slow;
  end

  // Read the oldest stored request and the one behind it
  assign second_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

  always_comb begin
    stored_slow = '0;
    second_fast = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_slow = stored_slow | (queue_slow[i] & {SLOW{read_slot[i]}});
      second_fast = second_fast | (queue_fast[i] & {FAST{second_slot[i]}});
    end
  end

  // Decode the window words of the incoming request
  txs_window_words #(
    .LANES (LANES),
    .SITES (SITES),
    .PORTS (PORTS)
  ) u_push_words (
    .miss         (dq_miss),
    .kernel       (dq_dir),
    .sx           (dq_sx),
    .sy           (dq_sy),
    .top_prev     (dq_top_prev),
    .left_prev    (dq_left_prev),
    .slot         (dq_slot),
    .word_address (push_address),
    .word_needed  (push_needed),
    .many_words   (push_many)
  );

  // Decode the request that becomes the stored head
  assign refill_fast = (stored >= 4'd2) ? second_fast : push_fast;
  assign {refill_miss, refill_kernel, refill_sx, refill_sy, refill_top_prev, refill_left_prev, refill_slot} = refill_fast;

  txs_window_words #(
    .LANES (LANES),
    .SITES (SITES),
    .PORTS (PORTS)
  ) u_refill_words (
    .miss         (refill_miss),
    .kernel       (refill_kernel),
    .sx           (refill_sx),
    .sy           (refill_sy),
    .top_prev     (refill_top_prev),
    .left_prev    (refill_left_prev),
    .slot         (refill_slot),
    .word_address (refill_address),
    .word_needed  (refill_needed),
    .many_words   (refill_many)
  );

  // Hold the stored head decoded in a register of its own, so that stage 7
  // starts from flops and not from the queue's read select. A departing head,
  // or an empty queue, loads it. The clock runs only where the next head is
  // stored: with a push, or with a second request behind a running head.
  assign head_load = dq_push | (run_beat & (stored >= 4'd2));

  txs_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (leave || !head_stored) begin
      stored_miss <= refill_miss;
      stored_kernel <= refill_kernel;
      stored_sx <= refill_sx;
      stored_row_phase <= refill_sy[1:0];
      stored_address <= refill_address;
      stored_needed <= refill_needed;
      stored_many <= refill_many;
    end
  end

  // Bypass the queue when nothing is stored
  assign head_valid = head_stored | dq_push;
  assign head_miss = head_stored ? stored_miss : dq_miss;
  assign head_kernel = head_stored ? stored_kernel : dq_dir;
  assign head_sx = head_stored ? stored_sx : dq_sx;
  assign head_row_phase = head_stored ? stored_row_phase : dq_sy[1:0];
  assign head_slow = head_stored ? stored_slow : push_slow;
  assign {head_tag, head_set, head_detail, head_slot_mask} = head_slow;
  assign word_address = head_stored ? stored_address : push_address;
  assign word_needed = head_stored ? stored_needed : push_needed;
  assign many_words = head_stored ? stored_many : push_many;

  // Look both candidates up in the directory and pick the head's hits after
  // the compare, which keeps the head select's fan-out off the compare
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 3; w++) begin
        for (int k = 0; k < 3; k++) begin
          stored_hit[b][w][k] = directory_valid[3*b+k] & (directory_address[3*b+k] == stored_address[b][w]);
          push_hit[b][w][k] = directory_valid[3*b+k] & (directory_address[3*b+k] == push_address[b][w]);
        end
      end
    end
  end

  assign word_hit_entry = head_stored ? stored_hit : push_hit;

  // Give missing words the lowest free entries, left to right
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [2:0][1:0] missing_rank;
      logic [2:0][1:0] free_rank;

      for (int w = 0; w < 3; w++) begin
        word_hit[b][w] = |word_hit_entry[b][w];
      end
      word_missing[b] = word_needed[b] & ~word_hit[b];
      for (int k = 0; k < 3; k++) begin
        entry_free[b][k] = 1'b1;
        for (int w = 0; w < 3; w++) begin
          entry_free[b][k] = entry_free[b][k] & ~(word_needed[b][w] & word_hit_entry[b][w][k]);
        end
      end

      // Flag more than zero, one and two missing words
      missing_over[b][0] = |word_missing[b];
      missing_over[b][1] = (word_missing[b][0] & word_missing[b][1])
                         | (word_missing[b][0] & word_missing[b][2])
                         | (word_missing[b][1] & word_missing[b][2]);
      missing_over[b][2] = &word_missing[b];

      // Rank the missing words and the free entries
      missing_rank[0] = 2'd0;
      missing_rank[1] = 2'(word_missing[b][0]);
      missing_rank[2] = 2'(word_missing[b][0]) + 2'(word_missing[b][1]);
      free_rank[0] = 2'd0;
      free_rank[1] = 2'(entry_free[b][0]);
      free_rank[2] = 2'(entry_free[b][0]) + 2'(entry_free[b][1]);

      // Pair the m-th missing word with the m-th free entry
      for (int k = 0; k < 3; k++) begin
        for (int w = 0; w < 3; w++) begin
          take[b][k][w] = word_missing[b][w] & entry_free[b][k] & (missing_rank[w] == free_rank[k]);
        end
      end

      // Order the bank's fetches
      for (int m = 0; m < 3; m++) begin
        missing_address[b][m] = '0;
        free_entry[b][m] = '0;
        for (int w = 0; w < 3; w++) begin
          if (word_missing[b][w] && missing_rank[w] == 2'(m)) begin
            missing_address[b][m] = missing_address[b][m] | word_address[b][w];
          end
        end
        for (int k = 0; k < 3; k++) begin
          if (entry_free[b][k] && free_rank[k] == 2'(m)) begin
            free_entry[b][m] = free_entry[b][m] | 2'(k);
          end
        end
      end

      // Place every needed word, hit or fetched
      for (int w = 0; w < 3; w++) begin
        plan_word_entry[b][w] = '0;
        for (int k = 0; k < 3; k++) begin
          if (word_hit_entry[b][w][k] || take[b][k][w]) begin
            plan_word_entry[b][w] = plan_word_entry[b][w] | 2'(k);
          end
        end
      end

      // Fill the taken entries
      for (int k = 0; k < 3; k++) begin
        allocate[3*b+k] = |take[b][k];
        allocate_address[3*b+k] = '0;
        allocate_dropped[3*b+k] = 1'b0;
        for (int w = 0; w < 3; w++) begin
          if (take[b][k][w]) begin
            allocate_address[3*b+k] = allocate_address[3*b+k] | word_address[b][w];
            allocate_dropped[3*b+k] = allocate_dropped[3*b+k] | word_dropped[b][w];
          end
        end
      end
    end
  end

  // Match the retagged slot ahead of the allocation
  always_comb begin
    for (int e = 0; e < 12; e++) begin
      entry_dropped[e] = inv_valid & (directory_address[e][7:6] == inv_slot);
    end
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 3; w++) begin
        word_dropped[b][w] = inv_valid & (word_address[b][w][7:6] == inv_slot);
      end
    end
  end

  // Count fetch beats, the reads starting in the last one
  always_comb begin
    if (missing_over[0][2] | missing_over[1][2] | missing_over[2][2] | missing_over[3][2]) begin
      plan_fetch_last = 2'd2;
    end else if (missing_over[0][1] | missing_over[1][1] | missing_over[2][1] | missing_over[3][1]) begin
      plan_fetch_last = 2'd1;
    end else begin
      plan_fetch_last = 2'd0;
    end
    plan_last_index = plan_fetch_last + 2'(many_words);
  end

  // Hold one beat for overdue fills before a first beat
  assign hold = head_valid & ~busy & ~held & cpend_overdue;
  assign run_beat = head_valid & ~hold;
  assign plan_beat = run_beat & ~busy;

  assign current_beat = busy ? beat_index : 2'd0;
  assign current_fetch_last = busy ? fetch_last : plan_fetch_last;
  assign current_last = busy ? (beat_index == last_index)
                              : ~(missing_over[0][1] | missing_over[1][1] | missing_over[2][1] | missing_over[3][1] | many_words);
  assign leave = run_beat & current_last;

  // Choose this beat's bank reads
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (busy) begin
        fetch_now[b] = later_valid[b][0];
        fetch_address[b] = later_address[b][0];
        fetch_entry[b] = later_entry[b][0];
      end else begin
        fetch_now[b] = run_beat & missing_over[b][0];
        fetch_address[b] = missing_address[b][0];
        fetch_entry[b] = free_entry[b][0];
      end
    end
  end

  // Drive the chroma banks, pending fills where no read goes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cb_en[b] = fetch_now[b] | cpend_valid[b];
      cb_we[b] = ~fetch_now[b] & cpend_valid[b];
      cb_addr[8*b +: 8] = fetch_now[b] ? fetch_address[b] : cpend_addr[8*b +: 8];
    end
  end

  assign cb_wdata = cpend_data;
  assign cpend_taken = cb_we;

  // Clock the pointers, the beat state and the directory's valid bits in
  // reset, while a request is at the head and while a slot is retagged
  assign control_load = ~rst_n | head_valid | inv_valid;

  txs_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_load),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Update the queue pointers
  assign stored_next = stored + 4'(dq_push) - 4'(leave);

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      stored <= '0;
      head_stored <= 1'b0;
    end else begin
      if (dq_push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (leave) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      stored <= stored_next;
      head_stored <= stored_next != 4'd0;
    end
  end

  // Report free entries, counting a head that can leave now. A head in its
  // first beat counts as leaving, because its beat count is not known from
  // flops yet. The request port keeps one spare entry, which covers this.
  always_comb begin
    logic head_may_leave;

    head_may_leave = head_valid & (~busy | (beat_index == last_index));
    dq_space = 5'(DEPTH) - 5'(stored) + 5'(head_may_leave);
  end

  // Step through the beats of a request
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      held <= 1'b0;
      beat_index <= '0;
      fetch_last <= '0;
      last_index <= '0;
      later_valid <= '0;
    end else begin
      // Set by a hold, cleared by the next planned beat
      held <= hold | (held & ~plan_beat);

      if (run_beat) begin
        busy <= ~current_last;
        beat_index <= current_last ? 2'd0 : current_beat + 2'd1;
      end

      if (plan_beat) begin
        fetch_last <= plan_fetch_last;
        last_index <= plan_last_index;
        for (int b = 0; b < 4; b++) begin
          later_valid[b][0] <= missing_over[b][1];
          later_valid[b][1] <= missing_over[b][2];
        end
      end else if (run_beat) begin
        for (int b = 0; b < 4; b++) begin
          later_valid[b][0] <= later_valid[b][1];
          later_valid[b][1] <= 1'b0;
        end
      end
    end
  end

  // Keep the plan for the later beats
  txs_clock_gate u_plan_gate (
    .clk       (clk),
    .enable    (run_beat),
    .scan_en   (scan_en),
    .gated_clk (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    if (!busy) begin
      saved_word_entry <= plan_word_entry;
      saved_word_needed <= word_needed;
      for (int b = 0; b < 4; b++) begin
        later_address[b][0] <= missing_address[b][1];
        later_address[b][1] <= missing_address[b][2];
        later_entry[b][0] <= free_entry[b][1];
        later_entry[b][1] <= free_entry[b][2];
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        later_address[b][0] <= later_address[b][1];
        later_entry[b][0] <= later_entry[b][1];
      end
    end
  end

  // Record allocations and drop entries of a retagged slot
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      directory_valid <= '0;
    end else begin
      for (int e = 0; e < 12; e++) begin
        if (plan_beat && allocate[e]) begin
          directory_valid[e] <= ~allocate_dropped[e];
        end else begin
          directory_valid[e] <= directory_valid[e] & ~entry_dropped[e];
        end
      end
    end
  end

  txs_clock_gate u_directory_gate (
    .clk       (clk),
    .enable    (plan_beat),
    .scan_en   (scan_en),
    .gated_clk (directory_clk)
  );

  always_ff @(posedge directory_clk) begin
    for (int e = 0; e < 12; e++) begin
      if (allocate[e]) begin
        directory_address[e] <= allocate_address[e];
      end
    end
  end

  // Release the busy slots after the last bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_release <= 1'b0;
    end else begin
      busy_release <= run_beat & ~head_miss & (current_beat == current_fetch_last);
    end
  end

  // Register the beat for stage 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= run_beat;
    end
  end

  txs_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (run_beat),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    beat_last <= current_last;
    beat_fetch_valid <= fetch_now;
    beat_fetch_entry <= fetch_entry;
    beat_read_valid <= ~head_miss & (current_beat >= current_fetch_last);
    beat_read_index <= 1'(current_beat - current_fetch_last);
    beat_word_entry <= busy ? saved_word_entry : plan_word_entry;
    beat_word_needed <= busy ? saved_word_needed : word_needed;
    beat_tag <= head_tag;
    beat_miss <= head_miss;
    beat_set <= head_set;
    beat_kernel <= head_kernel;
    beat_detail <= head_detail;
    beat_sx <= head_sx;
    beat_row_phase <= head_row_phase;
    busy_release_mask <= head_slot_mask;
  end

endmodule
