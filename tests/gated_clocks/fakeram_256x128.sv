// Weight macro stand-in for the gated clock proof, whose registers load the inputs of every enabled read and write.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [7:0]   read_address;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  // Reads and writes load registers of their own, so that a lost write edge stays visible after the next read.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      read_address <= addr_in;
    end
    if (ce_in && we_in) begin
      write_address <= addr_in;
      write_data <= wd_in;
    end
  end

  // Each loaded bit flips at least one output bit, so a register that loads differently is seen at the pins.
  assign rd_out = write_data ^ {16{write_address}} ^ {16{read_address}};

endmodule
