// Chroma bank to window file crossbar
module txs_bank_xbar #(
  parameter int WIDTH = 60
) (
  input  logic [4*64-1:0]          crd_data,
  input  logic [3:0]               fetch_valid,
  input  logic [3:0][1:0]          fetch_entry,
  output logic [11:0]              write_enable,
  output logic [3:0][WIDTH-1:0]    write_data
);

  logic [4*(64-WIDTH)-1:0] unused_high_bits;

  // Steer each bank word to one of its three entries
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 3; k++) begin
        write_enable[3*b+k] = fetch_valid[b] & (fetch_entry[b] == 2'(k));
      end
      write_data[b] = crd_data[64*b +: WIDTH];
    end
  end

  // Drop the top bits of each word, which no tap reads
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      unused_high_bits[(64-WIDTH)*b +: (64-WIDTH)] = crd_data[64*b+WIDTH +: (64-WIDTH)];
    end
  end

endmodule
