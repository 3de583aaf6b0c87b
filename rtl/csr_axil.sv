// AXI4-Lite slave with one read and one write outstanding.
module csr_axil (
  input  logic        csr_clk,
  input  logic        reset_n,        // csr domain synchronizer output

  // AXI4-LITE PORT
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  // REGISTER ACCESS
  output logic        write_enable,
  output logic [9:0]  write_address,  // word address
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [9:0]  read_address,   // word address
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  logic        address_held;
  logic        data_held;
  logic        read_held;
  logic [9:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic [9:0]  read_address_q;

  logic aw_take;
  logic w_take;
  logic b_take;
  logic ar_take;
  logic r_take;
  logic read_enable;

  assign aw_take = csr_awvalid & awready_q;
  assign w_take = csr_wvalid & wready_q;
  assign b_take = bvalid_q & csr_bready;
  assign ar_take = csr_arvalid & arready_q;
  assign r_take = rvalid_q & csr_rready;

  // WRITE ADDRESS AND DATA
  // The ready registers reset to 1 and are masked by reset_n at the port, so
  // they are low from the moment reset asserts and a transfer can be taken at
  // the first edge after the release.
  always_ff @(posedge csr_clk) begin
    if (!reset_n) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      if (aw_take) begin
        awready_q <= 1'b0;
        address_held <= 1'b1;
      end else if (write_enable) begin
        address_held <= 1'b0;
      end else if (b_take) begin
        awready_q <= 1'b1;
      end

      if (w_take) begin
        wready_q <= 1'b0;
        data_held <= 1'b1;
      end else if (write_enable) begin
        data_held <= 1'b0;
      end else if (b_take) begin
        wready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge csr_clk) begin
    if (aw_take) begin
      write_address_q <= csr_awaddr[11:2];
    end
    if (w_take) begin
      write_data_q <= csr_wdata;
      write_strobe_q <= csr_wstrb;
    end
  end

  // REGISTER WRITE
  assign write_enable = address_held & data_held;
  assign write_address = write_address_q;
  assign write_data = write_data_q;
  assign write_strobe = write_strobe_q;

  // WRITE RESPONSE
  always_ff @(posedge csr_clk) begin
    if (!reset_n) begin
      bvalid_q <= 1'b0;
    end else if (write_enable) begin
      bvalid_q <= 1'b1;
    end else if (b_take) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (write_enable) begin
      bresp_q <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // READ ADDRESS
  always_ff @(posedge csr_clk) begin
    if (!reset_n) begin
      arready_q <= 1'b1;
      read_held <= 1'b0;
    end else if (ar_take) begin
      arready_q <= 1'b0;
      read_held <= 1'b1;
    end else if (read_enable) begin
      read_held <= 1'b0;
    end else if (r_take) begin
      arready_q <= 1'b1;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (ar_take) begin
      read_address_q <= csr_araddr[11:2];
    end
  end

  // A read samples the registers at the same edge as a write accepted with
  // it, so it returns the value from before the write.
  assign read_enable = read_held;
  assign read_address = read_address_q;

  // READ DATA
  always_ff @(posedge csr_clk) begin
    if (!reset_n) begin
      rvalid_q <= 1'b0;
    end else if (read_enable) begin
      rvalid_q <= 1'b1;
    end else if (r_take) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (read_enable) begin
      rdata_q <= read_error ? 32'd0 : read_data;
      rresp_q <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // PORT OUTPUTS
  assign csr_awready = awready_q & reset_n;
  assign csr_wready = wready_q & reset_n;
  assign csr_bvalid = bvalid_q & reset_n;
  assign csr_bresp = bresp_q;
  assign csr_arready = arready_q & reset_n;
  assign csr_rvalid = rvalid_q & reset_n;
  assign csr_rdata = rdata_q;
  assign csr_rresp = rresp_q;

endmodule
