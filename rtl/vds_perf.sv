// Performance counters and the core side of the counter read.
module vds_perf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ev_groups,
  input  logic [2:0]  ev_uops,
  input  logic [2:0]  ev_splits,
  input  logic [2:0]  ev_q0_writes,
  input  logic [2:0]  ev_q1_writes,
  input  logic        ev_stall,
  input  logic [1:0]  ev_pairs,
  input  logic [2:0]  ev_stray,
  input  logic        count_en_async,
  input  logic        count_clear_async,
  input  logic        req_async,
  input  logic [2:0]  index_async,
  output logic        ack,
  output logic [31:0] snapshot
);

  // SYNCHRONIZERS
  logic count_en;
  logic count_clear;
  logic req;

  vds_sync #(.RESET_VALUE(1'b1)) u_count_en_sync (
    .clk (clk),
    .rst (rst),
    .d   (count_en_async),
    .q   (count_en)
  );

  vds_sync #(.RESET_VALUE(1'b0)) u_count_clear_sync (
    .clk (clk),
    .rst (rst),
    .d   (count_clear_async),
    .q   (count_clear)
  );

  vds_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req_async),
    .q   (req)
  );

  // EVENT REGISTERS
  // Events are registered here first, so the counters add them one cycle
  // late and the clock gate's enable comes from flops.
  logic [2:0] increment [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 8; i++)
        increment[i] <= '0;
    end else begin
      increment[0] <= 3'(ev_groups);
      increment[1] <= ev_uops;
      increment[2] <= ev_splits;
      increment[3] <= ev_q0_writes;
      increment[4] <= ev_q1_writes;
      increment[5] <= 3'(ev_stall);
      increment[6] <= 3'(ev_pairs);
      increment[7] <= ev_stray;
    end
  end

  // COUNTERS
  logic any_event;
  logic counter_enable;
  logic counter_clk;
  logic [31:0] counter [8];

  always_comb begin
    any_event = 1'b0;
    for (int i = 0; i < 8; i++)
      any_event = any_event || increment[i] != 3'd0;
  end

  assign counter_enable = rst || count_clear || (count_en && any_event);

  vds_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_enable),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst || count_clear)
        counter[i] <= '0;
      else if (count_en)
        counter[i] <= counter[i] + 32'(increment[i]);
    end
  end

  // SNAPSHOT AND ACKNOWLEDGE
  // The snapshot has no reset and loads only on a new request, so a core
  // reset during a read never changes the value that the bus side takes.
  always_ff @(posedge clk) begin
    if (rst)
      ack <= 1'b0;
    else
      ack <= req;
  end

  always_ff @(posedge clk) begin
    if (req && !ack)
      snapshot <= counter[index_async];
  end

endmodule
