// Memory bank channel
module txs_bank #(
  parameter bit REUSE_READ = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        access_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_done;
  logic        input_clk;
  logic        write_clk;
  logic        ram_clk;
  logic        output_clk;
  logic [63:0] ram_data;

  logic        ram_access;

  // Skip the memory for a read of the word that the output register holds.
  // The address register keeps the last access's address, and a write ends the reuse.
  if (REUSE_READ) begin : g_reuse
    logic word_held;
    logic same_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_held <= 1'b0;
      end else if (access) begin
        word_held <= ~write;
      end
    end

    assign same_word  = word_held & ~write & (address == address_q);
    assign ram_access = access & ~same_word;
  end else begin : g_no_reuse
    assign ram_access = access;
  end

  // Track the access and a finished read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q  <= 1'b0;
      read_done <= 1'b0;
    end else begin
      access_q  <= ram_access;
      read_done <= access_q & ~write_q;
    end
  end

  // Register the access
  txs_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_q   <= write;
    address_q <= address;
  end

  // Load the write data only for a write, since a read leaves it unused
  txs_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (access & write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // Clock the memory only when it is accessed
  txs_clock_gate u_ram_gate (
    .clk       (clk),
    .enable    (access_q),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  txs_sram_256x64 u_ram (
    .clk    (ram_clk),
    .enable (access_q),
    .write  (write_q),
    .addr   (address_q),
    .wdata  (write_data_q),
    .rdata  (ram_data)
  );

  // Register the word after a read
  txs_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= ram_data;
  end

endmodule
