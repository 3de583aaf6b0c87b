// Scoreboard of UB write streams that wait for their completion tag.
module scoreboard #(
  parameter int SCOREBOARD_ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,
  input  logic [19:0]                   check_low,
  input  logic [19:0]                   check_high,
  output logic [SCOREBOARD_ENTRIES-1:0] overlap,
  input  logic                          allocate,
  output logic [4:0]                    allocate_tag,
  output logic                          full,
  input  logic                          sent_valid,
  input  logic [4:0]                    sent_tag,
  input  logic                          done_valid,
  input  logic [4:0]                    done_tag,
  output logic [SCOREBOARD_ENTRIES-1:0] freed,
  output logic                          err_tag,
  output logic [5:0]                    entries_used
);

  logic [SCOREBOARD_ENTRIES-1:0] valid;
  logic [SCOREBOARD_ENTRIES-1:0] sent;
  logic [SCOREBOARD_ENTRIES-1:0] load;

  // ALLOCATION
  // Only entries free at the start of the cycle are allocated, so an entry
  // freed at this edge is taken from the next cycle on.
  always_comb begin
    allocate_tag = 5'd0;
    for (int entry = SCOREBOARD_ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        allocate_tag = 5'(entry);
      end
    end
  end

  assign full = &valid;

  // COMPLETION
  logic [31:0] valid_sent;
  logic        done_hit;

  assign valid_sent = 32'(valid & sent);
  assign done_hit = done_valid & valid_sent[done_tag];

  // ENTRIES
  for (genvar entry = 0; entry < SCOREBOARD_ENTRIES; entry++) begin : slot
    logic        bound_clock;
    logic [19:0] low;
    logic [19:0] high;

    assign load[entry] = allocate && allocate_tag == 5'(entry);
    assign freed[entry] = done_hit && done_tag == 5'(entry);
    assign overlap[entry] = valid[entry] && check_low <= high && low <= check_high;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[entry] <= 1'b0;
      end else if (load[entry]) begin
        valid[entry] <= 1'b1;
      end else if (freed[entry]) begin
        valid[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load[entry]) begin
        sent[entry] <= 1'b0;
      end else if (sent_valid && sent_tag == 5'(entry)) begin
        sent[entry] <= 1'b1;
      end
    end

    clock_gate u_bound_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (test_enable),
      .gated_clk   (bound_clock)
    );

    always_ff @(posedge bound_clock) begin
      low <= check_low;
      high <= check_high;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      err_tag <= 1'b0;
      entries_used <= 6'd0;
    end else begin
      err_tag <= done_valid & ~done_hit;
      entries_used <= entries_used + {5'd0, allocate} - {5'd0, done_hit};
    end
  end

endmodule
