// Weight FIFO of the wide-macro derivative: tile requests, fill and shift control, and the four wide weight slices.
// The control is the base weight FIFO's, line for line; only the slices differ.
module weight_fifo (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,
  input  logic          wt_valid,
  output logic          wt_ready,
  input  logic [511:0]  wt_data,
  input  logic          wt_last,
  output logic          wt_req_valid,
  input  logic          wt_req_ready,
  output logic [31:0]   wt_req_addr,
  input  logic          request_push,
  input  logic [31:0]   request_address,
  input  logic [11:0]   request_tiles,
  input  logic          shift_start,
  output logic          request_full,
  output logic          tile_available,
  output logic          shift_busy,
  output logic          can_move,
  output logic [7:0]    slot_state,
  output logic          row_valid,
  output logic [1023:0] row_data,
  output logic          err_wt_last
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;
  localparam logic [1:0] SLOT_SHIFTING = 2'd3;
  localparam logic [31:0] TILE_BYTES = 32'h0000_4000;

  logic [1:0] slot [4];
  logic [1:0] request_slot;               // next slot to allocate
  logic [1:0] fill_slot;                  // slot of the next beat
  logic [1:0] shift_slot;                 // next slot to shift
  logic [1:0] read_slot;                  // slot being shifted
  logic       request_allocate;
  logic       tile_written;
  logic       shift_last;

  // REQUEST QUEUE
  logic [31:0] queue_address [4];
  logic [11:0] queue_tiles [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;

  assign request_full = queue_count == 3'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (request_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, request_push} - {2'd0, queue_pop};
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : queue_entry
    logic        entry_clk;
    logic [31:0] entry_address;
    logic [11:0] entry_tiles;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (request_push && queue_tail == entry),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_address <= request_address;
      entry_tiles <= request_tiles;
    end

    assign queue_address[entry] = entry_address;
    assign queue_tiles[entry] = entry_tiles;
  end

  // REQUEST ENGINE
  // The engine takes one queued read-weights at a time and requests its tiles
  // one by one. A request is raised only after its slot is allocated, so the
  // weight source never waits for space inside a tile. The address and count
  // step in the cycle after a transfer, which keeps wt_req_ready off the adder.
  logic [11:0] tiles_left;
  logic        engine_active;
  logic        request_taken;
  logic        request_done;

  assign queue_pop = !engine_active && queue_count != 3'd0;
  assign request_allocate = engine_active && !wt_req_valid && !request_done && slot[request_slot] == SLOT_FREE;
  assign request_taken = wt_req_valid && wt_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_active <= 1'b0;
      wt_req_valid <= 1'b0;
      request_done <= 1'b0;
      request_slot <= 2'd0;
    end else begin
      if (queue_pop) begin
        engine_active <= queue_tiles[queue_head] != 12'd0;
      end else if (request_done) begin
        engine_active <= tiles_left != 12'd1;
      end
      if (request_allocate) begin
        wt_req_valid <= 1'b1;
        request_slot <= request_slot + 2'd1;
      end else if (request_taken) begin
        wt_req_valid <= 1'b0;
      end
      request_done <= request_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      tiles_left <= queue_tiles[queue_head];
      wt_req_addr <= queue_address[queue_head];
    end else if (request_done) begin
      tiles_left <= tiles_left - 12'd1;
      wt_req_addr <= wt_req_addr + TILE_BYTES;
    end
  end

  // WEST INPUT REGISTER
  logic         in_valid;
  logic [511:0] in_data;
  logic         in_last;
  logic         in_load;
  logic         in_move;

  assign in_load = wt_valid & wt_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_load | (in_valid & ~in_move);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : west_lane
    logic         lane_clk;
    logic [127:0] lane_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_load),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= wt_data[128*lane +: 128];
    end

    assign in_data[128*lane +: 128] = lane_data;
  end

  always_ff @(posedge clk) begin
    if (in_load) begin
      in_last <= wt_last;
    end
  end

  // SHIFT CONTROL
  // The slices register the next read enables and address, so the macros
  // see row 0 two cycles after shift_start. The central read registers are
  // copies of the slice registers and drive the slot states and the fill
  // arbitration. A shift_start in the last read cycle of a shift takes over
  // the read address, so back-to-back tiles leave no gap at the array.
  logic       read_a;
  logic       read_b;
  logic [7:0] read_address;
  logic       read_pending;
  logic       shift_read_a;
  logic       shift_read_b;
  logic [7:0] shift_address;

  assign shift_last = (read_a | read_b) && read_address[6:0] == 7'd127;

  always_comb begin
    if (shift_start) begin
      shift_read_a = ~shift_slot[0];
      shift_read_b = shift_slot[0];
      shift_address = {shift_slot[1], 7'd0};
    end else if ((read_a | read_b) && !shift_last) begin
      shift_read_a = read_a;
      shift_read_b = read_b;
      shift_address = read_address + 8'd1;
    end else begin
      shift_read_a = 1'b0;
      shift_read_b = 1'b0;
      shift_address = read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_a <= 1'b0;
      read_b <= 1'b0;
      read_pending <= 1'b0;
      row_valid <= 1'b0;
      shift_slot <= 2'd0;
    end else begin
      read_a <= shift_read_a;
      read_b <= shift_read_b;
      read_pending <= read_a | read_b;
      row_valid <= read_pending;
      if (shift_start) begin
        shift_slot <= shift_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address <= shift_address;
  end

  // shift_slot moves on at shift_start, so the next tile shows as available
  // while the current one is still being read.
  assign read_slot = shift_slot - 2'd1;
  assign shift_busy = shift_start | read_a | read_b;
  assign tile_available = slot[shift_slot] == SLOT_FULL && !shift_start;

  // FILL CONTROL
  // Central copy of the slice write registers. A beat moves in only when the
  // one before it is written, so at most one half row waits at the macros.
  logic [7:0] beat;
  logic       write_valid;
  logic       write_group;
  logic [1:0] write_slot;
  logic       write_end;
  logic       write_blocked;
  logic       in_valid_worst;
  logic       write_valid_next;
  logic       write_group_next;

  assign write_blocked = write_valid & (write_group ? read_b : read_a);
  assign in_move = in_valid & ~write_blocked;
  assign tile_written = write_valid & ~write_blocked & write_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= 8'd0;
      fill_slot <= 2'd0;
      write_valid <= 1'b0;
      err_wt_last <= 1'b0;
    end else begin
      if (in_move) begin
        beat <= beat + 8'd1;
      end
      if (in_move && beat == 8'd255) begin
        fill_slot <= fill_slot + 2'd1;
      end
      write_valid <= write_valid_next;
      err_wt_last <= in_move && (in_last != (beat == 8'd255));
    end
  end

  always_ff @(posedge clk) begin
    if (in_move) begin
      write_group <= fill_slot[0];
      write_slot <= fill_slot;
      write_end <= beat == 8'd255;
    end
  end

  // wt_ready is registered, so it is computed for the next cycle from the
  // next state. A beat is assumed to arrive whenever wt_ready is high, which
  // keeps the weight stream inputs out of this path.
  assign write_valid_next = in_move | write_blocked;
  assign write_group_next = in_move ? fill_slot[0] : write_group;
  assign in_valid_worst = wt_ready | (in_valid & ~in_move);

  always_ff @(posedge clk) begin
    if (reset) begin
      wt_ready <= 1'b1;
    end else begin
      wt_ready <= ~in_valid_worst | ~write_valid_next | ~(write_group_next ? shift_read_b : shift_read_a);
    end
  end

  // SLOT STATES
  for (genvar index = 0; index < 4; index++) begin : slot_entry
    always_ff @(posedge clk) begin
      if (reset) begin
        slot[index] <= SLOT_FREE;
      end else if (request_allocate && request_slot == index) begin
        slot[index] <= SLOT_FILLING;
      end else if (tile_written && write_slot == index) begin
        slot[index] <= SLOT_FULL;
      end else if (shift_start && shift_slot == index) begin
        slot[index] <= SLOT_SHIFTING;
      end else if (shift_last && read_slot == index) begin
        slot[index] <= SLOT_FREE;
      end
    end

    assign slot_state[2*index +: 2] = slot[index];
  end

  assign can_move = wt_req_valid
                  | (engine_active && slot[request_slot] == SLOT_FREE)
                  | queue_pop
                  | slot[0] == SLOT_FILLING
                  | slot[1] == SLOT_FILLING
                  | slot[2] == SLOT_FILLING
                  | slot[3] == SLOT_FILLING;

  // WEIGHT SLICES
  // Each slice holds one 256x256 macro of each group, so a group's four
  // macros give a whole 1,024-bit row at one address. Slices 0 and 1 take the
  // low beat of a row and slices 2 and 3 the high beat, as slices 0 to 3 and
  // 4 to 7 of the base do, so the row bits keep their places.
  logic         fill_load_low;
  logic         fill_load_high;
  logic [7:0]   fill_address;

  assign fill_load_low = in_move & ~beat[0];
  assign fill_load_high = in_move & beat[0];
  assign fill_address = {fill_slot[1], beat[7:1]};

  weight_slice_w256 u_slice_0 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .shift_read_a  (shift_read_a),
    .shift_read_b  (shift_read_b),
    .shift_address (shift_address),
    .fill_load     (fill_load_low),
    .fill_group    (fill_slot[0]),
    .fill_address  (fill_address),
    .fill_data     (in_data[255:0]),
    .row_part      (row_data[255:0])
  );

  weight_slice_w256 u_slice_1 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .shift_read_a  (shift_read_a),
    .shift_read_b  (shift_read_b),
    .shift_address (shift_address),
    .fill_load     (fill_load_low),
    .fill_group    (fill_slot[0]),
    .fill_address  (fill_address),
    .fill_data     (in_data[511:256]),
    .row_part      (row_data[511:256])
  );

  weight_slice_w256 u_slice_2 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .shift_read_a  (shift_read_a),
    .shift_read_b  (shift_read_b),
    .shift_address (shift_address),
    .fill_load     (fill_load_high),
    .fill_group    (fill_slot[0]),
    .fill_address  (fill_address),
    .fill_data     (in_data[255:0]),
    .row_part      (row_data[767:512])
  );

  weight_slice_w256 u_slice_3 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .shift_read_a  (shift_read_a),
    .shift_read_b  (shift_read_b),
    .shift_address (shift_address),
    .fill_load     (fill_load_high),
    .fill_group    (fill_slot[0]),
    .fill_address  (fill_address),
    .fill_data     (in_data[511:256]),
    .row_part      (row_data[1023:768])
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(request_push && request_full));
      assert (!(shift_start && (read_a || read_b) && !shift_last));
      assert (!shift_start || slot[shift_slot] == SLOT_FULL);
      assert (!(in_move && slot[fill_slot] != SLOT_FILLING));
    end
  end

endmodule
