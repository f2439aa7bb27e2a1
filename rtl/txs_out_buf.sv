// Result buffer
module txs_out_buf #(
  parameter int WIDTH = 177,
  parameter int DEPTH = 20
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             credit_return
);

  // Count the output register as one of the entries
  localparam int STORE = DEPTH - 1;

  logic [STORE-1:0]             store_clk;
  logic [STORE-1:0][WIDTH-1:0]  store;
  logic [STORE-1:0]             write_slot;
  logic [STORE-1:0]             read_slot;
  logic [4:0]                   count;
  logic [WIDTH-1:0]             store_head;
  logic                         holding;
  logic                         output_free;
  logic                         bypass;
  logic                         pop;
  logic                         store_write;
  logic [4:0]                   count_up;
  logic [4:0]                   count_down;
  logic                         output_load;
  logic                         output_clk;
  logic                         store_load;
  logic                         control_load;
  logic                         control_clk;

  assign out_valid = holding & port_rst_n;
  assign credit_return = holding & rst_n & out_ready;

  // Plan the moves of this cycle
  assign output_free = ~holding | out_ready;
  assign pop = output_free & (count != 5'd0);
  assign bypass = output_free & (count == 5'd0) & in_valid;
  assign output_load = pop | bypass;
  assign store_write = in_valid & ~bypass;

  // Count ahead of the ready, which arrives late
  assign count_up = store_write ? count + 5'd1 : count;
  assign count_down = store_write ? count : count - 5'd1;

  // Open the store's clocks only where a result can go into the store, and
  // the pointers' clock only where they can move. Both enables are taken
  // from flops, without the late ready, so they also open for a result that
  // bypasses the store beside a held one.
  assign store_load = in_valid & (holding | (count != 5'd0));
  assign control_load = ~rst_n | store_load | (count != 5'd0);

  // Write an arriving result at the tail
  for (genvar i = 0; i < STORE; i++) begin : g_store
    txs_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_load & write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (store_clk[i])
    );

    logic [WIDTH-1:0] result;

    always_ff @(posedge store_clk[i]) begin
      result <= in_data;
    end

    assign store[i] = result;
  end

  // Read the oldest stored result
  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      store_head = store_head | (store[i] & {WIDTH{read_slot[i]}});
    end
  end

  // Move the pointers
  txs_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_load),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      write_slot <= STORE'(1);
      read_slot <= STORE'(1);
      count <= '0;
    end else begin
      if (store_write) begin
        write_slot <= {write_slot[STORE-2:0], write_slot[STORE-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[STORE-2:0], read_slot[STORE-1]};
      end
      if (pop) begin
        count <= count_down;
      end else begin
        count <= count_up;
      end
    end
  end

  // Move the output valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else if (output_free) begin
      holding <= output_load;
    end
  end

  // Load the output register from the store or straight from the lanes
  txs_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= (count != 5'd0) ? store_head : in_data;
  end

endmodule
