// Rename intake with a two-group skid buffer.

module vds_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_outputs,      // rst, and one cycle ahead of it

  input  logic [3:0]   ren_valid,
  input  logic [3:0]   ren_wide,
  input  logic [15:0]  ren_op_class,
  input  logic [95:0]  ren_psrc,
  input  logic [255:0] ren_rob_word,
  output logic         ren_ready,

  input  logic         head_take,        // head group moves into S at this edge
  output logic [3:0]   head_valid,
  output logic [3:0]   head_split,
  output logic [15:0]  head_op_class,
  output logic [95:0]  head_psrc,
  output logic [255:0] head_rob_word,

  output logic         ev_groups,
  output logic [2:0]   ev_uops,
  output logic [2:0]   ev_splits
);

  logic         transfer;
  logic [3:0]   ren_split;
  logic         head_free;
  logic         spare_full;
  logic [3:0]   spare_valid;
  logic [3:0]   spare_split;
  logic [15:0]  spare_op_class;
  logic [95:0]  spare_psrc;
  logic [255:0] spare_rob_word;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  assign transfer = ren_ready & ren_valid[0];
  assign ren_split = ren_valid & ren_wide;
  assign spare_full = spare_valid[0];
  assign head_free = ~head_valid[0] | head_take;

  // SLOT MARKS AND READY
  // The spare group fills only while the head stays, and ready is high when the spare will be empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 4'b0000;
      head_split <= 4'b0000;
      spare_valid <= 4'b0000;
      spare_split <= 4'b0000;
    end else begin
      if (head_free) begin
        head_valid <= spare_full ? spare_valid : (transfer ? ren_valid : 4'b0000);
        head_split <= spare_full ? spare_split : (transfer ? ren_split : 4'b0000);
        spare_valid <= 4'b0000;
        spare_split <= 4'b0000;
      end else if (transfer) begin
        spare_valid <= ren_valid;
        spare_split <= ren_split;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_outputs)
      ren_ready <= 1'b0;
    else
      ren_ready <= head_free | ~(spare_full | transfer);
  end

  // GROUP FIELDS
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_op_class <= spare_full ? spare_op_class : ren_op_class;
      head_psrc <= spare_full ? spare_psrc : ren_psrc;
      head_rob_word <= spare_full ? spare_rob_word : ren_rob_word;
    end
    if (~head_free & transfer) begin
      spare_op_class <= ren_op_class;
      spare_psrc <= ren_psrc;
      spare_rob_word <= ren_rob_word;
    end
  end

  // TRANSFER EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_groups <= 1'b0;
      ev_uops <= 3'd0;
      ev_splits <= 3'd0;
    end else begin
      ev_groups <= transfer;
      ev_uops <= transfer ? count_ones(ren_valid) : 3'd0;
      ev_splits <= transfer ? count_ones(ren_split) : 3'd0;
    end
  end

endmodule
