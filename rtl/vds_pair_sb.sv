// Pair scoreboard that reports finished split ops to the ROB in order.
module vds_pair_sb (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_outputs,      // rst, and one cycle ahead of it
  input  logic         scan_en,
  input  logic [3:0]   pw_valid,
  input  logic [23:0]  pw_row,
  input  logic [255:0] pw_data,
  input  logic [1:0]   c0_cmp_valid,
  input  logic [15:0]  c0_cmp_pair,
  input  logic [1:0]   c0_cmp_fault,
  input  logic [1:0]   c1_cmp_valid,
  input  logic [15:0]  c1_cmp_pair,
  input  logic [1:0]   c1_cmp_fault,
  output logic [1:0]   rob_valid,
  output logic [127:0] rob_word,
  output logic [1:0]   rob_fault,
  output logic [1:0]   reported,
  output logic [1:0]   ev_pairs,
  output logic [2:0]   ev_stray
);

  // COMPLETION EDGE REGISTERS
  logic [1:0]  west_valid;
  logic [15:0] west_pair;
  logic [1:0]  west_fault;
  logic [1:0]  east_valid;
  logic [15:0] east_pair;
  logic [1:0]  east_fault;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid <= '0;
      east_valid <= '0;
    end else begin
      west_valid <= c0_cmp_valid;
      east_valid <= c1_cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_pair <= c0_cmp_pair;
    west_fault <= c0_cmp_fault;
    east_pair <= c1_cmp_pair;
    east_fault <= c1_cmp_fault;
  end

  // INTAKE REGISTERS
  logic [1:0]  half0_valid;
  logic [15:0] half0_pair;
  logic [1:0]  half0_fault;
  logic [1:0]  half1_valid;
  logic [15:0] half1_pair;
  logic [1:0]  half1_fault;

  always_ff @(posedge clk) begin
    if (rst) begin
      half0_valid <= '0;
      half1_valid <= '0;
    end else begin
      half0_valid <= west_valid;
      half1_valid <= east_valid;
    end
  end

  always_ff @(posedge clk) begin
    half0_pair <= west_pair;
    half0_fault <= west_fault;
    half1_pair <= east_pair;
    half1_fault <= east_fault;
  end

  // WRITE REGISTERS
  logic [3:0]   w_valid;
  logic [23:0]  w_row;
  logic [255:0] w_data;
  logic         write_enable;
  logic         write_clk;

  assign write_enable = rst || (|pw_valid);

  vds_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      w_valid <= '0;
    else
      w_valid <= pw_valid;
  end

  always_ff @(posedge write_clk) begin
    w_row <= pw_row;
    w_data <= pw_data;
  end

  // PAIR STATE
  logic [255:0] allocated;
  logic [255:0] done0;
  logic [255:0] done1;
  logic [255:0] faulted;
  logic [255:0] finished;
  logic [255:0] open0;
  logic [255:0] open1;
  logic [7:0]   head;
  logic [7:0]   head_plus1;

  assign finished = allocated & done0 & done1;
  assign open0 = allocated & ~done0;
  assign open1 = allocated & ~done1;

  // PAIR UPDATES
  // Each pair decodes its own set and clear terms, so no head or intake
  // multiplexer sits on the paths into the 1024 state bits. A pair is
  // allocated when its ROB word is written into the bank, which keeps every
  // report clear of a read that meets the write.
  logic [255:0] set_allocated;
  logic [255:0] set_done0;
  logic [255:0] set_done1;
  logic [255:0] set_fault;
  logic [255:0] clear_pair;

  always_comb begin
    for (int p = 0; p < 256; p++) begin
      logic hit00;
      logic hit01;
      logic hit10;
      logic hit11;
      logic fault0;
      logic fault1;
      logic at_head;
      logic behind_head;
      hit00 = half0_valid[0] && half0_pair[7:0] == 8'(p);
      hit01 = half0_valid[1] && half0_pair[15:8] == 8'(p);
      hit10 = half1_valid[0] && half1_pair[7:0] == 8'(p);
      hit11 = half1_valid[1] && half1_pair[15:8] == 8'(p);
      fault0 = (hit00 && half0_fault[0]) || (hit01 && !hit00 && half0_fault[1]);
      fault1 = (hit10 && half1_fault[0]) || (hit11 && !hit10 && half1_fault[1]);
      at_head = head == 8'(p);
      behind_head = head_plus1 == 8'(p);
      set_allocated[p] = w_valid[p % 4] && w_row[6*(p % 4) +: 6] == 6'(p / 4);
      set_done0[p] = allocated[p] && (hit00 || hit01);
      set_done1[p] = allocated[p] && (hit10 || hit11);
      set_fault[p] = (open0[p] && fault0) || (open1[p] && fault1);
      clear_pair[p] = finished[p] && (at_head || (behind_head && finished[(p + 255) % 256]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
      done0 <= '0;
      done1 <= '0;
      faulted <= '0;
    end else begin
      allocated <= (allocated & ~clear_pair) | set_allocated;
      done0 <= (done0 | set_done0) & ~clear_pair;
      done1 <= (done1 | set_done1) & ~clear_pair;
      faulted <= (faulted | set_fault) & ~clear_pair;
    end
  end

  // STRAY COUNT
  // The second port of a cluster that names the same pair as the first in
  // one cycle is counted as a stray.
  logic [3:0] stray;
  logic [2:0] stray_count;

  always_comb begin
    stray[0] = half0_valid[0] && !open0[half0_pair[7:0]];
    stray[1] = half0_valid[1] && (!open0[half0_pair[15:8]] || (half0_valid[0] && half0_pair[7:0] == half0_pair[15:8]));
    stray[2] = half1_valid[0] && !open1[half1_pair[7:0]];
    stray[3] = half1_valid[1] && (!open1[half1_pair[15:8]] || (half1_valid[0] && half1_pair[7:0] == half1_pair[15:8]));
    stray_count = 3'(stray[0]) + 3'(stray[1]) + 3'(stray[2]) + 3'(stray[3]);
  end

  // HEAD WINDOW READ
  // The banks are read at the window that starts at the head before the
  // done bits are known. A report moves the head by at most two, so the
  // next cycle's two candidates are still inside the window.
  logic [23:0]  read_row;
  logic [255:0] read_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_row[6*b +: 6] = head[7:2] + 6'(2'(b) < head[1:0]);
    end
  end

  vds_ram_64x64 u_bank0 (
    .clk     (clk),
    .wr_en   (w_valid[0]),
    .wr_row  (w_row[5:0]),
    .wr_data (w_data[63:0]),
    .rd_en   (1'b1),
    .rd_row  (read_row[5:0]),
    .rd_data (read_data[63:0])
  );

  vds_ram_64x64 u_bank1 (
    .clk     (clk),
    .wr_en   (w_valid[1]),
    .wr_row  (w_row[11:6]),
    .wr_data (w_data[127:64]),
    .rd_en   (1'b1),
    .rd_row  (read_row[11:6]),
    .rd_data (read_data[127:64])
  );

  vds_ram_64x64 u_bank2 (
    .clk     (clk),
    .wr_en   (w_valid[2]),
    .wr_row  (w_row[17:12]),
    .wr_data (w_data[191:128]),
    .rd_en   (1'b1),
    .rd_row  (read_row[17:12]),
    .rd_data (read_data[191:128])
  );

  vds_ram_64x64 u_bank3 (
    .clk     (clk),
    .wr_en   (w_valid[3]),
    .wr_row  (w_row[23:18]),
    .wr_data (w_data[255:192]),
    .rd_en   (1'b1),
    .rd_row  (read_row[23:18]),
    .rd_data (read_data[255:192])
  );

  // REPORT
  logic report_first;
  logic report_second;
  logic [1:0] report_count;

  assign report_first = finished[head];
  assign report_second = report_first && finished[head_plus1];
  assign report_count = 2'(report_first) + 2'(report_second);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 8'd0;
      head_plus1 <= 8'd1;
      rob_fault <= '0;
      reported <= '0;
      ev_pairs <= '0;
      ev_stray <= '0;
    end else begin
      head <= head + 8'(report_count);
      head_plus1 <= head_plus1 + 8'(report_count);
      rob_fault <= {report_second && faulted[head_plus1], report_first && faulted[head]};
      reported <= report_count;
      ev_pairs <= report_count;
      ev_stray <= stray_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_outputs)
      rob_valid <= '0;
    else
      rob_valid <= {report_second, report_first};
  end

  always_ff @(posedge clk) begin
    if (report_first)
      rob_word[63:0] <= read_data[64*head[1:0] +: 64];
    if (report_second)
      rob_word[127:64] <= read_data[64*head_plus1[1:0] +: 64];
  end

endmodule
