// Vector dispatch steering unit of one core.

module vds #(
  parameter int LOC_ENTRIES = 224,
  parameter int CLUSTER_CREDITS = 32
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // RENAME
  input  logic [3:0]   ren_valid,
  input  logic [3:0]   ren_wide,
  input  logic [15:0]  ren_op_class,
  input  logic [95:0]  ren_psrc,
  input  logic [255:0] ren_rob_word,
  output logic         ren_ready,

  // CLUSTER 0
  output logic [3:0]   c0_q_valid,
  output logic [183:0] c0_q_data,
  input  logic [2:0]   c0_credit,
  input  logic [1:0]   c0_cmp_valid,
  input  logic [15:0]  c0_cmp_pair,
  input  logic [1:0]   c0_cmp_fault,

  // CLUSTER 1
  output logic [3:0]   c1_q_valid,
  output logic [183:0] c1_q_data,
  input  logic [2:0]   c1_credit,
  input  logic [1:0]   c1_cmp_valid,
  input  logic [15:0]  c1_cmp_pair,
  input  logic [1:0]   c1_cmp_fault,

  // ROB REPORT
  output logic [1:0]   rob_valid,
  output logic [127:0] rob_word,
  output logic [1:0]   rob_fault,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // SCAN AND TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,          // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int QUEUE_ENTRIES = 128;
  localparam int PAIR_ENTRIES = 256;

  logic         rst_pin_n;
  logic         rst_stage_n;
  logic         rst_core;
  logic         rst;
  logic         rst_outputs;

  logic         head_take;
  logic [3:0]   head_valid;
  logic [3:0]   head_split;
  logic [15:0]  head_op_class;
  logic [95:0]  head_psrc;
  logic [255:0] head_rob_word;
  logic [23:0]  read_location;
  logic [3:0]   write_enable;
  logic [31:0]  write_index;
  logic [7:0]   write_location;

  logic         buffer_full;
  logic         group_valid;
  logic [3:0]   group_slot_valid;
  logic [3:0]   group_split;
  logic [3:0]   group_cluster;
  logic [15:0]  group_op_class;
  logic [95:0]  group_psrc;
  logic [255:0] group_rob_word;
  logic [11:0]  group_queue0_sum;
  logic [11:0]  group_queue1_sum;
  logic [11:0]  group_pair_sum;

  logic [3:0]   admit_valid;
  logic [3:0]   admit_split;
  logic [3:0]   admit_cluster;
  logic [15:0]  admit_op_class;
  logic [95:0]  admit_psrc;
  logic [255:0] admit_rob_word;
  logic [27:0]  admit_queue0_position;
  logic [27:0]  admit_queue1_position;
  logic [31:0]  admit_pair;

  logic [3:0]   queue0_wr_valid;
  logic [19:0]  queue0_wr_row;
  logic [183:0] queue0_wr_data;
  logic [3:0]   queue1_wr_valid;
  logic [19:0]  queue1_wr_row;
  logic [183:0] queue1_wr_data;
  logic [3:0]   pw_valid;
  logic [23:0]  pw_row;
  logic [255:0] pw_data;
  logic [2:0]   queue0_sent;
  logic [2:0]   queue1_sent;
  logic [1:0]   pairs_reported;

  logic         ev_groups;
  logic [2:0]   ev_uops;
  logic [2:0]   ev_splits;
  logic [2:0]   ev_q0_writes;
  logic [2:0]   ev_q1_writes;
  logic         ev_stall;
  logic [1:0]   ev_pairs;
  logic [2:0]   ev_stray;

  logic         count_en;
  logic         count_clear;
  logic         count_req;
  logic [2:0]   count_index;
  logic         count_ack;
  logic [31:0]  count_snapshot;

  // CORE RESET
  always_ff @(posedge clk) begin
    rst_pin_n <= rst_n;
    rst_stage_n <= rst_pin_n;
    rst_core <= ~rst_stage_n;
  end

  // Test mode bypasses the pipeline so the tester controls the reset in one cycle.
  assign rst = test_mode ? ~rst_n : rst_core;

  // The handshake outputs are cleared one cycle ahead of rst, so that nothing is taken or handed over at
  // the edge at which the units are reset. Their release follows rst.
  assign rst_outputs = test_mode ? ~rst_n : rst_core | ~rst_stage_n;

  assign scan_out = 16'd0;

  // CENTRE
  vds_intake u_intake (
    .clk           (clk),
    .rst           (rst),
    .rst_outputs   (rst_outputs),
    .ren_valid     (ren_valid),
    .ren_wide      (ren_wide),
    .ren_op_class  (ren_op_class),
    .ren_psrc      (ren_psrc),
    .ren_rob_word  (ren_rob_word),
    .ren_ready     (ren_ready),
    .head_take     (head_take),
    .head_valid    (head_valid),
    .head_split    (head_split),
    .head_op_class (head_op_class),
    .head_psrc     (head_psrc),
    .head_rob_word (head_rob_word),
    .ev_groups     (ev_groups),
    .ev_uops       (ev_uops),
    .ev_splits     (ev_splits)
  );

  vds_loc_table #(
    .LOC_ENTRIES (LOC_ENTRIES)
  ) u_loc_table (
    .clk            (clk),
    .rst            (rst),
    .read_index     (head_psrc),
    .read_location  (read_location),
    .write_enable   (write_enable),
    .write_index    (write_index),
    .write_location (write_location)
  );

  vds_steer #(
    .LOC_ENTRIES (LOC_ENTRIES)
  ) u_steer (
    .clk              (clk),
    .rst              (rst),
    .head_valid       (head_valid),
    .head_split       (head_split),
    .head_op_class    (head_op_class),
    .head_psrc        (head_psrc),
    .head_rob_word    (head_rob_word),
    .read_location    (read_location),
    .head_take        (head_take),
    .write_enable     (write_enable),
    .write_index      (write_index),
    .write_location   (write_location),
    .buffer_full      (buffer_full),
    .group_valid      (group_valid),
    .group_slot_valid (group_slot_valid),
    .group_split      (group_split),
    .group_cluster    (group_cluster),
    .group_op_class   (group_op_class),
    .group_psrc       (group_psrc),
    .group_rob_word   (group_rob_word),
    .group_queue0_sum (group_queue0_sum),
    .group_queue1_sum (group_queue1_sum),
    .group_pair_sum   (group_pair_sum)
  );

  vds_alloc #(
    .QUEUE_ENTRIES (QUEUE_ENTRIES),
    .PAIR_ENTRIES  (PAIR_ENTRIES)
  ) u_alloc (
    .clk                   (clk),
    .rst                   (rst),
    .group_valid           (group_valid),
    .group_slot_valid      (group_slot_valid),
    .group_split           (group_split),
    .group_cluster         (group_cluster),
    .group_op_class        (group_op_class),
    .group_psrc            (group_psrc),
    .group_rob_word        (group_rob_word),
    .group_queue0_sum      (group_queue0_sum),
    .group_queue1_sum      (group_queue1_sum),
    .group_pair_sum        (group_pair_sum),
    .buffer_full           (buffer_full),
    .queue0_sent           (queue0_sent),
    .queue1_sent           (queue1_sent),
    .pairs_reported        (pairs_reported),
    .admit_valid           (admit_valid),
    .admit_split           (admit_split),
    .admit_cluster         (admit_cluster),
    .admit_op_class        (admit_op_class),
    .admit_psrc            (admit_psrc),
    .admit_rob_word        (admit_rob_word),
    .admit_queue0_position (admit_queue0_position),
    .admit_queue1_position (admit_queue1_position),
    .admit_pair            (admit_pair),
    .ev_stall              (ev_stall)
  );

  vds_bank_map u_bank_map (
    .clk                   (clk),
    .rst                   (rst),
    .admit_valid           (admit_valid),
    .admit_split           (admit_split),
    .admit_cluster         (admit_cluster),
    .admit_op_class        (admit_op_class),
    .admit_psrc            (admit_psrc),
    .admit_rob_word        (admit_rob_word),
    .admit_queue0_position (admit_queue0_position),
    .admit_queue1_position (admit_queue1_position),
    .admit_pair            (admit_pair),
    .queue0_wr_valid       (queue0_wr_valid),
    .queue0_wr_row         (queue0_wr_row),
    .queue0_wr_data        (queue0_wr_data),
    .queue1_wr_valid       (queue1_wr_valid),
    .queue1_wr_row         (queue1_wr_row),
    .queue1_wr_data        (queue1_wr_data),
    .pw_valid              (pw_valid),
    .pw_row                (pw_row),
    .pw_data               (pw_data),
    .ev_q0_writes          (ev_q0_writes),
    .ev_q1_writes          (ev_q1_writes)
  );

  // EDGES
  vds_dqueue #(
    .CLUSTER_CREDITS (CLUSTER_CREDITS)
  ) u_queue0 (
    .clk         (clk),
    .rst         (rst),
    .rst_outputs (rst_outputs),
    .scan_en     (scan_en),
    .wr_valid    (queue0_wr_valid),
    .wr_row      (queue0_wr_row),
    .wr_data     (queue0_wr_data),
    .q_valid     (c0_q_valid),
    .q_data      (c0_q_data),
    .credit      (c0_credit),
    .sent        (queue0_sent)
  );

  vds_dqueue #(
    .CLUSTER_CREDITS (CLUSTER_CREDITS)
  ) u_queue1 (
    .clk         (clk),
    .rst         (rst),
    .rst_outputs (rst_outputs),
    .scan_en     (scan_en),
    .wr_valid    (queue1_wr_valid),
    .wr_row      (queue1_wr_row),
    .wr_data     (queue1_wr_data),
    .q_valid     (c1_q_valid),
    .q_data      (c1_q_data),
    .credit      (c1_credit),
    .sent        (queue1_sent)
  );

  vds_pair_sb u_pair_sb (
    .clk          (clk),
    .rst          (rst),
    .rst_outputs  (rst_outputs),
    .scan_en      (scan_en),
    .pw_valid     (pw_valid),
    .pw_row       (pw_row),
    .pw_data      (pw_data),
    .c0_cmp_valid (c0_cmp_valid),
    .c0_cmp_pair  (c0_cmp_pair),
    .c0_cmp_fault (c0_cmp_fault),
    .c1_cmp_valid (c1_cmp_valid),
    .c1_cmp_pair  (c1_cmp_pair),
    .c1_cmp_fault (c1_cmp_fault),
    .rob_valid    (rob_valid),
    .rob_word     (rob_word),
    .rob_fault    (rob_fault),
    .reported     (pairs_reported),
    .ev_pairs     (ev_pairs),
    .ev_stray     (ev_stray)
  );

  // REGISTERS AND COUNTERS
  vds_ahb_regs #(
    .LOC_ENTRIES     (LOC_ENTRIES),
    .CLUSTER_CREDITS (CLUSTER_CREDITS)
  ) u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .count_en       (count_en),
    .count_clear    (count_clear),
    .req            (count_req),
    .index          (count_index),
    .ack_async      (count_ack),
    .snapshot_async (count_snapshot),
    .core_rst_async (rst_core)
  );

  vds_perf u_perf (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .ev_groups         (ev_groups),
    .ev_uops           (ev_uops),
    .ev_splits         (ev_splits),
    .ev_q0_writes      (ev_q0_writes),
    .ev_q1_writes      (ev_q1_writes),
    .ev_stall          (ev_stall),
    .ev_pairs          (ev_pairs),
    .ev_stray          (ev_stray),
    .count_en_async    (count_en),
    .count_clear_async (count_clear),
    .req_async         (count_req),
    .index_async       (count_index),
    .ack               (count_ack),
    .snapshot          (count_snapshot)
  );

endmodule
