// East output registers for the weight rows and the array command port.
module array_out (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,
  input  logic          row_valid,
  input  logic [1023:0] row_data,
  input  logic          shift_start,
  input  logic          command_valid,
  input  logic [1:0]    command_op,
  input  logic [11:0]   command_rows,
  input  logic [11:0]   command_acc_address,
  input  logic [3:0]    command_flags,
  output logic          command_waiting,
  output logic          err_array,
  output logic [1023:0] arr_wt_row,
  output logic          arr_wt_valid,
  output logic          arr_wt_start,
  output logic          arr_cmd_valid,
  input  logic          arr_cmd_ready,
  output logic [1:0]    arr_cmd_op,
  output logic [11:0]   arr_cmd_rows,
  output logic [11:0]   arr_cmd_acc_addr,
  output logic [3:0]    arr_cmd_flags
);

  localparam int SHIFT_LATENCY = 4;

  // Five entries hold every command that can be in flight when the array
  // first fails to take one: three not yet due, and two issued before
  // command_waiting reaches the issue unit.
  localparam int COMMAND_DEPTH = 5;

  // EAST ROW REGISTER
  // One clock gate per slice band, so that each gate sits beside its bits.
  for (genvar band = 0; band < 8; band++) begin : row_band
    logic         band_clk;
    logic [127:0] band_row;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_valid),
      .test_enable (test_enable),
      .gated_clk   (band_clk)
    );

    always_ff @(posedge band_clk) begin
      band_row <= row_data[128*band +: 128];
    end

    assign arr_wt_row[128*band +: 128] = band_row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arr_wt_valid <= 1'b0;
    end else begin
      arr_wt_valid <= row_valid;
    end
  end

  assign arr_wt_start = shift_start;

  // COMMAND QUEUE
  // Commands wait here and a token marks when each is due at the port, so a
  // command issued in cycle I is offered in cycle I + SHIFT_LATENCY unless an
  // earlier one is still waiting.
  logic [1:0]  queue_op [COMMAND_DEPTH];
  logic [11:0] queue_rows [COMMAND_DEPTH];
  logic [11:0] queue_acc_address [COMMAND_DEPTH];
  logic [3:0]  queue_flags [COMMAND_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [SHIFT_LATENCY-2:0] due_token;
  logic [2:0]  due_count;
  logic        command_due;
  logic        port_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
    end else if (command_valid) begin
      write_pointer <= write_pointer == 3'(COMMAND_DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
    end
  end

  for (genvar entry = 0; entry < COMMAND_DEPTH; entry++) begin : command_entry
    always_ff @(posedge clk) begin
      if (command_valid && write_pointer == entry) begin
        queue_op[entry] <= command_op;
        queue_rows[entry] <= command_rows;
        queue_acc_address[entry] <= command_acc_address;
        queue_flags[entry] <= command_flags;
      end
    end
  end

  // DUE TOKENS
  assign command_due = due_count != 3'd0 || due_token[SHIFT_LATENCY-2];
  assign port_load = command_due && (!arr_cmd_valid || arr_cmd_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      due_token <= '0;
      due_count <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      due_token <= {due_token[SHIFT_LATENCY-3:0], command_valid};
      due_count <= due_count + {2'd0, due_token[SHIFT_LATENCY-2]} - {2'd0, port_load};
      if (port_load) begin
        read_pointer <= read_pointer == 3'(COMMAND_DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  // COMMAND PORT
  logic port_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      arr_cmd_valid <= 1'b0;
      port_waiting <= 1'b0;
      err_array <= 1'b0;
    end else begin
      arr_cmd_valid <= port_load | (arr_cmd_valid & ~arr_cmd_ready);
      port_waiting <= arr_cmd_valid & ~arr_cmd_ready;
      err_array <= arr_cmd_valid & ~arr_cmd_ready & ~port_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      arr_cmd_op <= queue_op[read_pointer];
      arr_cmd_rows <= queue_rows[read_pointer];
      arr_cmd_acc_addr <= queue_acc_address[read_pointer];
      arr_cmd_flags <= queue_flags[read_pointer];
    end
  end

  assign command_waiting = port_waiting | due_count != 3'd0;

  // CHECKS
  // A command can still arrive while command_waiting is high, because the
  // issue unit sees it a cycle late. What must hold is that the queue never
  // takes more commands than it has entries.
  logic [3:0] queue_used;

  always_comb begin
    queue_used = 4'(due_count);
    for (int stage = 0; stage < SHIFT_LATENCY - 1; stage++) begin
      queue_used = queue_used + 4'(due_token[stage]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(command_valid && queue_used >= 4'(COMMAND_DEPTH) && !port_load));
    end
  end

endmodule
