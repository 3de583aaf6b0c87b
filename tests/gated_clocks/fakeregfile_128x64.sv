// Queue macro stand-in for the gated clock proof, whose registers load the inputs of every enabled edge of each port.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [6:0]  read_address;

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      write_address <= waddr_in;
      write_data <= wdata_in;
      write_mask <= wmask_in;
    end
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      read_address <= raddr_in;
    end
  end

  // Each loaded bit flips at least one output bit, so a register that loads differently is seen at the pins.
  assign rdata_out = write_data ^ write_mask ^ {1'b0, {9{write_address ^ read_address}}};

endmodule
