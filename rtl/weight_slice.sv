// Weight slice: macros A and B, fill write register, local read address and capture register.
module weight_slice (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         shift_read_a,      // group A is read in the next cycle
  input  logic         shift_read_b,      // group B is read in the next cycle
  input  logic [7:0]   shift_address,
  input  logic         fill_load,
  input  logic         fill_group,        // 0 group A, 1 group B
  input  logic [7:0]   fill_address,
  input  logic [127:0] fill_data,
  output logic [127:0] row_part
);

  // LOCAL READ ADDRESS
  logic       read_a;
  logic       read_b;
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
    end else begin
      read_a <= shift_read_a;
      read_b <= shift_read_b;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= shift_address;
  end

  // FILL WRITE REGISTER
  // A write to the group being read waits here, and the fill control holds
  // the beats behind it.
  logic         write_valid;
  logic         write_group;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         write_blocked;
  logic         write_clk;

  assign write_blocked = write_valid & (write_group ? read_b : read_a);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill_load | write_blocked;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_group <= fill_group;
    write_address <= fill_address;
    write_data <= fill_data;
  end

  // MACROS
  logic         enable_a;
  logic         enable_b;
  logic         write_a;
  logic         write_b;
  logic [7:0]   address_a;
  logic [7:0]   address_b;
  logic [127:0] read_data_a;
  logic [127:0] read_data_b;

  assign write_a = write_valid & ~write_group & ~read_a;
  assign write_b = write_valid & write_group & ~read_b;
  assign enable_a = read_a | write_a;
  assign enable_b = read_b | write_b;
  assign address_a = read_a ? read_address : write_address;
  assign address_b = read_b ? read_address : write_address;

  sram_sp_256x128 u_macro_a (
    .clk          (clk),
`ifdef GATED_MACRO_CLOCKS
    .test_enable  (test_enable),
    .clock_enable (enable_a),
`endif
    .enable     (enable_a),
    .write      (write_a),
    .address    (address_a),
    .write_data (write_data),
    .read_data  (read_data_a)
  );

  sram_sp_256x128 u_macro_b (
    .clk          (clk),
`ifdef GATED_MACRO_CLOCKS
    .test_enable  (test_enable),
    .clock_enable (enable_b),
`endif
    .enable     (enable_b),
    .write      (write_b),
    .address    (address_b),
    .write_data (write_data),
    .read_data  (read_data_b)
  );

  // CAPTURE REGISTER
  // Only the group select sits between the macro outputs and this register,
  // because the macro access takes most of the cycle.
  logic read_pending;
  logic read_from_b;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_a | read_b;
    end
  end

  always_ff @(posedge clk) begin
    read_from_b <= read_b;
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    row_part <= read_from_b ? read_data_b : read_data_a;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(fill_load && write_blocked));
      assert (!(shift_read_a && shift_read_b));
    end
  end

endmodule
