// Instruction queue of 128 entries held in two register file macros.
module inst_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         inst_valid,
  output logic         inst_ready,
  input  logic [127:0] inst_data,
  output logic         head_valid,
  input  logic         head_ready,
  output logic [127:0] head_data,
  output logic [7:0]   level
);

  localparam int DEPTH = 128;

  logic         push;
  logic         pop;
  logic         input_valid;
  logic [127:0] input_data;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   stored;
  logic         read;
  logic         read_pending;
  logic [127:0] read_data;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         head_take;
  logic         spare_load;
  logic         two_held;

  assign push = inst_valid & inst_ready;
  assign pop = head_valid & head_ready;

  // NORTH INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= inst_data;
  end

  // LEVEL AND READY
  // The level counts every accepted instruction still ahead of the decoder.
  // Both outcomes of a push are prepared so that inst_valid only selects
  // between them late in the cycle. Ready is 1 out of reset so that the
  // first cycle after release can transfer.
  logic [7:0] level_kept;
  logic [7:0] level_pushed;

  assign level_kept = level - {7'd0, pop};
  assign level_pushed = level + {7'd0, ~pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      level <= 8'd0;
      inst_ready <= 1'b1;
    end else if (push) begin
      level <= level_pushed;
      inst_ready <= level_pushed < 8'(DEPTH);
    end else begin
      level <= level_kept;
      inst_ready <= level_kept < 8'(DEPTH);
    end
  end

  // MACROS
`ifdef GATED_MACRO_CLOCKS
  // The read clock's gate takes a superset of read made from registers alone,
  // a queue that holds an entry. Read itself comes through pop from the issue
  // decision, later than the gate could sample it.
  logic read_clock_enable;

  assign read_clock_enable = stored != 8'd0;

`endif
  for (genvar half = 0; half < 2; half++) begin : bank
    sram_2p_128x64 u_sram (
      .clk                (clk),
`ifdef GATED_MACRO_CLOCKS
      .test_enable        (test_enable),
      .write_clock_enable (input_valid),
      .read_clock_enable  (read_clock_enable),
`endif
      .write         (input_valid),
      .write_address (write_pointer),
      .write_data    (input_data[64*half +: 64]),
      .read          (read),
      .read_address  (read_pointer),
      .read_data     (read_data[64*half +: 64])
    );
  end

  // POINTERS
  // A read is started only when the head and spare registers can take its
  // data in the next cycle.
  assign two_held = (head_valid & spare_valid) | (head_valid & read_pending) | (spare_valid & read_pending);
  assign read = stored != 8'd0 && (!two_held || pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored <= stored + {7'd0, input_valid} - {7'd0, read};
      read_pending <= read;
    end
  end

  // HEAD AND SPARE REGISTERS
  assign head_take = (!head_valid || pop) && (spare_valid || read_pending);
  assign spare_load = read_pending && ((head_valid && !pop) || spare_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!head_valid || pop) begin
        head_valid <= spare_valid | read_pending;
      end
      spare_valid <= spare_load | (spare_valid & head_valid & !pop);
    end
  end

  logic head_clock;
  logic spare_clock;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= spare_valid ? spare_data : read_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= read_data;
  end

endmodule
