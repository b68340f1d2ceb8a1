// Shifts known patterns through every scan chain of the placed netlist and checks each scan output.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer CORE_CHAINS = 15;
  localparam integer PATTERN = 160;      // bits checked on every chain after its fill
  localparam integer MAX_BITS = 4096;
  localparam real PERIOD = 10.0;
  localparam real HCLK_PHASE = 3.0;      // hclk is asynchronous, so its edges never meet clk's

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // CHAIN TABLE
  // Each word is the chain length times two, plus one when the chain inverts
  reg [31:0] table_words [0:CHAINS-1];
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  reg [MAX_BITS-1:0] stimulus [0:CHAINS-1];
  integer edges;
  integer errors [0:CHAINS-1];
  integer checked [0:CHAINS-1];

  vds dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(1'b1),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ren_valid(4'b0),
    .ren_wide(4'b0),
    .ren_op_class(16'b0),
    .ren_psrc(96'b0),
    .ren_rob_word(256'b0),
    .c0_credit(3'b0),
    .c0_cmp_valid(2'b0),
    .c0_cmp_pair(16'b0),
    .c0_cmp_fault(2'b0),
    .c1_credit(3'b0),
    .c1_cmp_valid(2'b0),
    .c1_cmp_pair(16'b0),
    .c1_cmp_fault(2'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'b0),
    .ahb_htrans(2'b0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b0),
    .ahb_hburst(3'b0),
    .ahb_hprot(4'b0),
    .ahb_hmastlock(1'b0),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'b0)
  );

  // PATTERNS
  // Alternating bits, a walking one, a walking zero and pseudo-random bits. The single bits sit at a
  // different place in each chain, so a crossed chain is seen too.
  task automatic build_stimulus(input integer chain, input integer bits);
    integer i;
    reg [15:0] lfsr;
    begin
      lfsr = 16'hACE1 ^ (chain * 16'h1F35);
      for (i = 0; i < bits; i = i + 1) begin
        if (i < 32)
          stimulus[chain][i] = ~i[0];
        else if (i < 64)
          stimulus[chain][i] = (i == 40 + chain);
        else if (i < 96)
          stimulus[chain][i] = (i != 72 + chain);
        else begin
          stimulus[chain][i] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end
      end
    end
  endtask

  // SHIFT
  // Data change half a period before each rising edge, and the outputs are compared half a period
  // after it. Output e of a chain of length L carries input bit e - L, inverted when L is odd.
  task automatic shift_domain(input integer first, input integer last, input integer use_hclk);
    integer e;
    integer k;
    reg expected;
    begin
      for (e = 1; e <= edges; e = e + 1) begin
        for (k = first; k <= last; k = k + 1)
          scan_in[k] = stimulus[k][e-1];
        #(PERIOD / 2);
        if (use_hclk) hclk = 1'b1; else clk = 1'b1;
        #(PERIOD / 2);
        if (use_hclk) hclk = 1'b0; else clk = 1'b0;
        for (k = first; k <= last; k = k + 1) begin
          if (e >= length[k]) begin
            expected = stimulus[k][e-length[k]] ^ invert[k][0];
            checked[k] = checked[k] + 1;
            if (scan_out[k] !== expected) begin
              if (errors[k] < 5)
                $display("chain %0d: edge %0d, scan_out is %b, expected %b (input bit %0d)",
                         k, e, scan_out[k], expected, e - length[k]);
              errors[k] = errors[k] + 1;
            end
          end
        end
      end
    end
  endtask

  // SETUP
  reg [8*512-1:0] table_file;
  integer k;
  integer longest;
  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN SHIFT FAILED: no +chains= file");
      $finish;
    end
    for (k = 0; k < CHAINS; k = k + 1)
      table_words[k] = 32'bx;
    $readmemh(table_file, table_words);
    longest = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (^table_words[k] === 1'bx || table_words[k][31:1] == 0) begin
        $display("SCAN SHIFT FAILED: chain %0d has no length in the table", k);
        $finish;
      end
      length[k] = table_words[k][31:1];
      invert[k] = table_words[k][0];
      errors[k] = 0;
      checked[k] = 0;
      if (length[k] > longest)
        longest = length[k];
    end
    edges = longest + PATTERN;
    if (edges > MAX_BITS) begin
      $display("SCAN SHIFT FAILED: chains of %0d flops are longer than the bench allows", longest);
      $finish;
    end
    for (k = 0; k < CHAINS; k = k + 1)
      build_stimulus(k, edges);
  end

  // CLOCK DOMAINS
  reg core_done = 1'b0;
  reg bus_done = 1'b0;
  initial begin
    #1;
    shift_domain(0, CORE_CHAINS - 1, 0);
    core_done = 1'b1;
  end
  initial begin
    #(1 + HCLK_PHASE);
    shift_domain(CORE_CHAINS, CHAINS - 1, 1);
    bus_done = 1'b1;
  end

  // RESULT
  integer failed;
  initial begin
    wait (core_done && bus_done);
    failed = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong", k, length[k],
               invert[k] ? "inverting" : "true", checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] < PATTERN)
        failed = failed + 1;
    end
    if (failed != 0)
      $display("SCAN SHIFT FAILED: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASSED: %0d chains, %0d edges on each clock", CHAINS, edges);
    $finish;
  end

endmodule
