// Four-state check that no control output of vds is unknown once its domain has been reset.
`timescale 1ns/1ps

module vds_four_state_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [3:0]   ren_valid = '0;
  logic [3:0]   ren_wide = '0;
  logic [15:0]  ren_op_class = '0;
  logic [95:0]  ren_psrc = '0;
  logic [255:0] ren_rob_word = '0;
  logic         ren_ready;

  logic [3:0]   c0_q_valid;
  logic [183:0] c0_q_data;
  logic [2:0]   c0_credit = '0;
  logic [1:0]   c0_cmp_valid = '0;
  logic [15:0]  c0_cmp_pair = '0;
  logic [1:0]   c0_cmp_fault = '0;
  logic [3:0]   c1_q_valid;
  logic [183:0] c1_q_data;
  logic [2:0]   c1_credit = '0;
  logic [1:0]   c1_cmp_valid = '0;
  logic [15:0]  c1_cmp_pair = '0;
  logic [1:0]   c1_cmp_fault = '0;

  logic [1:0]   rob_valid;
  logic [127:0] rob_word;
  logic [1:0]   rob_fault;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  integer errors = 0;
  integer entries = 0;
  integer reports = 0;
  integer cycle = 0;
  integer seed = 1;
  bit     core_checked = 1'b0;
  bit     bus_checked = 1'b0;
  bit     gates = 1'b0;

  vds dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .ren_valid     (ren_valid),
    .ren_wide      (ren_wide),
    .ren_op_class  (ren_op_class),
    .ren_psrc      (ren_psrc),
    .ren_rob_word  (ren_rob_word),
    .ren_ready     (ren_ready),
    .c0_q_valid    (c0_q_valid),
    .c0_q_data     (c0_q_data),
    .c0_credit     (c0_credit),
    .c0_cmp_valid  (c0_cmp_valid),
    .c0_cmp_pair   (c0_cmp_pair),
    .c0_cmp_fault  (c0_cmp_fault),
    .c1_q_valid    (c1_q_valid),
    .c1_q_data     (c1_q_data),
    .c1_credit     (c1_credit),
    .c1_cmp_valid  (c1_cmp_valid),
    .c1_cmp_pair   (c1_cmp_pair),
    .c1_cmp_fault  (c1_cmp_fault),
    .rob_valid     (rob_valid),
    .rob_word      (rob_word),
    .rob_fault     (rob_fault),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #0.625 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // CLUSTER STAND-IN
  // Takes every entry and returns its credit two cycles later. Every split half joins a list of its
  // cluster and is completed from there, two a cycle, so that pairs and reports keep moving.
  logic [2:0] c0_credit_delay [0:1];
  logic [2:0] c1_credit_delay [0:1];
  logic [7:0] c0_list [0:255];
  logic [7:0] c1_list [0:255];
  integer c0_in = 0;
  integer c0_out = 0;
  integer c1_in = 0;
  integer c1_out = 0;

  function automatic integer count(input logic [3:0] valid);
    count = (valid[0] === 1'b1) + (valid[1] === 1'b1) + (valid[2] === 1'b1) + (valid[3] === 1'b1);
  endfunction

  always @(posedge clk) begin
    integer c0_next;
    integer c1_next;
    c0_credit_delay[0] <= rst_n ? 3'(count(c0_q_valid)) : 3'd0;
    c0_credit_delay[1] <= c0_credit_delay[0];
    c0_credit <= c0_credit_delay[1];
    c1_credit_delay[0] <= rst_n ? 3'(count(c1_q_valid)) : 3'd0;
    c1_credit_delay[1] <= c1_credit_delay[0];
    c1_credit <= c1_credit_delay[1];

    c0_next = c0_in;
    c1_next = c1_in;
    for (int slot = 0; slot < 4; slot++) begin
      if (rst_n && c0_q_valid[slot] === 1'b1 && c0_q_data[46*slot + 41] === 1'b1) begin
        c0_list[c0_next % 256] = c0_q_data[46*slot + 32 +: 8];
        c0_next = c0_next + 1;
      end
      if (rst_n && c1_q_valid[slot] === 1'b1 && c1_q_data[46*slot + 41] === 1'b1) begin
        c1_list[c1_next % 256] = c1_q_data[46*slot + 32 +: 8];
        c1_next = c1_next + 1;
      end
    end
    c0_in <= c0_next;
    c1_in <= c1_next;

    c0_cmp_valid <= {c0_out + 1 < c0_in, c0_out < c0_in};
    c0_cmp_pair <= {c0_list[(c0_out + 1) % 256], c0_list[c0_out % 256]};
    c0_cmp_fault <= {1'b0, cycle[3]};
    c0_out <= (c0_out + 2 <= c0_in) ? c0_out + 2 : c0_in;
    c1_cmp_valid <= {c1_out + 1 < c1_in, c1_out < c1_in};
    c1_cmp_pair <= {c1_list[(c1_out + 1) % 256], c1_list[c1_out % 256]};
    c1_cmp_fault <= 2'b00;
    c1_out <= (c1_out + 2 <= c1_in) ? c1_out + 2 : c1_in;
  end

  // STIMULUS
  initial begin
    c0_credit_delay[0] = '0;
    c0_credit_delay[1] = '0;
    c1_credit_delay[0] = '0;
    c1_credit_delay[1] = '0;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    gates = $test$plusargs("gates");
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (400) @(posedge clk);
    if (!core_checked || !bus_checked || entries == 0 || reports == 0) begin
      $display("FOUR-STATE FAIL: checks did not start or no traffic moved");
      $finish;
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS: %0d cycles, %0d entries sent, %0d pairs reported, no unknown control output after reset",
               cycle, entries, reports);
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown values", errors);
    end
    $finish;
  end

  // Rename offers random groups, slot 0 oldest, with register numbers from the whole 8-bit range
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && (ren_ready || ren_valid == 4'b0000)) begin
      ren_valid <= 4'b1111 >> ($urandom(seed) % 5);
      ren_wide <= $urandom(seed);
      ren_op_class <= $urandom(seed);
      for (int word = 0; word < 3; word++) begin
        ren_psrc[32*word +: 32] <= $urandom(seed);
      end
      for (int word = 0; word < 8; word++) begin
        ren_rob_word[32*word +: 32] <= $urandom(seed);
      end
    end
  end

  // AHB master: alternating CONTROL writes and counter reads, one at a time
  integer bus_step = 0;
  always @(posedge hclk) begin
    if (hresetn && ahb_hreadyout === 1'b1) begin
      bus_step <= bus_step + 1;
      ahb_hsel <= bus_step[0];
      ahb_htrans <= bus_step[0] ? 2'b10 : 2'b00;
      ahb_hwrite <= bus_step[2:1] == 2'b00;
      ahb_haddr <= (bus_step[2:1] == 2'b00) ? 12'h004 : 12'h040 + 12'(4 * bus_step[5:3]);
      ahb_hwdata <= 32'h1;
    end
  end

  // CHECKS
  // The core domain is checked from the fourth clk edge after rst_n is first sampled low, the AHB side
  // from the first hclk edge after hresetn is sampled low. In a gate netlist (+gates) each scan_out is
  // the last flop of its chain, which may hold data that no reset clears, so scan_out is checked on the
  // RTL only.
  integer core_reset_edges = 0;
  always @(posedge clk) begin
    if (core_reset_edges < 4) begin
      core_reset_edges <= core_reset_edges + !rst_n;
    end else begin
      core_checked <= 1'b1;
      entries <= entries + count(c0_q_valid) + count(c1_q_valid);
      reports <= reports + rob_valid[0] + rob_valid[1];
      if ((^{ren_ready, c0_q_valid, c1_q_valid, rob_valid, gates ? 16'd0 : scan_out}) === 1'bx) begin
        errors <= errors + 1;
        $display("unknown core control output at cycle %0d: ren_ready %b c0_q_valid %b c1_q_valid %b rob_valid %b scan_out %b",
                 cycle, ren_ready, c0_q_valid, c1_q_valid, rob_valid, scan_out);
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (c0_q_valid[slot] === 1'b1 && (^c0_q_data[46*slot +: 46]) === 1'bx) begin
          errors <= errors + 1;
          $display("unknown payload on c0 slot %0d at cycle %0d", slot, cycle);
        end
        if (c1_q_valid[slot] === 1'b1 && (^c1_q_data[46*slot +: 46]) === 1'bx) begin
          errors <= errors + 1;
          $display("unknown payload on c1 slot %0d at cycle %0d", slot, cycle);
        end
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (rob_valid[slot] === 1'b1 && (^{rob_fault[slot], rob_word[64*slot +: 64]}) === 1'bx) begin
          errors <= errors + 1;
          $display("unknown report in slot %0d at cycle %0d", slot, cycle);
        end
      end
    end
  end

  integer bus_reset_edges = 0;
  always @(posedge hclk) begin
    if (bus_reset_edges < 1) begin
      bus_reset_edges <= bus_reset_edges + !hresetn;
    end else begin
      bus_checked <= 1'b1;
      if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        errors <= errors + 1;
        $display("unknown AHB control output at cycle %0d: hreadyout %b hresp %b", cycle, ahb_hreadyout, ahb_hresp);
      end
    end
  end

endmodule
