// Tap positions in the chroma window
module txs_tap_map #(
  parameter int LANES = 8,
  parameter int SITES = LANES / 4
) (
  input  logic [SITES-1:0][2:0]   kernel,
  output logic [4*LANES-1:0][1:0] tap_row,
  output logic [4*LANES-1:0][2:0] tap_column
);

  localparam logic [2:0] KERNEL_H    = 3'd0;
  localparam logic [2:0] KERNEL_V    = 3'd1;
  localparam logic [2:0] KERNEL_D45  = 3'd2;
  localparam logic [2:0] KERNEL_D135 = 3'd3;

  // Place tap k of lane l relative to the window's top left
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 4; k++) begin
        int site;
        int dy;
        int dx;
        logic [1:0] row;
        logic [2:0] offset;

        site = l / 4;
        dy = (l % 4) / 2;
        dx = (l % 4) % 2;

        // Give the row as dv + 1 and the offset as du + 2
        case (kernel[site])
          KERNEL_H: begin
            row = 2'd1;
            offset = 3'(k + 1);
          end
          KERNEL_V: begin
            row = 2'(k);
            offset = 3'd2;
          end
          KERNEL_D45: begin
            row = 2'(k);
            offset = 3'(3 - k);
          end
          KERNEL_D135: begin
            row = 2'(k);
            offset = 3'(k + 1);
          end
          default: begin
            row = 2'(dy + k / 2);
            offset = 3'(dx + 1 + k % 2);
          end
        endcase

        tap_row[4*l+k] = row;
        tap_column[4*l+k] = 3'(site) + offset;
      end
    end
  end

endmodule
