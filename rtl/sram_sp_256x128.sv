// Single-port 256 x 128 SRAM wrapper around the kit's weight macro.
module sram_sp_256x128 (
  input  logic         clk,
`ifdef GATED_MACRO_CLOCKS
  input  logic         test_enable,
  input  logic         clock_enable,
`endif
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

`ifdef GATED_MACRO_CLOCKS
  // CLOCK GATE
  // The low-power revision gives the macro's clock pin only the edges at
  // which clock_enable is high. The gate may pass an edge at which the macro
  // does nothing, never remove one at which it is enabled.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      assert (clock_enable);
    end
  end

`endif
  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
`ifdef GATED_MACRO_CLOCKS
    .clk     (macro_clk),
`else
    .clk     (clk),
`endif
    .ce_in   (enable)
  );

endmodule
