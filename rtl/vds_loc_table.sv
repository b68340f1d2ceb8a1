// Location table: the clusters that hold each physical vector register.

module vds_loc_table #(
  parameter int LOC_ENTRIES = 224
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [95:0] read_index,        // port p at [8*p +: 8]
  output logic [23:0] read_location,     // port p at [2*p +: 2], bit 0 cluster 0, bit 1 cluster 1

  input  logic [3:0]  write_enable,      // port 3 wins over port 0
  input  logic [31:0] write_index,
  input  logic [7:0]  write_location
);

  logic [1:0]  location [256];
  logic [15:0] write_high [4];
  logic [15:0] write_low [4];

  // WRITE DECODE
  for (genvar k = 0; k < 4; k++) begin : g_decode
    for (genvar n = 0; n < 16; n++) begin : g_nibble
      assign write_high[k][n] = write_enable[k] & (write_index[8*k+4 +: 4] == 4'(n));
      assign write_low[k][n] = write_index[8*k +: 4] == 4'(n);
    end
  end

  // ENTRIES
  // Register 0 and numbers from LOC_ENTRIES up have no flops and always read as held nowhere.
  for (genvar r = 0; r < 256; r++) begin : g_entry
    if (r == 0 || r >= LOC_ENTRIES) begin : g_none
      assign location[r] = 2'b00;
    end else begin : g_held
      logic [1:0] held;

      always_ff @(posedge clk) begin
        if (rst) begin
          held <= 2'b00;
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (write_high[k][r / 16] && write_low[k][r % 16]) begin
              held <= write_location[2*k +: 2];
            end
          end
        end
      end

      assign location[r] = held;
    end
  end

  // READ PORTS
  // Each port is an AND-OR over one-hot nibble decodes, which synthesizes smaller than a mux tree.
  for (genvar p = 0; p < 12; p++) begin : g_read
    logic [15:0] read_high;
    logic [15:0] read_low;
    logic [1:0]  row_value [16];
    logic [1:0]  value;

    for (genvar n = 0; n < 16; n++) begin : g_nibble
      assign read_high[n] = read_index[8*p+4 +: 4] == 4'(n);
      assign read_low[n] = read_index[8*p +: 4] == 4'(n);
    end

    always_comb begin
      value = 2'b00;
      for (int h = 0; h < 16; h++) begin
        row_value[h] = 2'b00;
        for (int l = 0; l < 16; l++) begin
          row_value[h] = row_value[h] | ({2{read_low[l]}} & location[16*h + l]);
        end
        value = value | ({2{read_high[h]}} & row_value[h]);
      end
    end

    assign read_location[2*p +: 2] = value;
  end

endmodule
