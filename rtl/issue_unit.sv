// In-order issue of decoded instructions against tile, array and UB state.
module issue_unit (
  input  logic        clk,
  input  logic        reset,

  input  logic        record_valid,
  output logic        record_ready,
  input  logic [2:0]  record_opcode,
  input  logic [3:0]  record_flags,
  input  logic        record_reuse,
  input  logic [11:0] record_count,
  input  logic [19:0] record_ub_base,
  input  logic [7:0]  record_stride,
  input  logic [19:0] record_ub_end,
  input  logic [11:0] record_acc_addr,
  input  logic [31:0] record_wt_addr,

  input  logic        pause,

  output logic        request_push,
  output logic [31:0] request_address,
  output logic [11:0] request_tiles,
  input  logic        request_full,
  input  logic        tile_available,
  input  logic        shift_busy,
  input  logic        can_move,
  output logic        shift_start,

  output logic        command_valid,
  output logic [1:0]  command_op,
  output logic [11:0] command_rows,
  output logic [11:0] command_acc_address,
  output logic [3:0]  command_flags,
  input  logic        command_waiting,

  output logic [19:0] stream_low,
  output logic [19:0] stream_high,
  output logic [7:0]  stream_stride,
  output logic [11:0] stream_count,
  output logic        read_issue,
  output logic        park_issue,
  output logic        write_issue,
  output logic        write_host,
  input  logic        read_hazard,
  input  logic        write_hazard,
  input  logic        scoreboard_full,
  input  logic        parked_full,
  input  logic        read_queue_full,
  input  logic        write_queue_full,

  output logic        shadow_loaded,
  output logic        active_valid,
  output logic [3:0]  stall_cause,
  output logic        err_reuse,
  output logic        err_no_tile,
  output logic        err_prefetch,
  output logic        issued_increment,
  output logic        busy_increment,
  output logic        stalled_increment,
  output logic        tiles_increment
);

  localparam int SHIFT_LATENCY = 4;
  localparam int OWED_WIDTH = 16;         // five request queue loads of 4,095 tiles

  localparam logic [2:0] OP_READ_HOST = 3'd1;
  localparam logic [2:0] OP_READ_WEIGHTS = 3'd2;
  localparam logic [2:0] OP_MULTIPLY = 3'd3;
  localparam logic [2:0] OP_ACTIVATE = 3'd4;
  localparam logic [2:0] OP_WRITE_HOST = 3'd5;

  localparam logic [3:0] CAUSE_NONE = 4'd0;
  localparam logic [3:0] CAUSE_READ_HAZARD = 4'd1;
  localparam logic [3:0] CAUSE_TILE = 4'd2;
  localparam logic [3:0] CAUSE_ARRAY = 4'd3;
  localparam logic [3:0] CAUSE_SCOREBOARD = 4'd4;
  localparam logic [3:0] CAUSE_WRITE_HAZARD = 4'd5;
  localparam logic [3:0] CAUSE_REQUEST_QUEUE = 4'd6;
  localparam logic [3:0] CAUSE_PARKED = 4'd7;
  localparam logic [3:0] CAUSE_PAUSED = 4'd8;

  // REGISTERED STATE
  logic [6:0]            shift_age;       // cycles since the last shift issued, saturating
  logic [11:0]           array_left;      // predicted array cycles still to run after the port delay
  logic                  array_idle;      // array_left is 0 or 1
  logic [OWED_WIDTH-1:0] tiles_owed;
  logic                  owed_zero;
  logic                  stuck_before;
  logic [SHIFT_LATENCY-1:0] busy_delay;

  // OPCODE
  logic is_read_host;
  logic is_read_weights;
  logic is_multiply;
  logic is_activate;
  logic is_write_host;
  logic is_fresh;

  assign is_read_host = record_opcode == OP_READ_HOST;
  assign is_read_weights = record_opcode == OP_READ_WEIGHTS;
  assign is_multiply = record_opcode == OP_MULTIPLY;
  assign is_activate = record_opcode == OP_ACTIVATE;
  assign is_write_host = record_opcode == OP_WRITE_HOST;
  assign is_fresh = is_multiply & ~record_reuse;

  // READINESS
  logic shift_done;
  logic array_free;
  logic tile_ready;
  logic write_clear;
  logic read_clear;
  logic request_blocked;
  logic shift_possible;
  logic prefetch_stuck;

  assign shift_done = &shift_age;
  assign array_free = array_idle & ~command_waiting;
  assign tile_ready = shadow_loaded & shift_done;
  assign write_clear = ~scoreboard_full & ~write_hazard & ~write_queue_full;
  assign read_clear = ~read_hazard & ~read_queue_full;
  assign request_blocked = request_full | request_push;
  assign shift_possible = tile_available & ~shadow_loaded & shift_done;

  // A full request queue is stuck when no request, fill or shift can move.
  // It must be seen in two cycles running, because the weight FIFO's status
  // lags its state by a cycle when a shift ends.
  assign prefetch_stuck = request_full & ~request_push & ~can_move & ~shift_busy & ~shift_start & ~shift_possible;

  // DECISION
  logic       go;
  logic       drop;
  logic [3:0] cause;

  always_comb begin
    go = 1'b0;
    drop = 1'b0;
    cause = CAUSE_NONE;
    case (record_opcode)
      OP_READ_HOST: begin
        go = write_clear;
        cause = write_hazard ? CAUSE_WRITE_HAZARD : CAUSE_SCOREBOARD;
      end
      OP_READ_WEIGHTS: begin
        go = ~request_blocked;
        drop = request_blocked & prefetch_stuck & stuck_before;
        cause = CAUSE_REQUEST_QUEUE;
      end
      OP_MULTIPLY: begin
        if (record_reuse) begin
          drop = ~active_valid;
          go = active_valid & array_free & read_clear;
        end else begin
          drop = owed_zero;
          go = ~owed_zero & tile_ready & array_free & read_clear;
        end
        if (!record_reuse && !tile_ready) begin
          cause = CAUSE_TILE;
        end else if (!array_free) begin
          cause = CAUSE_ARRAY;
        end else begin
          cause = CAUSE_READ_HAZARD;
        end
      end
      OP_ACTIVATE: begin
        go = array_free & write_clear;
        if (!array_free) begin
          cause = CAUSE_ARRAY;
        end else if (write_hazard) begin
          cause = CAUSE_WRITE_HAZARD;
        end else begin
          cause = CAUSE_SCOREBOARD;
        end
      end
      OP_WRITE_HOST: begin
        go = ~parked_full;
        cause = CAUSE_PARKED;
      end
      default: begin
      end
    endcase
  end

  logic candidate;
  logic issue;
  logic discard;
  logic fresh_issue;
  logic array_issue;
  logic shift_go;

  assign candidate = record_valid & ~pause;
  assign issue = candidate & go;
  assign discard = candidate & drop;
  assign record_ready = issue | discard;
  assign fresh_issue = issue & is_fresh;
  assign array_issue = issue & (is_multiply | is_activate);

  // The next shift may go in the cycle that the fresh matrix-multiply
  // empties the shadow weights, because its swap reaches the array before
  // the new rows do.
  assign shift_go = tile_available & shift_done & (~shadow_loaded | fresh_issue);

  // UB STREAMS
  assign stream_low = record_ub_base;
  assign stream_high = record_ub_end;
  assign stream_stride = record_stride;
  assign stream_count = record_count;
  assign read_issue = issue & is_multiply;
  assign park_issue = issue & is_write_host;
  assign write_issue = issue & (is_activate | is_read_host);
  assign write_host = is_read_host;

  // TILE AND ARRAY STATE
  logic [11:0]           array_left_next;
  logic [OWED_WIDTH-1:0] tiles_owed_next;

  always_comb begin
    if (array_issue) begin
      array_left_next = record_count;
    end else if (array_left != 12'd0) begin
      array_left_next = array_left - 12'd1;
    end else begin
      array_left_next = 12'd0;
    end
  end

  always_comb begin
    tiles_owed_next = tiles_owed;
    if (issue && is_read_weights) begin
      tiles_owed_next = tiles_owed + OWED_WIDTH'(record_count);
    end else if (fresh_issue) begin
      tiles_owed_next = tiles_owed - OWED_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_loaded <= 1'b0;
      active_valid <= 1'b0;
      shift_age <= '1;
      shift_start <= 1'b0;
      array_left <= 12'd0;
      array_idle <= 1'b1;
      tiles_owed <= '0;
      owed_zero <= 1'b1;
      stuck_before <= 1'b0;
    end else begin
      if (shift_go) begin
        shadow_loaded <= 1'b1;
      end else if (fresh_issue) begin
        shadow_loaded <= 1'b0;
      end
      if (fresh_issue) begin
        active_valid <= 1'b1;
      end
      if (shift_go) begin
        shift_age <= 7'd0;
      end else if (!shift_done) begin
        shift_age <= shift_age + 7'd1;
      end
      shift_start <= shift_go;
      array_left <= array_left_next;
      array_idle <= array_left_next <= 12'd1;
      tiles_owed <= tiles_owed_next;
      if (issue && is_read_weights) begin
        owed_zero <= 1'b0;
      end else if (fresh_issue) begin
        owed_zero <= tiles_owed == OWED_WIDTH'(1);
      end
      stuck_before <= prefetch_stuck;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      request_push <= 1'b0;
      stall_cause <= CAUSE_NONE;
      err_reuse <= 1'b0;
      err_no_tile <= 1'b0;
      err_prefetch <= 1'b0;
      issued_increment <= 1'b0;
      stalled_increment <= 1'b0;
      busy_delay <= '0;
    end else begin
      command_valid <= array_issue;
      request_push <= issue & is_read_weights;
      if (!record_valid || record_ready) begin
        stall_cause <= CAUSE_NONE;
      end else if (pause) begin
        stall_cause <= CAUSE_PAUSED;
      end else begin
        stall_cause <= cause;
      end
      err_reuse <= discard & is_multiply & record_reuse;
      err_no_tile <= discard & is_fresh;
      err_prefetch <= discard & is_read_weights;
      issued_increment <= issue;
      stalled_increment <= record_valid & ~record_ready;
      busy_delay <= {busy_delay[SHIFT_LATENCY-2:0], array_left != 12'd0};
    end
  end

  // The record is loaded every cycle, since the valid and push bits qualify it.
  always_ff @(posedge clk) begin
    command_op <= is_activate ? 2'd2 : {1'b0, ~record_reuse};
    command_rows <= record_count;
    command_acc_address <= record_acc_addr;
    command_flags <= record_flags;
    request_address <= record_wt_addr;
    request_tiles <= record_count;
  end

  // The array computes SHIFT_LATENCY cycles after the prediction.
  assign busy_increment = busy_delay[SHIFT_LATENCY-1];
  assign tiles_increment = shift_start;

endmodule
