// Reset synchronizer that asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_second;

  // SYNCHRONIZER FLOPS
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Scan mode holds the output inactive, so shifting never resets the domain
  // and these two flops can stay off the chains.
  assign reset_out_n = stage_second | scan_mode;

endmodule
