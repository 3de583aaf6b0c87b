// Two-port 128x64 register file, one write and one read port on one clock.
module sram_2p_128x64 (
  input  logic        clk,
`ifdef GATED_MACRO_CLOCKS
  input  logic        test_enable,
  input  logic        write_clock_enable,
  input  logic        read_clock_enable,
`endif
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

`ifdef GATED_MACRO_CLOCKS
  // CLOCK GATES
  // The low-power revision gives each clock pin only the edges at which its
  // port's clock enable is high. A gate may pass an edge at which its port
  // does nothing, never remove one at which the port is enabled.
  logic write_clk;
  logic read_clk;

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (write) begin
      assert (write_clock_enable);
    end
    if (read) begin
      assert (read_clock_enable);
    end
  end

`endif
  fakeregfile_128x64 u_macro (
`ifdef GATED_MACRO_CLOCKS
    .wclk      (write_clk),
    .rclk      (read_clk),
`else
    .wclk      (clk),
    .rclk      (clk),
`endif
    .wen_in    (write),
    .ren_in    (read),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
