module weight_source
  import mxu_seq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  seed,
  input  logic [31:0]  data_seed,
  input  int unsigned  latency_min,
  input  int unsigned  latency_max,
  input  int unsigned  bubble_pct,           // chance of a gap before a beat
  input  int unsigned  request_ready_pct,
  input  int           early_last_tile,      // tile given a wt_last on beat 17, or -1
  input  int           missing_last_tile,    // tile sent without wt_last, or -1

  input  logic         wt_req_valid,
  output logic         wt_req_ready,
  input  logic [31:0]  wt_req_addr,
  output logic         wt_valid,
  input  logic         wt_ready,
  output logic [511:0] wt_data,
  output logic         wt_last,

  output logic         idle,
  output int unsigned  tiles_delivered,
  output int unsigned  beat_in_tile,
  output int unsigned  requests_taken
);

  logic [31:0]   random_state;
  longint        cycle;
  longint        due_cycles[$];
  logic          valid_next;
  logic          last_next;
  logic [511:0]  data_next;
  logic          request_ready_next;
  int unsigned   beat_next;
  int unsigned   tile_next;

  // STATE AND NEXT DRIVE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      random_state <= seed ^ 32'h5EED_0001;
      cycle <= 0;
      due_cycles.delete();
      valid_next <= 1'b0;
      last_next <= 1'b0;
      data_next <= '0;
      request_ready_next <= 1'b0;
      tiles_delivered <= 0;
      beat_in_tile <= 0;
      requests_taken <= 0;
      idle <= 1'b1;
    end else begin
      logic [31:0] state;
      logic        holding;
      int unsigned beat;
      int unsigned tile;

      state = random_state;
      beat = beat_in_tile;
      tile = tiles_delivered;
      holding = 1'b0;

      // beat taken
      if (wt_valid === 1'b1 && wt_ready === 1'b1) begin
        if (beat == 255) begin
          beat = 0;
          tile = tile + 1;
          void'(due_cycles.pop_front());
        end else begin
          beat = beat + 1;
        end
      end else if (wt_valid === 1'b1) begin
        holding = 1'b1;
      end

      // request taken
      if (wt_req_valid === 1'b1 && wt_req_ready === 1'b1) begin
        due_cycles.push_back(cycle + draw(state, latency_min, latency_max));
        requests_taken <= requests_taken + 1;
      end

      // next beat, held until taken
      if (holding) begin
        valid_next <= 1'b1;
        idle <= 1'b0;
      end else if (due_cycles.size() != 0 && due_cycles[0] <= cycle &&
                   !(bubble_pct != 0 && draw(state, 0, 99) < bubble_pct)) begin
        valid_next <= 1'b1;
        data_next <= weight_beat(tile, beat, data_seed);
        if (int'(tile) == early_last_tile)
          last_next <= (beat == 17) || (beat == 255);
        else if (int'(tile) == missing_last_tile)
          last_next <= 1'b0;
        else
          last_next <= (beat == 255);
        idle <= 1'b0;
      end else begin
        valid_next <= 1'b0;
        idle <= (due_cycles.size() == 0);
      end

      request_ready_next <= (request_ready_pct >= 100) || (draw(state, 0, 99) < request_ready_pct);
      tiles_delivered <= tile;
      beat_in_tile <= beat;
      random_state <= state;
      cycle <= cycle + 1;
    end
  end

  // PORTS
  // Inputs of the block change at the falling edge, away from every rising edge.
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wt_valid <= 1'b0;
      wt_req_ready <= 1'b0;
      wt_last <= 1'b0;
      wt_data <= '0;
    end else begin
      wt_valid <= valid_next;
      wt_req_ready <= request_ready_next;
      wt_last <= last_next;
      wt_data <= data_next;
    end
  end

endmodule
