// Bank-ordered queue and pair words for the edge write registers.

module vds_bank_map (
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   admit_valid,
  input  logic [3:0]   admit_split,
  input  logic [3:0]   admit_cluster,
  input  logic [15:0]  admit_op_class,
  input  logic [95:0]  admit_psrc,
  input  logic [255:0] admit_rob_word,
  input  logic [27:0]  admit_queue0_position,
  input  logic [27:0]  admit_queue1_position,
  input  logic [31:0]  admit_pair,

  output logic [3:0]   queue0_wr_valid,
  output logic [19:0]  queue0_wr_row,
  output logic [183:0] queue0_wr_data,
  output logic [3:0]   queue1_wr_valid,
  output logic [19:0]  queue1_wr_row,
  output logic [183:0] queue1_wr_data,
  output logic [3:0]   pw_valid,
  output logic [23:0]  pw_row,
  output logic [255:0] pw_data,

  output logic [2:0]   ev_q0_writes,
  output logic [2:0]   ev_q1_writes
);

  logic [3:0]   queue0_need;
  logic [3:0]   queue1_need;
  logic [3:0]   pair_need;
  logic [183:0] queue0_payload;        // slot i at [46*i +: 46]
  logic [183:0] queue1_payload;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  assign queue0_need = admit_valid & (admit_split | ~admit_cluster);
  assign queue1_need = admit_valid & (admit_split | admit_cluster);
  assign pair_need = admit_valid & admit_split;

  // QUEUE PAYLOADS
  // A split half carries its pair number and half, a whole op its ROB tag.
  for (genvar i = 0; i < 4; i++) begin : g_payload
    logic [3:0]  op_class;
    logic [23:0] psrc;
    logic [7:0]  pdst;
    logic [8:0]  rob_tag;
    logic [7:0]  pair;
    logic [31:0] registers;

    assign op_class = admit_op_class[4*i +: 4];
    assign psrc = admit_psrc[24*i +: 24];
    assign pdst = admit_rob_word[64*i +: 8];
    assign rob_tag = admit_rob_word[64*i+8 +: 9];
    assign pair = admit_pair[8*i +: 8];
    assign registers = {pdst, psrc[7:0], psrc[15:8], psrc[23:16]};

    assign queue0_payload[46*i +: 46] = admit_split[i] ? {op_class, 1'b1, 1'b0, pair, registers}
                                                       : {op_class, 1'b0, rob_tag, registers};
    assign queue1_payload[46*i +: 46] = admit_split[i] ? {op_class, 1'b1, 1'b1, pair, registers}
                                                       : {op_class, 1'b0, rob_tag, registers};
  end

  // BANK SELECT
  // Entry n sits in bank n mod 4, row n div 4. One cycle's entries are consecutive and
  // never select the same bank twice.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0]  queue0_hit;
    logic [3:0]  queue1_hit;
    logic [3:0]  pair_hit;
    logic [4:0]  queue0_row;
    logic [4:0]  queue1_row;
    logic [5:0]  pair_row;
    logic [45:0] queue0_word;
    logic [45:0] queue1_word;
    logic [63:0] pair_word;

    for (genvar i = 0; i < 4; i++) begin : g_slot
      assign queue0_hit[i] = queue0_need[i] & (admit_queue0_position[7*i +: 2] == 2'(b));
      assign queue1_hit[i] = queue1_need[i] & (admit_queue1_position[7*i +: 2] == 2'(b));
      assign pair_hit[i] = pair_need[i] & (admit_pair[8*i +: 2] == 2'(b));
    end

    always_comb begin
      queue0_row = 5'd0;
      queue1_row = 5'd0;
      pair_row = 6'd0;
      queue0_word = 46'd0;
      queue1_word = 46'd0;
      pair_word = 64'd0;
      for (int i = 0; i < 4; i++) begin
        queue0_row = queue0_row | ({5{queue0_hit[i]}} & admit_queue0_position[7*i+2 +: 5]);
        queue1_row = queue1_row | ({5{queue1_hit[i]}} & admit_queue1_position[7*i+2 +: 5]);
        pair_row = pair_row | ({6{pair_hit[i]}} & admit_pair[8*i+2 +: 6]);
        queue0_word = queue0_word | ({46{queue0_hit[i]}} & queue0_payload[46*i +: 46]);
        queue1_word = queue1_word | ({46{queue1_hit[i]}} & queue1_payload[46*i +: 46]);
        pair_word = pair_word | ({64{pair_hit[i]}} & admit_rob_word[64*i +: 64]);
      end
    end

    // M REGISTER
    always_ff @(posedge clk) begin
      if (rst) begin
        queue0_wr_valid[b] <= 1'b0;
        queue1_wr_valid[b] <= 1'b0;
        pw_valid[b] <= 1'b0;
      end else begin
        queue0_wr_valid[b] <= |queue0_hit;
        queue1_wr_valid[b] <= |queue1_hit;
        pw_valid[b] <= |pair_hit;
      end
    end

    always_ff @(posedge clk) begin
      queue0_wr_row[5*b +: 5] <= queue0_row;
      queue1_wr_row[5*b +: 5] <= queue1_row;
      pw_row[6*b +: 6] <= pair_row;
      queue0_wr_data[46*b +: 46] <= queue0_word;
      queue1_wr_data[46*b +: 46] <= queue1_word;
      pw_data[64*b +: 64] <= pair_word;
    end
  end

  // WRITE EVENTS
  assign ev_q0_writes = count_ones(queue0_wr_valid);
  assign ev_q1_writes = count_ones(queue1_wr_valid);

endmodule
