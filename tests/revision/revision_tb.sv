`timescale 1ns/1ps
module revision_tb;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_TILES      = 12'h02C;
  localparam logic [11:0] REG_REVISION   = 12'h040;
  localparam logic [31:0] ID_VALUE       = 32'h4A53_4551;
  localparam logic [31:0] REVISION_VALUE = 32'h0001_0101;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word address 0x010 with each of its ten bits inverted in turn, and the
  // word below it. Bit 4 inverted is the ID register, which is checked apart.
  localparam int UNMAPPED_COUNT = 10;
  localparam logic [11:0] UNMAPPED[UNMAPPED_COUNT] = '{
    12'h03C, 12'h044, 12'h048, 12'h050, 12'h060, 12'h0C0, 12'h140, 12'h240, 12'h440, 12'h840
  };

  real period_ns = 1.15;
  int  ready_delay = 0;       // csr_clk edges before bready or rready rises

  // DESIGN PORTS
  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           csr_aresetn = 1'b0;
  logic           csr_clk_phase;
  logic           scan_en = 1'b0;
  logic           scan_mode = 1'b0;
  logic [7:0]     scan_in = '0;
  logic [7:0]     scan_out;
  logic           inst_valid = 1'b0;
  logic           inst_ready;
  logic [127:0]   inst_data = '0;
  logic           wt_req_valid;
  logic           wt_req_ready = 1'b0;
  logic [31:0]    wt_req_addr;
  logic           wt_valid = 1'b0;
  logic           wt_ready;
  logic [511:0]   wt_data = '0;
  logic           wt_last = 1'b0;
  logic           ub_rd_valid;
  logic           ub_rd_ready = 1'b1;
  logic [19:0]    ub_rd_addr;
  logic           ub_rd_host;
  logic           ub_rd_last;
  logic           ub_wr_valid;
  logic           ub_wr_ready = 1'b1;
  logic [19:0]    ub_wr_addr;
  logic           ub_wr_host;
  logic [4:0]     ub_wr_tag;
  logic           ub_wr_last;
  logic           ub_done_valid = 1'b0;
  logic           ub_done_ready;
  logic [4:0]     ub_done_tag = '0;
  logic [1023:0]  arr_wt_row;
  logic           arr_wt_valid;
  logic           arr_wt_start;
  logic           arr_cmd_valid;
  logic           arr_cmd_ready = 1'b1;
  logic [1:0]     arr_cmd_op;
  logic [11:0]    arr_cmd_rows;
  logic [11:0]    arr_cmd_acc_addr;
  logic [3:0]     arr_cmd_flags;
  logic           csr_awvalid = 1'b0;
  logic           csr_awready;
  logic [11:0]    csr_awaddr = '0;
  logic           csr_wvalid = 1'b0;
  logic           csr_wready;
  logic [31:0]    csr_wdata = '0;
  logic [3:0]     csr_wstrb = '0;
  logic           csr_bvalid;
  logic           csr_bready = 1'b0;
  logic [1:0]     csr_bresp;
  logic           csr_arvalid = 1'b0;
  logic           csr_arready;
  logic [11:0]    csr_araddr = '0;
  logic           csr_rvalid;
  logic           csr_rready = 1'b0;
  logic [31:0]    csr_rdata;
  logic [1:0]     csr_rresp;
  logic           csr_irq;

  mxu_seq dut (.*);

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.15;
    if (!$value$plusargs("ready_delay=%d", ready_delay)) ready_delay = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // FAILURES
  int    failure_count = 0;
  int    check_count = 0;
  string first_failure = "";

  task automatic fail(input string message);
    if (failure_count == 0) first_failure = message;
    failure_count++;
    $display("BENCH FAIL: %s", message);
    $error("%s", message);
  endtask

  // AXI4-LITE MASTER
  // Inputs change just after a clk edge. A handshake is judged from the
  // signals seen at the falling edge before a csr_clk edge, which is the clk
  // edge that ends a cycle with csr_clk_phase high.
  task automatic csr_edge();
    do @(negedge clk); while (csr_clk_phase !== 1'b1);
    @(posedge clk);
    #0.1;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic address_taken;
    logic data_taken;
    logic response_taken;
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = strobe;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    while (csr_awvalid || csr_wvalid) begin
      do @(negedge clk); while (csr_clk_phase !== 1'b1);
      address_taken = csr_awvalid && csr_awready === 1'b1;
      data_taken = csr_wvalid && csr_wready === 1'b1;
      @(posedge clk);
      #0.1;
      if (address_taken) csr_awvalid = 1'b0;
      if (data_taken) csr_wvalid = 1'b0;
    end
    repeat (ready_delay) csr_edge();
    csr_bready = 1'b1;
    do begin
      do @(negedge clk); while (csr_clk_phase !== 1'b1);
      response_taken = csr_bvalid === 1'b1;
      response = csr_bresp;
      @(posedge clk);
      #0.1;
    end while (!response_taken);
    csr_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic address_taken;
    logic data_taken;
    csr_araddr = address;
    csr_arvalid = 1'b1;
    do begin
      do @(negedge clk); while (csr_clk_phase !== 1'b1);
      address_taken = csr_arready === 1'b1;
      @(posedge clk);
      #0.1;
    end while (!address_taken);
    csr_arvalid = 1'b0;
    repeat (ready_delay) csr_edge();
    csr_rready = 1'b1;
    do begin
      do @(negedge clk); while (csr_clk_phase !== 1'b1);
      data_taken = csr_rvalid === 1'b1;
      data = csr_rdata;
      response = csr_rresp;
      @(posedge clk);
      #0.1;
    end while (!data_taken);
    csr_rready = 1'b0;
  endtask

  // CHECKS
  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    csr_read(address, data, response);
    check_count++;
    $display("read  0x%03h: 0x%08h, response %0d", address, data, response);
    if (response !== expected || data !== value)
      fail($sformatf("read of 0x%03h gave 0x%08h with response %0d, expected 0x%08h with response %0d",
                     address, data, response, value, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    csr_write(address, data, strobe, response);
    check_count++;
    $display("write 0x%03h: 0x%08h, strobe 0x%h, response %0d", address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d, expected %0d", data, address, response, expected));
  endtask

  // WATCHDOG
  initial begin
    repeat (20000) @(posedge clk);
    fail("watchdog: the sequence did not finish");
    $display("BENCH FAIL: %0d of %0d checks failed, first: %s", failure_count, check_count, first_failure);
    $finish;
  end

  // SEQUENCE
  initial begin
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    csr_aresetn = 1'b1;
    repeat (4) csr_edge();

    // value, with the byte offset ignored
    expect_read(REG_ID, ID_VALUE, OKAY);
    expect_read(REG_REVISION, REVISION_VALUE, OKAY);
    expect_read(REG_REVISION + 12'h1, REVISION_VALUE, OKAY);
    expect_read(REG_REVISION + 12'h2, REVISION_VALUE, OKAY);
    expect_read(REG_REVISION + 12'h3, REVISION_VALUE, OKAY);

    // writable registers given known values
    expect_write(REG_CONTROL, 32'h0000_0000, 4'hF, OKAY);
    expect_write(REG_IRQ_ENABLE, 32'h0000_0155, 4'hF, OKAY);
    expect_read(REG_CONTROL, 32'h0000_0000, OKAY);
    expect_read(REG_IRQ_ENABLE, 32'h0000_0155, OKAY);

    // writes to REVISION answer OKAY and change nothing
    expect_write(REG_REVISION, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(REG_REVISION, REVISION_VALUE, OKAY);
    expect_read(REG_CONTROL, 32'h0000_0000, OKAY);
    expect_read(REG_IRQ_ENABLE, 32'h0000_0155, OKAY);
    expect_write(REG_REVISION, 32'h0000_0000, 4'hF, OKAY);
    expect_write(REG_REVISION + 12'h1, 32'h0000_01FE, 4'h3, OKAY);
    expect_write(REG_REVISION + 12'h2, 32'hA5A5_A5A5, 4'h1, OKAY);
    expect_write(REG_REVISION + 12'h3, 32'h5A5A_5A5B, 4'h0, OKAY);
    expect_read(REG_REVISION, REVISION_VALUE, OKAY);
    expect_read(REG_CONTROL, 32'h0000_0000, OKAY);
    expect_read(REG_IRQ_ENABLE, 32'h0000_0155, OKAY);

    // the neighbouring offsets are still unmapped
    foreach (UNMAPPED[i]) begin
      expect_read(UNMAPPED[i], 32'h0000_0000, SLVERR);
      expect_write(UNMAPPED[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_read(REG_ID, ID_VALUE, OKAY);
    expect_write(REG_ID, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(REG_ID, ID_VALUE, OKAY);
    expect_read(REG_CONTROL, 32'h0000_0000, OKAY);
    expect_read(REG_IRQ_ENABLE, 32'h0000_0155, OKAY);

    // reads between REVISION and its neighbours return to the right value
    expect_read(REG_TILES, 32'h0000_0000, OKAY);
    expect_read(REG_REVISION, REVISION_VALUE, OKAY);
    expect_read(12'h044, 32'h0000_0000, SLVERR);
    expect_read(REG_REVISION + 12'h3, REVISION_VALUE, OKAY);

    // the other registers still answer
    expect_write(REG_CONTROL, 32'h0000_0001, 4'hF, OKAY);
    expect_read(REG_CONTROL, 32'h0000_0001, OKAY);
    expect_read(REG_REVISION, REVISION_VALUE, OKAY);
    expect_write(REG_CONTROL, 32'h0000_0000, 4'hF, OKAY);
    expect_write(REG_IRQ_ENABLE, 32'h0000_0000, 4'hF, OKAY);
    expect_read(REG_IRQ_ENABLE, 32'h0000_0000, OKAY);

    if (failure_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed, first: %s", failure_count, check_count, first_failure);
    end
    $finish;
  end

endmodule
