module array_model
  import mxu_seq_tb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic [31:0]    data_seed,
  input  logic           hold_ready,        // keeps an idle array not ready, to provoke err_array
  input  logic           drop_ready,        // not ready for one cycle, SHIFT_LATENCY after the next arr_wt_start

  input  logic [1023:0]  arr_wt_row,
  input  logic           arr_wt_valid,
  input  logic           arr_wt_start,
  input  logic           arr_cmd_valid,
  output logic           arr_cmd_ready,
  input  logic [1:0]     arr_cmd_op,
  input  logic [11:0]    arr_cmd_rows,

  output logic           idle,
  output logic           swap_seen,         // registered: a swap in the previous cycle
  output logic [11:0]    swap_tile,
  output int unsigned    shifts_started,
  output int unsigned    shifts_done,
  output int unsigned    swaps,
  output int unsigned    swaps_on_time,     // array idle and last row in the cycle before, next row 0 now
  output int unsigned    swaps_after_activate,  // the next row 0 in the swap cycle, previous command an activate
  output logic           rule_broken,       // an idle array refused a command since the reset
  output int             tile_load_max,
  output int             shift_latency_max,
  output int unsigned    failures
);

  localparam int SHIFT_LATENCY = 4;
  localparam int TILE_ROWS = 128;

  longint      cycle;
  int unsigned busy_left;
  logic        ready_next;
  int          shadow_tile[TILE_ROWS];
  logic        active_valid;
  longint      shift_start[$];
  int unsigned shift_rows;
  int          shift_tile;
  longint      first_row_cycle;
  longint      last_start;
  longint      last_row_end;
  logic [1:0]  last_op;
  logic        computed;                  // the array computed in the previous cycle
  longint      loaded_start[$];           // arr_wt_start of each shifted tile not yet swapped
  logic        drop_armed;
  logic        drop_used;
  longint      drop_cycle;
  int unsigned failure_count = 0;
  int          load_max = 0;
  int          latency_max = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: array: %s (cycle %0d)", message, cycle);
    failure_count <= failure_count + 1;
    $error("array: %s", message);
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      busy_left <= 0;
      ready_next <= 1'b0;
      active_valid <= 1'b0;
      shift_start.delete();
      shift_rows <= 0;
      shift_tile <= -1;
      first_row_cycle <= 0;
      last_start <= 0;
      last_row_end <= -2;
      last_op <= 2'd0;
      computed <= 1'b0;
      loaded_start.delete();
      drop_armed <= 1'b0;
      drop_used <= 1'b0;
      drop_cycle <= -1;
      rule_broken <= 1'b0;
      swaps <= 0;
      swaps_on_time <= 0;
      swaps_after_activate <= 0;
      shifts_started <= 0;
      shifts_done <= 0;
      swap_seen <= 1'b0;
      swap_tile <= '0;
      idle <= 1'b1;
      for (int r = 0; r < TILE_ROWS; r++) shadow_tile[r] <= -1;
    end else begin
      int unsigned busy;
      logic        swapped;
      logic        broken;
      int          tile;

      busy = busy_left;
      swapped = 1'b0;
      swap_seen <= 1'b0;

      // Only a forced ready can leave an idle array refusing a command. The
      // shadow weights are no longer checked after that, up to the next reset.
      broken = rule_broken || (arr_cmd_valid === 1'b1 && arr_cmd_ready !== 1'b1 && busy_left == 0);
      rule_broken <= broken;

      // COMMANDS
      if (arr_cmd_valid === 1'b1 && arr_cmd_ready === 1'b1) begin
        busy = (arr_cmd_rows == 0) ? 0 : arr_cmd_rows - 1;
        if (arr_cmd_op == 2'd0 && !active_valid)
          fail("matrix-multiply on the active weights with no tile swapped in");
        if (arr_cmd_op == 2'd3)
          fail("command op 3");
        if (arr_cmd_op == 2'd1) begin
          // The swap takes the rows that arrived before this cycle, so it
          // comes no earlier than the cycle after the tile's row 127.
          tile = shadow_tile[0];
          if (loaded_start.size() != 0) begin
            longint offset;
            offset = cycle - loaded_start.pop_front();
            if (offset < SHIFT_LATENCY + TILE_ROWS && !broken)
              fail($sformatf("swap %0d cycles after its tile's arr_wt_start, before the cycle after row 127",
                             offset));
          end
          for (int r = 0; r < TILE_ROWS && !broken; r++) begin
            if (shadow_tile[r] != tile || tile < 0) begin
              fail($sformatf("swap with shadow row %0d holding tile %0d, row 0 tile %0d",
                             r, shadow_tile[r], tile));
              break;
            end
          end
          // The tightest legal swap: the tile's last row came in the cycle
          // before, and row 0 of the next tile comes in this one. With the
          // array idle before it, the tile's age held the multiply back.
          if (arr_wt_valid === 1'b1 && shift_rows == 0) begin
            if (last_row_end == cycle - 1 && !computed) swaps_on_time <= swaps_on_time + 1;
            if (last_op == 2'd2) swaps_after_activate <= swaps_after_activate + 1;
          end
          swaps <= swaps + 1;
          swapped = 1'b1;
          swap_seen <= 1'b1;
          swap_tile <= tile[11:0];
          active_valid <= 1'b1;
        end
        last_op <= arr_cmd_op;
      end else if (busy > 0) begin
        busy = busy - 1;
      end

      // WEIGHT ROWS
      if (swapped) begin
        for (int r = 0; r < TILE_ROWS; r++) shadow_tile[r] <= -1;
      end
      if (arr_wt_valid === 1'b1) begin
        if (shift_start.size() == 0) begin
          fail("weight row with no shift started");
        end else begin
          logic [31:0] word;
          word = arr_wt_row[31:0] ^ data_seed;
          tile = int'(word[31:20]);
          if (shift_rows == 0) begin
            if (shadow_tile[0] >= 0 && !swapped && !broken)
              fail($sformatf("row 0 of tile %0d arrived with tile %0d in the shadow weights and no swap",
                             tile, shadow_tile[0]));
            shift_tile <= tile;
            first_row_cycle <= cycle;
            if (cycle - shift_start[0] > latency_max)
              latency_max <= int'(cycle - shift_start[0]);
            if (cycle - shift_start[0] != SHIFT_LATENCY)
              fail($sformatf("first row %0d cycles after arr_wt_start, expected %0d",
                             cycle - shift_start[0], SHIFT_LATENCY));
          end else if (tile != shift_tile) begin
            fail($sformatf("row %0d of a shift from tile %0d, row 0 from tile %0d",
                           shift_rows, tile, shift_tile));
          end
          if (arr_wt_row !== weight_row(tile, shift_rows, data_seed))
            fail($sformatf("row %0d of tile %0d carries wrong data", shift_rows, tile));
          shadow_tile[shift_rows] <= tile;
          if (shift_rows == TILE_ROWS - 1) begin
            logic [31:0] span;
            span = 32'(cycle - first_row_cycle + 1);
            if (int'(span) > load_max) load_max <= int'(span);
            if (span != TILE_ROWS)
              fail($sformatf("tile %0d took %0d cycles from first to last row", tile, span));
            void'(shift_start.pop_front());
            last_row_end <= cycle;
            shift_rows <= 0;
            shifts_done <= shifts_done + 1;
          end else begin
            shift_rows <= shift_rows + 1;
          end
        end
      end

      // A start in the cycle of a row belongs to a later shift.
      if (arr_wt_start === 1'b1) begin
        if (shifts_started != 0 && cycle - last_start < TILE_ROWS)
          fail($sformatf("arr_wt_start %0d cycles after the previous one", cycle - last_start));
        shift_start.push_back(cycle);
        loaded_start.push_back(cycle);
        shifts_started <= shifts_started + 1;
        if (drop_armed) begin
          drop_armed <= 1'b0;
          drop_cycle <= cycle + SHIFT_LATENCY - 1;
        end
        last_start <= cycle;
      end

      // One drop for each rise of drop_ready. ready_next set at this edge
      // drives the cycle in which the command issued beside the shift arrives.
      if (drop_ready && !drop_used) begin
        drop_armed <= 1'b1;
        drop_used <= 1'b1;
      end else if (!drop_ready) begin
        drop_used <= 1'b0;
      end

      computed <= (arr_cmd_valid === 1'b1 && arr_cmd_ready === 1'b1) || busy_left > 0;
      ready_next <= (busy == 0) && !hold_ready && cycle != drop_cycle;
      busy_left <= busy;
      idle <= (busy == 0) && (shift_start.size() == 0);
      cycle <= cycle + 1;
    end
  end

  // PORTS
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) arr_cmd_ready <= 1'b0;
    else arr_cmd_ready <= ready_next;
  end

  assign failures = failure_count;
  assign tile_load_max = load_max;
  assign shift_latency_max = latency_max;

endmodule
