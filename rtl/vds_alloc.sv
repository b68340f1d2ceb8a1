// Admission of steered ops into both dispatch queues and the pair list.

module vds_alloc #(
  parameter int QUEUE_ENTRIES = 128,
  parameter int PAIR_ENTRIES = 256
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         group_valid,
  input  logic [3:0]   group_slot_valid,
  input  logic [3:0]   group_split,
  input  logic [3:0]   group_cluster,
  input  logic [15:0]  group_op_class,
  input  logic [95:0]  group_psrc,
  input  logic [255:0] group_rob_word,
  input  logic [11:0]  group_queue0_sum,
  input  logic [11:0]  group_queue1_sum,
  input  logic [11:0]  group_pair_sum,
  output logic         buffer_full,

  input  logic [2:0]   queue0_sent,
  input  logic [2:0]   queue1_sent,
  input  logic [1:0]   pairs_reported,

  output logic [3:0]   admit_valid,
  output logic [3:0]   admit_split,
  output logic [3:0]   admit_cluster,
  output logic [15:0]  admit_op_class,
  output logic [95:0]  admit_psrc,
  output logic [255:0] admit_rob_word,
  output logic [27:0]  admit_queue0_position,   // slot i at [7*i +: 7]
  output logic [27:0]  admit_queue1_position,
  output logic [31:0]  admit_pair,              // slot i at [8*i +: 8]

  output logic         ev_stall
);

  // SLOT RECORD
  // A slot in the buffer or the hold register carries the needs of itself and the older
  // slots of its group (the sums) with its payload.
  localparam int PAIR_SUM = 0;
  localparam int QUEUE1_SUM = 3;
  localparam int QUEUE0_SUM = 6;
  localparam int ROB_WORD = 9;
  localparam int PSRC = 73;
  localparam int OP_CLASS = 97;
  localparam int CLUSTER = 101;
  localparam int SPLIT = 102;
  localparam int VALID = 103;
  localparam int OP_BITS = 104;

  logic [OP_BITS-1:0] incoming [4];
  logic [OP_BITS-1:0] buffer [4];
  logic [OP_BITS-1:0] hold [4];

  logic [7:0] queue0_free;
  logic [7:0] queue1_free;
  logic [8:0] pair_free;
  logic [6:0] queue0_tail;
  logic [6:0] queue1_tail;
  logic [7:0] pair_tail;
  logic [2:0] queue0_returned;
  logic [2:0] queue1_returned;
  logic [1:0] pairs_returned;

  logic [3:0] valid;
  logic [3:0] slot_fits;
  logic [3:0] admitted;
  logic [3:0] last_admitted;
  logic       hold_done;
  logic [2:0] queue0_used;
  logic [2:0] queue1_used;
  logic [2:0] pairs_used;

  // Drops the needs of the ops ahead of a leftover.
  function automatic logic [OP_BITS-1:0] rebase(input logic [OP_BITS-1:0] op, input logic [8:0] base);
    rebase = op;
    rebase[QUEUE0_SUM +: 3] = op[QUEUE0_SUM +: 3] - base[QUEUE0_SUM +: 3];
    rebase[QUEUE1_SUM +: 3] = op[QUEUE1_SUM +: 3] - base[QUEUE1_SUM +: 3];
    rebase[PAIR_SUM +: 3] = op[PAIR_SUM +: 3] - base[PAIR_SUM +: 3];
  endfunction

  // INCOMING GROUP
  for (genvar i = 0; i < 4; i++) begin : g_incoming
    assign incoming[i] = {group_valid & group_slot_valid[i], group_split[i], group_cluster[i],
                          group_op_class[4*i +: 4], group_psrc[24*i +: 24], group_rob_word[64*i +: 64],
                          group_queue0_sum[3*i +: 3], group_queue1_sum[3*i +: 3], group_pair_sum[3*i +: 3]};
  end

  // ADMIT CONDITION
  for (genvar j = 0; j < 4; j++) begin : g_fits
    assign valid[j] = hold[j][VALID];
    assign slot_fits[j] = valid[j]
                        & ({5'd0, hold[j][QUEUE0_SUM +: 3]} <= queue0_free)
                        & ({5'd0, hold[j][QUEUE1_SUM +: 3]} <= queue1_free)
                        & ({6'd0, hold[j][PAIR_SUM +: 3]} <= pair_free);
  end

  // LONGEST PREFIX
  assign admitted[0] = slot_fits[0];
  assign admitted[1] = admitted[0] & slot_fits[1];
  assign admitted[2] = admitted[1] & slot_fits[2];
  assign admitted[3] = admitted[2] & slot_fits[3];
  assign last_admitted = admitted & ~{1'b0, admitted[3:1]};
  assign hold_done = &(admitted | ~valid);

  always_comb begin
    queue0_used = 3'd0;
    queue1_used = 3'd0;
    pairs_used = 3'd0;
    for (int j = 0; j < 4; j++) begin
      queue0_used = queue0_used | ({3{last_admitted[j]}} & hold[j][QUEUE0_SUM +: 3]);
      queue1_used = queue1_used | ({3{last_admitted[j]}} & hold[j][QUEUE1_SUM +: 3]);
      pairs_used = pairs_used | ({3{last_admitted[j]}} & hold[j][PAIR_SUM +: 3]);
    end
  end

  // LEFTOVERS AND HOLD REGISTER
  // The shifted slots come straight from registers and only the final select waits for the
  // admit count. The buffer takes the group from S while A still holds leftovers, which keeps
  // this cycle's admit result out of the S stall.
  for (genvar i = 0; i < 4; i++) begin : g_hold
    logic [OP_BITS-1:0] moved [4];     // slot i after n ops are admitted
    logic [OP_BITS-1:0] leftover;
    logic [OP_BITS-1:0] hold_next;

    assign moved[0] = hold[i];
    for (genvar n = 1; n < 4; n++) begin : g_moved
      if (i + n < 4) begin : g_slot
        assign moved[n] = rebase(hold[i+n], hold[n-1][8:0]);
      end else begin : g_empty
        assign moved[n] = '0;
      end
    end

    assign leftover = ({OP_BITS{~admitted[0]}} & moved[0])
                    | ({OP_BITS{last_admitted[0]}} & moved[1])
                    | ({OP_BITS{last_admitted[1]}} & moved[2])
                    | ({OP_BITS{last_admitted[2]}} & moved[3]);
    assign hold_next = hold_done ? (buffer_full ? buffer[i] : incoming[i]) : leftover;

    always_ff @(posedge clk) begin
      hold[i] <= hold_next;
      if (~buffer_full) begin
        buffer[i] <= incoming[i];
      end
      if (rst) begin
        hold[i][VALID] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= 1'b0;
    end else begin
      buffer_full <= (buffer_full | group_valid) & ~hold_done;
    end
  end

  // FREE COUNTS AND TAILS
  always_ff @(posedge clk) begin
    if (rst) begin
      queue0_returned <= 3'd0;
      queue1_returned <= 3'd0;
      pairs_returned <= 2'd0;
      queue0_free <= 8'(QUEUE_ENTRIES);
      queue1_free <= 8'(QUEUE_ENTRIES);
      pair_free <= 9'(PAIR_ENTRIES);
      queue0_tail <= 7'd0;
      queue1_tail <= 7'd0;
      pair_tail <= 8'd0;
    end else begin
      queue0_returned <= queue0_sent;
      queue1_returned <= queue1_sent;
      pairs_returned <= pairs_reported;
      queue0_free <= queue0_free + {5'd0, queue0_returned} - {5'd0, queue0_used};
      queue1_free <= queue1_free + {5'd0, queue1_returned} - {5'd0, queue1_used};
      pair_free <= pair_free + {7'd0, pairs_returned} - {6'd0, pairs_used};
      queue0_tail <= queue0_tail + {4'd0, queue0_used};
      queue1_tail <= queue1_tail + {4'd0, queue1_used};
      pair_tail <= pair_tail + {5'd0, pairs_used};
    end
  end

  // A REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      admit_valid <= 4'b0000;
      ev_stall <= 1'b0;
    end else begin
      admit_valid <= admitted;
      ev_stall <= valid[0] & ~hold_done;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_admit
    logic [2:0] queue0_before;
    logic [2:0] queue1_before;
    logic [2:0] pairs_before;

    if (i == 0) begin : g_first
      assign queue0_before = 3'd0;
      assign queue1_before = 3'd0;
      assign pairs_before = 3'd0;
    end else begin : g_later
      assign queue0_before = hold[i-1][QUEUE0_SUM +: 3];
      assign queue1_before = hold[i-1][QUEUE1_SUM +: 3];
      assign pairs_before = hold[i-1][PAIR_SUM +: 3];
    end

    always_ff @(posedge clk) begin
      admit_split[i] <= hold[i][SPLIT];
      admit_cluster[i] <= hold[i][CLUSTER];
      admit_op_class[4*i +: 4] <= hold[i][OP_CLASS +: 4];
      admit_psrc[24*i +: 24] <= hold[i][PSRC +: 24];
      admit_rob_word[64*i +: 64] <= hold[i][ROB_WORD +: 64];
      admit_queue0_position[7*i +: 7] <= queue0_tail + {4'd0, queue0_before};
      admit_queue1_position[7*i +: 7] <= queue1_tail + {4'd0, queue1_before};
      admit_pair[8*i +: 8] <= pair_tail + {5'd0, pairs_before};
    end
  end

endmodule
