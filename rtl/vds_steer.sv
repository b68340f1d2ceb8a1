// Cluster steering of the group in S, with the location bypasses it needs.

module vds_steer #(
  parameter int LOC_ENTRIES = 224
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   head_valid,
  input  logic [3:0]   head_split,
  input  logic [15:0]  head_op_class,
  input  logic [95:0]  head_psrc,
  input  logic [255:0] head_rob_word,
  input  logic [23:0]  read_location,    // table read at every head source
  output logic         head_take,

  output logic [3:0]   write_enable,
  output logic [31:0]  write_index,
  output logic [7:0]   write_location,

  input  logic         buffer_full,      // S to A buffer is occupied
  output logic         group_valid,      // the group in S moves on at this edge
  output logic [3:0]   group_slot_valid,
  output logic [3:0]   group_split,
  output logic [3:0]   group_cluster,    // non-split ops: 1 for cluster 1
  output logic [15:0]  group_op_class,
  output logic [95:0]  group_psrc,
  output logic [255:0] group_rob_word,
  output logic [11:0]  group_queue0_sum, // slot i at [3*i +: 3]: needs of slots 0 to i
  output logic [11:0]  group_queue1_sum,
  output logic [11:0]  group_pair_sum
);

  // S register
  logic [3:0]   s_valid;
  logic [3:0]   s_split;
  logic [3:0]   s_records;             // destination goes into the table
  logic [15:0]  s_op_class;
  logic [95:0]  s_psrc;
  logic [255:0] s_rob_word;
  logic [23:0]  s_table_location;
  logic [47:0]  s_same_select;         // source 3*i+j at [4*(3*i+j) +: 4]
  logic [47:0]  s_previous_select;
  logic [7:0]   previous_location;     // what the group one ahead wrote, slot k at [2*k +: 2]

  logic         s_full;
  logic         s_leave;
  logic [3:0]   head_records;
  logic [47:0]  same_select;
  logic [47:0]  previous_select;
  logic         chosen0;
  logic         chosen1;
  logic         chosen2;
  logic         chosen3;
  logic [3:0]   cluster;
  logic [7:0]   destination_location;
  logic [3:0]   queue0_need;
  logic [3:0]   queue1_need;
  logic [3:0]   pair_need;

  function automatic logic [11:0] prefix_sums(input logic [3:0] need);
    logic [2:0] sum;
    sum = 3'd0;
    for (int i = 0; i < 4; i++) begin
      sum = sum + {2'b00, need[i]};
      prefix_sums[3*i +: 3] = sum;
    end
  endfunction

  function automatic logic [3:0] youngest(input logic [3:0] match);
    youngest[3] = match[3];
    youngest[2] = match[2] & ~match[3];
    youngest[1] = match[1] & ~match[2] & ~match[3];
    youngest[0] = match[0] & ~match[1] & ~match[2] & ~match[3];
  endfunction

  // Sources held only in cluster 1 against sources held only in cluster 0, ties to pdst[0].
  function automatic logic choose_cluster1(input logic [5:0] locations, input logic tie);
    logic [1:0] only0;
    logic [1:0] only1;
    only0 = 2'd0;
    only1 = 2'd0;
    for (int j = 0; j < 3; j++) begin
      only0 = only0 + {1'b0, locations[2*j] & ~locations[2*j+1]};
      only1 = only1 + {1'b0, locations[2*j+1] & ~locations[2*j]};
    end
    choose_cluster1 = (only1 > only0) | ((only1 == only0) & tie);
  endfunction

  assign s_full = s_valid[0];
  assign s_leave = s_full & ~buffer_full;
  assign head_take = head_valid[0] & ~(s_full & buffer_full);

  // L STAGE MATCHES
  // Each head source is compared with the older head destinations and with the destinations
  // of the group in S, which writes the table at the same edge as these reads are taken.
  for (genvar k = 0; k < 4; k++) begin : g_head_records
    logic [7:0] pdst;
    assign pdst = head_rob_word[64*k +: 8];
    assign head_records[k] = head_valid[k] & (pdst != 8'd0) & ({24'd0, pdst} < LOC_ENTRIES);
  end

  for (genvar i = 0; i < 4; i++) begin : g_head_slot
    for (genvar j = 0; j < 3; j++) begin : g_head_source
      logic [7:0] source;
      logic [3:0] same_match;
      logic [3:0] previous_match;

      assign source = head_psrc[24*i + 8*j +: 8];

      for (genvar k = 0; k < 4; k++) begin : g_match
        if (k < i) begin : g_older
          assign same_match[k] = head_records[k] & (source == head_rob_word[64*k +: 8]);
        end else begin : g_younger
          assign same_match[k] = 1'b0;
        end
        assign previous_match[k] = s_records[k] & (source == s_rob_word[64*k +: 8]);
      end

      assign same_select[4*(3*i+j) +: 4] = youngest(same_match);
      assign previous_select[4*(3*i+j) +: 4] = youngest(previous_match);
    end
  end

  // S REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 4'b0000;
      s_split <= 4'b0000;
      s_records <= 4'b0000;
    end else if (head_take) begin
      s_valid <= head_valid;
      s_split <= head_split;
      s_records <= head_records;
    end else if (s_leave) begin
      s_valid <= 4'b0000;
      s_split <= 4'b0000;
      s_records <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      s_op_class <= head_op_class;
      s_psrc <= head_psrc;
      s_rob_word <= head_rob_word;
      s_table_location <= read_location;
      s_same_select <= same_select;
      s_previous_select <= previous_select;
      previous_location <= destination_location;
    end
  end

  // STEERING CHAIN
  // Each slot is evaluated for every combination of the older slots' choices, and the real
  // choices then select one result. The chain costs one mux level a slot.
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic [5:0]        fixed;            // source j at [2*j +: 2]
    logic [11:0]       follows;          // source follows the choice of older slot k
    logic [(1<<i)-1:0] guess_choice;

    for (genvar j = 0; j < 3; j++) begin : g_source
      logic [3:0] same;
      logic [3:0] previous;
      logic [1:0] previous_value;

      assign same = s_same_select[4*(3*i+j) +: 4];
      assign previous = s_previous_select[4*(3*i+j) +: 4];
      assign previous_value = ({2{previous[0]}} & previous_location[1:0])
                            | ({2{previous[1]}} & previous_location[3:2])
                            | ({2{previous[2]}} & previous_location[5:4])
                            | ({2{previous[3]}} & previous_location[7:6]);
      assign fixed[2*j +: 2] = (|same) ? {2{|(same & s_split)}}
                             : ((|previous) ? previous_value : s_table_location[2*(3*i+j) +: 2]);
      assign follows[4*j +: 4] = same & ~s_split;
    end

    for (genvar g = 0; g < (1 << i); g++) begin : g_guess
      logic [3:0] older;
      logic [5:0] locations;

      assign older = 4'(g);
      for (genvar j = 0; j < 3; j++) begin : g_source
        assign locations[2*j +: 2] = fixed[2*j +: 2] | {|(follows[4*j +: 4] & older), |(follows[4*j +: 4] & ~older)};
      end
      assign guess_choice[g] = choose_cluster1(locations, s_rob_word[64*i]);
    end
  end

  assign chosen0 = g_slot[0].guess_choice[0];
  assign chosen1 = g_slot[1].guess_choice[chosen0];
  assign chosen2 = g_slot[2].guess_choice[{chosen1, chosen0}];
  assign chosen3 = g_slot[3].guess_choice[{chosen2, chosen1, chosen0}];
  assign cluster = {chosen3, chosen2, chosen1, chosen0};

  // TABLE WRITES
  for (genvar k = 0; k < 4; k++) begin : g_write
    assign destination_location[2*k +: 2] = s_split[k] ? 2'b11 : {cluster[k], ~cluster[k]};
    assign write_index[8*k +: 8] = s_rob_word[64*k +: 8];
  end

  assign write_enable = s_records & {4{s_leave}};
  assign write_location = destination_location;

  // NEEDS
  assign queue0_need = s_valid & (s_split | ~cluster);
  assign queue1_need = s_valid & (s_split | cluster);
  assign pair_need = s_valid & s_split;

  assign group_valid = s_leave;
  assign group_slot_valid = s_valid;
  assign group_split = s_split;
  assign group_cluster = cluster;
  assign group_op_class = s_op_class;
  assign group_psrc = s_psrc;
  assign group_rob_word = s_rob_word;
  assign group_queue0_sum = prefix_sums(queue0_need);
  assign group_queue1_sum = prefix_sums(queue1_need);
  assign group_pair_sum = prefix_sums(pair_need);

endmodule
