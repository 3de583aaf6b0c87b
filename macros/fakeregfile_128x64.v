// Simulation model of the 128x64 two-port register file macro.
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [6:0]  waddr_in,
  input  wire [6:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  integer    index;

  // WRITE PORT
  // An unknown enable or address spoils the words it could reach.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= {64{1'bx}};
    end else if (wen_in !== 1'b0) begin
      for (index = 0; index < 128; index = index + 1) begin
        memory[index] <= {64{1'bx}};
      end
    end
  end

  // READ PORT
  // A read of the word written at the same edge gives X, because the macro
  // gives no order between its ports. A cycle without a read leaves X.
  always @(posedge rclk) begin
    if (ren_in !== 1'b1 || ^raddr_in === 1'bx) begin
      rdata_out <= {64{1'bx}};
    end else if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
      rdata_out <= {64{1'bx}};
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
