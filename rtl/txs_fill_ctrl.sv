// Fill port control
module txs_fill_ctrl #(
  parameter int SITES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic              fill_valid,
  output logic              fill_ready,
  output logic              tag_accept,
  input  logic [63:0]       fill_data,
  input  logic [11:0]       fill_addr,
  input  logic [1:0]        fill_cmd,
  input  logic              luma_read,
  input  logic [7:0][7:0]   luma_read_address,
  output logic [7:0]        luma_access,
  output logic [7:0]        luma_write,
  output logic [7:0][7:0]   luma_address,
  output logic [7:0][63:0]  luma_write_data,
  output logic              bubble,
  input  logic              request_held,
  output logic [3:0]        cpend_valid,
  output logic [3:0][7:0]   cpend_addr,
  output logic [3:0][63:0]  cpend_data,
  output logic              cpend_overdue,
  input  logic [3:0]        cpend_taken,
  input  logic [3:0]        busy_take,
  input  logic              busy_release,
  input  logic [3:0]        busy_release_mask,
  input  logic [3:0]        tag_valid,
  output logic              tag_write,
  output logic [1:0]        tag_write_slot,
  output logic              tag_write_valid,
  output logic [6:0]        tag_write_tx,
  output logic [6:0]        tag_write_ty,
  output logic              inv_valid,
  output logic [1:0]        inv_slot
);

  localparam logic [1:0] COMMAND_WRITE = 2'd0;
  localparam logic [1:0] COMMAND_SET   = 2'd1;
  localparam logic [1:0] COMMAND_CLEAR = 2'd2;
  localparam int         WAIT_LIMIT    = 16;

  logic                    ready_q;
  logic                    accept;
  logic                    write_pointer;
  logic                    read_pointer;
  logic [1:0]              count;
  logic [1:0]              count_next;
  logic [1:0]              entry_load;
  logic [1:0]              entry_clk;
  logic [1:0][1:0]         entry_command;
  logic [1:0][11:0]        entry_address;
  logic [1:0][63:0]        entry_data;

  logic                    head_valid;
  logic [1:0]              head_command;
  logic [11:0]             head_address;
  logic [63:0]             head_data;
  logic [3:0]              head_bank;
  logic                    head_luma;
  logic                    head_chroma;
  logic                    head_tag;
  logic                    head_held;
  logic                    head_blocked;
  logic                    head_luma_blocked;
  logic                    pop;

  logic [3:0][4:0]         busy;
  logic [3:0]              draining;
  logic                    counter_load;
  logic                    counter_clk;
  logic                    pending_load;
  logic                    pending_clk;

  logic [7:0]              luma_pending;
  logic [7:0][7:0]         luma_pending_address;
  logic [7:0][63:0]        luma_pending_data;
  logic [7:0]              luma_load;
  logic [7:0]              luma_clk;
  logic                    luma_flush;
  logic [4:0]              luma_age;
  logic                    bubble_wait;
  logic                    luma_bubble;
  logic                    tag_wait;

  logic [3:0]              chroma_load;
  logic [3:0]              chroma_clk;
  logic [3:0][4:0]         chroma_age;

  // Take a transfer while the queue has room
  assign fill_ready = ready_q & port_rst_n;
  assign accept     = fill_valid & ready_q & rst_n;
  assign count_next = count + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      ready_q       <= count_next != 2'd2;
      count         <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  // Store the transfer in its queue entry
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [1:0]  command_q;
    logic [11:0] address_q;
    logic [63:0] data_q;

    assign entry_load[e] = accept & (write_pointer == 1'(e));

    txs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      command_q <= fill_cmd;
      address_q <= fill_addr;
      data_q    <= fill_data;
    end

    assign entry_command[e] = command_q;
    assign entry_address[e] = address_q;
    assign entry_data[e]    = data_q;
  end

  // Decode the head of the queue
  assign head_valid   = count != 2'd0;
  assign head_command = entry_command[read_pointer];
  assign head_address = entry_address[read_pointer];
  assign head_data    = entry_data[read_pointer];
  assign head_bank    = head_address[11:8];
  assign head_luma    = (head_command == COMMAND_WRITE) & ~head_bank[3];
  assign head_chroma  = (head_command == COMMAND_WRITE) & (head_bank[3:2] == 2'b10);
  assign head_tag     = (head_command == COMMAND_SET) | (head_command == COMMAND_CLEAR);

  // Find slots cleared while requests still hold them. A hit in stage 1 has not
  // reached its counter yet, so its mask counts here too.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      draining[k] = ~tag_valid[k] & ((busy[k] != 5'd0) | busy_take[k]);
    end
  end

  // Hold a write to a draining slot and a set tag behind pending writes
  always_comb begin
    head_held = 1'b0;
    if ((head_luma | head_chroma) && draining[head_address[7:6]]) begin
      head_held = 1'b1;
    end
    if ((head_command == COMMAND_SET) && ((luma_pending != 8'd0) || (cpend_valid != 4'd0))) begin
      head_held = 1'b1;
    end
  end

  // Wait for the channel of a write
  assign head_luma_blocked = head_luma & luma_pending[head_bank[2:0]];
  assign head_blocked      = head_luma_blocked | (head_chroma & cpend_valid[head_bank[1:0]]);

  assign pop = head_valid & ~head_held & ~head_blocked;

  // Clock the busy counts and the chroma ages in reset, while a request takes
  // or releases a slot, and while a chroma word waits or its age is cleared
  assign counter_load = ~rst_n | (busy_take != 4'd0) | busy_release | (cpend_valid != 4'd0) | (chroma_age != '0);

  txs_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_load),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  // Clock the pending words and their ages in reset, while the queue holds a
  // transfer and while a word is pending
  assign pending_load = ~rst_n | head_valid | (luma_pending != 8'd0) | (cpend_valid != 4'd0);

  txs_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (pending_load),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  // Count the requests that hold each slot
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        busy[k] <= busy[k] + 5'(busy_take[k]) - 5'(busy_release & busy_release_mask[k]);
      end
    end
  end

  // Update a tag and invalidate its window entries
  assign tag_write       = pop & head_tag;
  assign tag_write_slot  = head_address[1:0];
  assign tag_write_valid = head_command == COMMAND_SET;
  assign tag_write_tx    = head_data[6:0];
  assign tag_write_ty    = head_data[13:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
    end else begin
      inv_valid <= tag_write;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_write) begin
      inv_slot <= head_address[1:0];
    end
  end

  // Write every pending luma word in a cycle without a luma read
  assign luma_flush = ~luma_read & (luma_pending != 8'd0);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      luma_load[b]       = pop & head_luma & (head_bank[2:0] == 3'(b));
      luma_access[b]     = luma_read | (luma_flush & luma_pending[b]);
      luma_write[b]      = ~luma_read & luma_pending[b];
      luma_address[b]    = luma_read ? luma_read_address[b] : luma_pending_address[b];
      luma_write_data[b] = luma_pending_data[b];
    end
  end

  // Hold one luma word a bank
  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      luma_pending <= 8'd0;
    end else begin
      luma_pending <= (luma_pending & ~{8{luma_flush}}) | luma_load;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_luma
    logic [7:0]  address_q;
    logic [63:0] data_q;

    txs_clock_gate u_luma_gate (
      .clk       (clk),
      .enable    (luma_load[b]),
      .scan_en   (scan_en),
      .gated_clk (luma_clk[b])
    );

    always_ff @(posedge luma_clk[b]) begin
      address_q <= head_address[7:0];
      data_q    <= head_data;
    end

    assign luma_pending_address[b] = address_q;
    assign luma_pending_data[b]    = data_q;
  end

  // Age the oldest luma word
  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      luma_age <= 5'd0;
    end else if (luma_flush || (luma_pending == 8'd0)) begin
      luma_age <= 5'd0;
    end else if (luma_age != 5'(WAIT_LIMIT)) begin
      luma_age <= luma_age + 5'd1;
    end
  end

  // Ask for one bubble when a luma word is overdue or blocks the queue
  if (SITES == 3) begin : g_retry
    logic retry;

    // Ask again while a request that does not continue is in stage 0. A
    // bubble asked in the cycle of its acceptance fell into its req_ready
    // gap and freed no luma cycle, because it reads the banks twice.
    assign retry = bubble_wait & request_held;
    assign luma_bubble = ((luma_age == 5'(WAIT_LIMIT)) | (head_valid & ~head_held & head_luma_blocked)) &
                         (~bubble_wait | retry) & ~luma_flush;
  end else begin : g_once
    assign luma_bubble = ((luma_age == 5'(WAIT_LIMIT)) | (head_valid & ~head_held & head_luma_blocked)) &
                         ~bubble_wait & ~luma_flush;
  end

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      bubble_wait <= 1'b0;
    end else begin
      bubble_wait <= (bubble_wait | luma_bubble) & ~luma_flush;
    end
  end

  // Tell the luma carry of a tag command taken at the port. The logic's own
  // acceptance keeps the asynchronous reset gate of fill_ready out of it.
  assign tag_accept = accept & (fill_cmd[1] ^ fill_cmd[0]);

  // Hold requests while a tag command waits to take effect
  assign tag_wait = (accept & (fill_cmd[1] ^ fill_cmd[0])) |
                    (head_valid & (head_command == COMMAND_SET) & head_held) |
                    ((count == 2'd2) & (entry_command[~read_pointer][1] ^ entry_command[~read_pointer][0]));

  assign bubble = luma_bubble | tag_wait;

  // Hold one chroma word a bank until the fetch takes it
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      chroma_load[b] = pop & head_chroma & (head_bank[1:0] == 2'(b));
    end
  end

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      cpend_valid <= 4'd0;
    end else begin
      cpend_valid <= (cpend_valid & ~cpend_taken) | chroma_load;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_chroma
    logic [7:0]  address_q;
    logic [63:0] data_q;

    txs_clock_gate u_chroma_gate (
      .clk       (clk),
      .enable    (chroma_load[b]),
      .scan_en   (scan_en),
      .gated_clk (chroma_clk[b])
    );

    always_ff @(posedge chroma_clk[b]) begin
      address_q <= head_address[7:0];
      data_q    <= head_data;
    end

    assign cpend_addr[b] = address_q;
    assign cpend_data[b] = data_q;

    // Age each chroma word
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        chroma_age[b] <= 5'd0;
      end else if (!cpend_valid[b]) begin
        chroma_age[b] <= 5'd0;
      end else if (chroma_age[b] != 5'(WAIT_LIMIT)) begin
        chroma_age[b] <= chroma_age[b] + 5'd1;
      end
    end
  end

  // Flag an overdue chroma word
  always_comb begin
    cpend_overdue = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (cpend_valid[b] && (chroma_age[b] == 5'(WAIT_LIMIT))) begin
        cpend_overdue = 1'b1;
      end
    end
  end

endmodule
