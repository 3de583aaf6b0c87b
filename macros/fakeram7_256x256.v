// Simulation model of the 256 x 256 single-port weight SRAM macro.
module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] memory [0:255];

  integer word;

  // ACCESS
  // A write replaces the word and returns the old one. A cycle without ce_in
  // leaves rd_out unknown, as the macro's output is not held.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else begin
      rd_out <= {256{1'bx}};
      // unknown control that may write
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {256{1'bx}};
        end
      end
    end
  end

endmodule
