// Divide-by-two csr_clk made by gating every second clk pulse.
module clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic csr_aresetn,
  input  logic scan_en,
  input  logic scan_mode,
  output logic csr_clk,
  output logic csr_clk_phase
);

  logic power_up_reset_n;
  logic divider_reset_n;
  logic toggle;

  // The toggle register is reset only while both resets are asserted, so
  // csr_clk keeps running through a reset of either domain alone.
  assign power_up_reset_n = rst_n | csr_aresetn;

  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (power_up_reset_n),
    .scan_mode   (scan_mode),
    .reset_out_n (divider_reset_n)
  );

  // TOGGLE REGISTER
  always_ff @(posedge clk) begin
    if (!divider_reset_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (toggle),
    .test_enable (scan_en),
    .gated_clk   (csr_clk)
  );

  // The gate passes the clk pulse that follows a cycle with toggle high.
  assign csr_clk_phase = toggle;

endmodule
