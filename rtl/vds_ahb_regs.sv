// AHB-Lite slave with the control register and the bus side of the counter read.
module vds_ahb_regs #(
  parameter int LOC_ENTRIES = 224,
  parameter int CLUSTER_CREDITS = 32
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        count_en,
  output logic        count_clear,
  output logic        req,
  output logic [2:0]  index,
  input  logic        ack_async,
  input  logic [31:0] snapshot_async,
  input  logic        core_rst_async
);

  localparam logic [31:0] INFO_VALUE = {8'd0, 8'(CLUSTER_CREDITS), 7'd0, 9'(LOC_ENTRIES)};

  logic bus_rst;
  logic unused_inputs;

  assign bus_rst = !hresetn;
  assign unused_inputs = ^{ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_hwdata[31:2]};

  // SYNCHRONIZERS
  logic core_in_reset;
  logic ack;

  vds_sync #(.RESET_VALUE(1'b1)) u_core_rst_sync (
    .clk (hclk),
    .rst (bus_rst),
    .d   (core_rst_async),
    .q   (core_in_reset)
  );

  vds_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk (hclk),
    .rst (bus_rst),
    .d   (ack_async),
    .q   (ack)
  );

  // ADDRESS PHASE DECODE
  logic start;
  logic word_access;
  logic select_info;
  logic select_control;
  logic select_status;
  logic select_counter;
  logic bad_access;
  logic counter_read;
  logic control_write;

  assign start = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_access = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
  assign select_info = ahb_haddr[11:2] == 10'h000;
  assign select_control = ahb_haddr[11:2] == 10'h001;
  assign select_status = ahb_haddr[11:2] == 10'h002;
  assign select_counter = ahb_haddr[11:5] == 7'h02;
  assign bad_access = !word_access || !(select_info || select_control || select_status || select_counter);
  assign counter_read = !ahb_hwrite && select_counter;
  assign control_write = ahb_hwrite && select_control && !bad_access;

  // REGISTER READ DATA
  // A read that follows a CONTROL write back to back takes the write data,
  // which the register only holds from the next edge.
  logic        write_pending;
  logic [1:0]  control_value;
  logic [31:0] register_value;

  assign control_value = write_pending ? ahb_hwdata[1:0] : {count_clear, count_en};

  always_comb begin
    register_value = '0;
    if (select_info)
      register_value = INFO_VALUE;
    if (select_control)
      register_value = {30'd0, control_value};
    if (select_status)
      register_value = {31'd0, core_in_reset};
  end

  // CONTROL REGISTER
  always_ff @(posedge hclk) begin
    if (bus_rst) begin
      count_en <= 1'b1;
      count_clear <= 1'b0;
    end else if (write_pending) begin
      count_en <= ahb_hwdata[0];
      count_clear <= ahb_hwdata[1];
    end
  end

  // DATA PHASE
  // The response registers double as the data phase state: OKAY done (1, 0),
  // counter wait (0, 0), first ERROR cycle (0, 1) and second ERROR cycle (1, 1).
  always_ff @(posedge hclk) begin
    if (bus_rst) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      write_pending <= 1'b0;
      req <= 1'b0;
      index <= '0;
    end else begin
      write_pending <= 1'b0;
      if (!ahb_hreadyout && ahb_hresp) begin
        ahb_hreadyout <= 1'b1;
      end else if (!ahb_hreadyout) begin
        if (req && ack) begin
          ahb_hrdata <= snapshot_async;
          ahb_hreadyout <= 1'b1;
          req <= 1'b0;
        end else if (core_in_reset) begin
          ahb_hresp <= 1'b1;
          req <= 1'b0;
        end else if (!ack) begin
          req <= 1'b1;
        end
      end else if (start) begin
        if (bad_access || (counter_read && core_in_reset)) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (counter_read) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b0;
          index <= ahb_haddr[4:2];
          req <= !ack;
        end else begin
          ahb_hresp <= 1'b0;
          write_pending <= control_write;
          if (!ahb_hwrite)
            ahb_hrdata <= register_value;
        end
      end else begin
        ahb_hresp <= 1'b0;
      end
    end
  end

endmodule
