// Unified-buffer command streams, parked host reads and the write scoreboard.
module ub_ctrl #(
  parameter int SCOREBOARD_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic [19:0] stream_low,
  input  logic [19:0] stream_high,
  input  logic [7:0]  stream_stride,
  input  logic [11:0] stream_count,
  input  logic        read_issue,
  input  logic        park_issue,
  input  logic        write_issue,
  input  logic        write_host,
  output logic        read_hazard,
  output logic        write_hazard,
  output logic        scoreboard_full,
  output logic        parked_full,
  output logic        read_queue_full,
  output logic        write_queue_full,

  output logic        ub_rd_valid,
  input  logic        ub_rd_ready,
  output logic [19:0] ub_rd_addr,
  output logic        ub_rd_host,
  output logic        ub_rd_last,
  output logic        ub_wr_valid,
  input  logic        ub_wr_ready,
  output logic [19:0] ub_wr_addr,
  output logic        ub_wr_host,
  output logic [4:0]  ub_wr_tag,
  output logic        ub_wr_last,
  input  logic        ub_done_valid,
  output logic        ub_done_ready,
  input  logic [4:0]  ub_done_tag,

  output logic        err_tag,
  output logic [5:0]  entries_used
);

  localparam int ACTIVATION = 0;
  localparam int HOST = 1;

  // SCOREBOARD
  logic                          write_sent;
  logic [4:0]                    write_sent_tag;
  logic [SCOREBOARD_ENTRIES-1:0] overlap;
  logic [SCOREBOARD_ENTRIES-1:0] freed;
  logic [4:0]                    allocate_tag;
  logic                          done_valid;
  logic [4:0]                    done_tag;

  // ub_done lands in a register and is always taken.
  assign ub_done_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= ub_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= ub_done_tag;
  end

  scoreboard #(
    .SCOREBOARD_ENTRIES (SCOREBOARD_ENTRIES)
  ) u_scoreboard (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .check_low    (stream_low),
    .check_high   (stream_high),
    .overlap      (overlap),
    .allocate     (write_issue),
    .allocate_tag (allocate_tag),
    .full         (scoreboard_full),
    .sent_valid   (write_sent),
    .sent_tag     (write_sent_tag),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .freed        (freed),
    .err_tag      (err_tag),
    .entries_used (entries_used)
  );

  assign read_hazard = |overlap;

  // READ STREAM QUEUES
  // Two queues of two streams each, activation reads and parked host reads.
  // A stream stays in its queue until its last row is accepted, so that
  // later writes see its range until then.
  logic [1:0]  read_valid [2];
  logic [19:0] read_low [2][2];
  logic [19:0] read_high [2][2];
  logic [7:0]  read_stride [2][2];
  logic [11:0] read_count [2][2];
  logic [1:0]  read_push;
  logic [1:0]  read_pop;
  logic [1:0]  read_started;
  logic [1:0]  read_drained;
  logic [19:0] read_address [2];
  logic [11:0] read_rows_left [2];
  logic [19:0] read_current [2];
  logic [1:0]  read_current_last;
  logic [1:0]  read_row_ready;
  logic [1:0]  read_take;
  logic [1:0]  read_accepted;             // last row of the stream taken at the port

  // Dependencies of the parked reads on scoreboard entries, fixed at issue.
  // Later writes never overlap a parked read, so the set only shrinks.
  logic [SCOREBOARD_ENTRIES-1:0] parked_wait [2];

  assign read_push[ACTIVATION] = read_issue;
  assign read_push[HOST] = park_issue;

  assign read_row_ready[ACTIVATION] = read_valid[ACTIVATION][0] & ~read_drained[ACTIVATION];
  assign read_row_ready[HOST] = read_valid[HOST][0] & ~read_drained[HOST] & (read_started[HOST] | ~|parked_wait[0]);

  // Activation rows go ahead of host rows. A row moves only while the
  // spare port register is empty, so the port ready stays out of the stream
  // state.
  logic read_spare_valid;

  assign read_take[ACTIVATION] = ~read_spare_valid & read_row_ready[ACTIVATION];
  assign read_take[HOST] = ~read_spare_valid & ~read_row_ready[ACTIVATION] & read_row_ready[HOST];

  for (genvar source = 0; source < 2; source++) begin : reader
    logic [1:0] valid_after_pop;

    assign read_current[source] = read_started[source] ? read_address[source] : read_low[source][0];
    assign read_current_last[source] = read_started[source] ? read_rows_left[source] == 12'd0
                                                            : read_count[source][0] == 12'd1;
    assign read_pop[source] = read_accepted[source];
    assign valid_after_pop = read_pop[source] ? {1'b0, read_valid[source][1]} : read_valid[source];

    always_ff @(posedge clk) begin
      if (reset) begin
        read_valid[source] <= 2'b00;
        read_started[source] <= 1'b0;
        read_drained[source] <= 1'b0;
      end else begin
        read_valid[source] <= valid_after_pop;
        if (read_push[source]) begin
          if (!valid_after_pop[0]) begin
            read_valid[source][0] <= 1'b1;
          end else begin
            read_valid[source][1] <= 1'b1;
          end
        end
        if (read_pop[source]) begin
          read_started[source] <= 1'b0;
          read_drained[source] <= 1'b0;
        end else if (read_take[source]) begin
          read_started[source] <= ~read_current_last[source];
          read_drained[source] <= read_current_last[source];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_pop[source]) begin
        read_low[source][0] <= read_low[source][1];
        read_high[source][0] <= read_high[source][1];
        read_stride[source][0] <= read_stride[source][1];
        read_count[source][0] <= read_count[source][1];
      end
      if (read_push[source]) begin
        if (!valid_after_pop[0]) begin
          read_low[source][0] <= stream_low;
          read_high[source][0] <= stream_high;
          read_stride[source][0] <= stream_stride;
          read_count[source][0] <= stream_count;
        end else begin
          read_low[source][1] <= stream_low;
          read_high[source][1] <= stream_high;
          read_stride[source][1] <= stream_stride;
          read_count[source][1] <= stream_count;
        end
      end
      if (read_take[source]) begin
        read_address[source] <= read_current[source] + 20'(read_stride[source][0]);
        read_rows_left[source] <= (read_started[source] ? read_rows_left[source] : read_count[source][0] - 12'd1) - 12'd1;
      end
    end
  end

  logic host_head_after_pop;

  assign host_head_after_pop = read_pop[HOST] ? read_valid[HOST][1] : read_valid[HOST][0];

  always_ff @(posedge clk) begin
    parked_wait[0] <= parked_wait[0] & ~freed;
    parked_wait[1] <= parked_wait[1] & ~freed;
    if (read_pop[HOST]) begin
      parked_wait[0] <= parked_wait[1] & ~freed;
    end
    if (park_issue) begin
      if (!host_head_after_pop) begin
        parked_wait[0] <= overlap & ~freed;
      end else begin
        parked_wait[1] <= overlap & ~freed;
      end
    end
  end

  assign read_queue_full = read_valid[ACTIVATION][1];
  assign parked_full = read_valid[HOST][1];

  // WRITE HAZARD
  logic [3:0] read_overlap;

  for (genvar index = 0; index < 4; index++) begin : read_check
    assign read_overlap[index] = read_valid[index / 2][index % 2]
                               && stream_low <= read_high[index / 2][index % 2]
                               && read_low[index / 2][index % 2] <= stream_high;
  end

  assign write_hazard = |read_overlap;

  // UB READ PORT
  // The port register and a spare register form a two-entry buffer. Every
  // row taken is also written to the spare, so that the port ready only
  // decides whether the spare holds it. A stream leaves its queue in the
  // cycle after its last row is accepted.
  logic        read_port_load;
  logic        read_spare_load;
  logic        read_accept;
  logic [19:0] read_new_addr;
  logic        read_new_host;
  logic        read_new_last;
  logic [19:0] read_spare_addr;
  logic        read_spare_host;
  logic        read_spare_last;

  assign read_accept = ub_rd_valid & ub_rd_ready;
  assign read_port_load = ~ub_rd_valid | ub_rd_ready;
  assign read_spare_load = |read_take & ~(read_port_load & ~read_spare_valid);
  assign read_new_addr = read_take[ACTIVATION] ? read_current[ACTIVATION] : read_current[HOST];
  assign read_new_host = ~read_take[ACTIVATION];
  assign read_new_last = read_take[ACTIVATION] ? read_current_last[ACTIVATION] : read_current_last[HOST];

  always_ff @(posedge clk) begin
    if (reset) begin
      ub_rd_valid <= 1'b0;
      read_spare_valid <= 1'b0;
      read_accepted <= 2'b00;
    end else begin
      if (read_port_load) begin
        ub_rd_valid <= read_spare_valid | (|read_take);
      end
      read_spare_valid <= read_spare_load | (read_spare_valid & ~read_port_load);
      read_accepted[ACTIVATION] <= read_accept & ub_rd_last & ~ub_rd_host;
      read_accepted[HOST] <= read_accept & ub_rd_last & ub_rd_host;
    end
  end

  always_ff @(posedge clk) begin
    if (read_port_load) begin
      ub_rd_addr <= read_spare_valid ? read_spare_addr : read_new_addr;
      ub_rd_host <= read_spare_valid ? read_spare_host : read_new_host;
      ub_rd_last <= read_spare_valid ? read_spare_last : read_new_last;
    end
    if (|read_take) begin
      read_spare_addr <= read_new_addr;
      read_spare_host <= read_new_host;
      read_spare_last <= read_new_last;
    end
  end

  // WRITE STREAM QUEUE
  // The head leaves as its last row moves to the port, since the
  // scoreboard holds its range.
  logic [1:0]  write_valid;
  logic [19:0] write_low [2];
  logic [7:0]  write_stride [2];
  logic [11:0] write_count [2];
  logic [4:0]  write_tag [2];
  logic [1:0]  write_source;
  logic        write_started;
  logic [19:0] write_address;
  logic [11:0] write_rows_left;
  logic [19:0] write_current;
  logic        write_current_last;
  logic        write_spare_valid;
  logic        write_take;
  logic        write_pop;
  logic [1:0]  write_after_pop;

  assign write_take = ~write_spare_valid & write_valid[0];
  assign write_current = write_started ? write_address : write_low[0];
  assign write_current_last = write_started ? write_rows_left == 12'd0 : write_count[0] == 12'd1;
  assign write_pop = write_take & write_current_last;
  assign write_after_pop = write_pop ? {1'b0, write_valid[1]} : write_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 2'b00;
      write_started <= 1'b0;
    end else begin
      write_valid <= write_after_pop;
      if (write_issue) begin
        if (!write_after_pop[0]) begin
          write_valid[0] <= 1'b1;
        end else begin
          write_valid[1] <= 1'b1;
        end
      end
      if (write_take) begin
        write_started <= ~write_current_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_pop) begin
      write_low[0] <= write_low[1];
      write_stride[0] <= write_stride[1];
      write_count[0] <= write_count[1];
      write_tag[0] <= write_tag[1];
      write_source[0] <= write_source[1];
    end
    if (write_issue) begin
      if (!write_after_pop[0]) begin
        write_low[0] <= stream_low;
        write_stride[0] <= stream_stride;
        write_count[0] <= stream_count;
        write_tag[0] <= allocate_tag;
        write_source[0] <= write_host;
      end else begin
        write_low[1] <= stream_low;
        write_stride[1] <= stream_stride;
        write_count[1] <= stream_count;
        write_tag[1] <= allocate_tag;
        write_source[1] <= write_host;
      end
    end
    if (write_take) begin
      write_address <= write_current + 20'(write_stride[0]);
      write_rows_left <= (write_started ? write_rows_left : write_count[0] - 12'd1) - 12'd1;
    end
  end

  assign write_queue_full = write_valid[1];

  // UB WRITE PORT
  // Port and spare registers as on the read side. The scoreboard learns
  // that a stream is sent in the cycle after its last row is accepted.
  logic        write_port_load;
  logic        write_spare_load;
  logic [19:0] write_spare_addr;
  logic        write_spare_host;
  logic [4:0]  write_spare_tag;
  logic        write_spare_last;

  assign write_port_load = ~ub_wr_valid | ub_wr_ready;
  assign write_spare_load = write_take & ~(write_port_load & ~write_spare_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      ub_wr_valid <= 1'b0;
      write_spare_valid <= 1'b0;
      write_sent <= 1'b0;
    end else begin
      if (write_port_load) begin
        ub_wr_valid <= write_spare_valid | write_take;
      end
      write_spare_valid <= write_spare_load | (write_spare_valid & ~write_port_load);
      write_sent <= ub_wr_valid & ub_wr_ready & ub_wr_last;
    end
  end

  always_ff @(posedge clk) begin
    write_sent_tag <= ub_wr_tag;
    if (write_port_load) begin
      ub_wr_addr <= write_spare_valid ? write_spare_addr : write_current;
      ub_wr_host <= write_spare_valid ? write_spare_host : write_source[0];
      ub_wr_tag <= write_spare_valid ? write_spare_tag : write_tag[0];
      ub_wr_last <= write_spare_valid ? write_spare_last : write_current_last;
    end
    if (write_take) begin
      write_spare_addr <= write_current;
      write_spare_host <= write_source[0];
      write_spare_tag <= write_tag[0];
      write_spare_last <= write_current_last;
    end
  end

endmodule
