// Dispatch queue of one cluster, with its credit counter.
module vds_dqueue #(
  parameter int CLUSTER_CREDITS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_outputs,      // rst, and one cycle ahead of it
  input  logic         scan_en,
  input  logic [3:0]   wr_valid,
  input  logic [19:0]  wr_row,
  input  logic [183:0] wr_data,
  output logic [3:0]   q_valid,
  output logic [183:0] q_data,
  input  logic [2:0]   credit,
  output logic [2:0]   sent
);

  localparam int CREDIT_BITS = $clog2(CLUSTER_CREDITS + 8);
  localparam logic [CREDIT_BITS-1:0] CREDIT_LIMIT = CREDIT_BITS'(CLUSTER_CREDITS);

  logic [3:0]             w_valid;
  logic [19:0]            w_row;
  logic [183:0]           w_data;
  logic [3:0]             bypass_hit;
  logic [183:0]           bypass_data;
  logic [6:0]             head;         // oldest entry not yet sent
  logic [7:0]             available;    // written and not yet sent, 0 to 128
  logic [CREDIT_BITS-1:0] credits;

  // CLOCK GATE FOR DATA REGISTERS
  // The data registers load on every gated edge without an enable of their
  // own. Their valid bits sit on the ungated clock and say when they count.
  logic send_possible;
  logic data_enable;
  logic data_clk;

  assign send_possible = available != 8'd0 && credits != '0;
  assign data_enable = rst || (|wr_valid) || (|w_valid) || send_possible;

  vds_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (rst)
      w_valid <= '0;
    else
      w_valid <= wr_valid;
  end

  always_ff @(posedge data_clk) begin
    w_row <= wr_row;
    w_data <= wr_data;
  end

  // SEND COUNT
  logic [2:0] send_count;

  always_comb begin
    send_count = 3'd4;
    if (available < 8'd4)
      send_count = available[2:0];
    if (credits < CREDIT_BITS'(send_count))
      send_count = credits[2:0];
  end

  // HEAD WINDOW ROWS
  // Bank b holds the window entry at offset (b - head) mod 4. A send of n
  // entries moves the banks with an offset below n one row on, so both
  // candidate rows and their collision checks come from flops and the send
  // count only selects between them.
  logic [6:0]  head_next;
  logic [19:0] read_row;
  logic [3:0]  read_enable;
  logic [3:0]  collision;

  assign head_next = head + 7'(send_count);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      logic [4:0] base_row;
      logic [4:0] next_row;
      logic       advance;
      offset = 2'(b) - head[1:0];
      base_row = head[6:2] + 5'(2'(b) < head[1:0]);
      next_row = base_row + 5'd1;
      advance = 3'(offset) < send_count;
      read_row[5*b +: 5] = advance ? next_row : base_row;
      if (advance)
        collision[b] = w_valid[b] && w_row[5*b +: 5] == next_row;
      else
        collision[b] = w_valid[b] && w_row[5*b +: 5] == base_row;
    end
  end

  // A row that is written at this edge is not read. Its entry is taken from
  // the bypass copy of the write register instead.
  assign read_enable = ~collision;

  // BANKS
  logic [183:0] read_data;

  vds_ram_32x46 u_bank0 (
    .clk     (clk),
    .wr_en   (w_valid[0]),
    .wr_row  (w_row[4:0]),
    .wr_data (w_data[45:0]),
    .rd_en   (read_enable[0]),
    .rd_row  (read_row[4:0]),
    .rd_data (read_data[45:0])
  );

  vds_ram_32x46 u_bank1 (
    .clk     (clk),
    .wr_en   (w_valid[1]),
    .wr_row  (w_row[9:5]),
    .wr_data (w_data[91:46]),
    .rd_en   (read_enable[1]),
    .rd_row  (read_row[9:5]),
    .rd_data (read_data[91:46])
  );

  vds_ram_32x46 u_bank2 (
    .clk     (clk),
    .wr_en   (w_valid[2]),
    .wr_row  (w_row[14:10]),
    .wr_data (w_data[137:92]),
    .rd_en   (read_enable[2]),
    .rd_row  (read_row[14:10]),
    .rd_data (read_data[137:92])
  );

  vds_ram_32x46 u_bank3 (
    .clk     (clk),
    .wr_en   (w_valid[3]),
    .wr_row  (w_row[19:15]),
    .wr_data (w_data[183:138]),
    .rd_en   (read_enable[3]),
    .rd_row  (read_row[19:15]),
    .rd_data (read_data[183:138])
  );

  // WRITE BYPASS
  always_ff @(posedge clk) begin
    if (rst)
      bypass_hit <= '0;
    else
      bypass_hit <= collision;
  end

  always_ff @(posedge data_clk) begin
    bypass_data <= w_data;
  end

  // READ ROTATION
  logic [183:0] bank_word;
  logic [183:0] slot_word;
  logic [1:0]   slot_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (bypass_hit[b])
        bank_word[46*b +: 46] = bypass_data[46*b +: 46];
      else
        bank_word[46*b +: 46] = read_data[46*b +: 46];
    end
    for (int k = 0; k < 4; k++) begin
      slot_bank = head[1:0] + 2'(k);
      slot_word[46*k +: 46] = bank_word[46*slot_bank +: 46];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst)
      sent <= '0;
    else
      sent <= send_count;
  end

  always_ff @(posedge clk) begin
    if (rst_outputs)
      q_valid <= '0;
    else
      q_valid <= 4'b1111 >> (3'd4 - send_count);
  end

  always_ff @(posedge data_clk) begin
    q_data <= slot_word;
  end

  // QUEUE STATE
  // The entries written at this edge count as available at once, because
  // the bypass serves them if the next send reaches them.
  logic [2:0]             write_count;
  logic [CREDIT_BITS-1:0] credit_sum;

  assign write_count = 3'(w_valid[0]) + 3'(w_valid[1]) + 3'(w_valid[2]) + 3'(w_valid[3]);
  assign credit_sum = credits - CREDIT_BITS'(send_count) + CREDIT_BITS'(credit);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      available <= '0;
      credits <= CREDIT_LIMIT;
    end else begin
      head <= head_next;
      available <= available - 8'(send_count) + 8'(write_count);
      if (credit_sum > CREDIT_LIMIT)
        credits <= CREDIT_LIMIT;
      else
        credits <= credit_sum;
    end
  end

endmodule
