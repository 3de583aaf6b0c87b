// Matrix-unit sequencer with the weight FIFO of one 128x128 INT8 array.
module mxu_seq #(
  parameter int SCOREBOARD_ENTRIES = 32
) (
  // CLOCKS AND RESETS
  input  logic           clk,
  input  logic           rst_n,
  input  logic           csr_aresetn,
  output logic           csr_clk_phase,

  // SCAN
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,

  // INSTRUCTION LINK
  input  logic           inst_valid,
  output logic           inst_ready,
  input  logic [127:0]   inst_data,

  // WEIGHT REQUESTS AND STREAM
  output logic           wt_req_valid,
  input  logic           wt_req_ready,
  output logic [31:0]    wt_req_addr,
  input  logic           wt_valid,
  output logic           wt_ready,
  input  logic [511:0]   wt_data,
  input  logic           wt_last,

  // UNIFIED BUFFER
  output logic           ub_rd_valid,
  input  logic           ub_rd_ready,
  output logic [19:0]    ub_rd_addr,
  output logic           ub_rd_host,
  output logic           ub_rd_last,
  output logic           ub_wr_valid,
  input  logic           ub_wr_ready,
  output logic [19:0]    ub_wr_addr,
  output logic           ub_wr_host,
  output logic [4:0]     ub_wr_tag,
  output logic           ub_wr_last,
  input  logic           ub_done_valid,
  output logic           ub_done_ready,
  input  logic [4:0]     ub_done_tag,

  // ARRAY
  output logic [1023:0]  arr_wt_row,
  output logic           arr_wt_valid,
  output logic           arr_wt_start,
  output logic           arr_cmd_valid,
  input  logic           arr_cmd_ready,
  output logic [1:0]     arr_cmd_op,
  output logic [11:0]    arr_cmd_rows,
  output logic [11:0]    arr_cmd_acc_addr,
  output logic [3:0]     arr_cmd_flags,

  // AXI4-LITE
  input  logic           csr_awvalid,
  output logic           csr_awready,
  input  logic [11:0]    csr_awaddr,
  input  logic           csr_wvalid,
  output logic           csr_wready,
  input  logic [31:0]    csr_wdata,
  input  logic [3:0]     csr_wstrb,
  output logic           csr_bvalid,
  input  logic           csr_bready,
  output logic [1:0]     csr_bresp,
  input  logic           csr_arvalid,
  output logic           csr_arready,
  input  logic [11:0]    csr_araddr,
  output logic           csr_rvalid,
  input  logic           csr_rready,
  output logic [31:0]    csr_rdata,
  output logic [1:0]     csr_rresp,
  output logic           csr_irq
);

  // CLOCKS AND RESETS
  logic csr_clk;
  logic core_reset_n;
  logic core_reset;
  logic csr_reset_n;

  clock_divider u_clock_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .csr_aresetn   (csr_aresetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .csr_clk       (csr_clk),
    .csr_clk_phase (csr_clk_phase)
  );

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_csr_reset_sync (
    .clk         (csr_clk),
    .reset_in_n  (csr_aresetn),
    .scan_mode   (scan_mode),
    .reset_out_n (csr_reset_n)
  );

  assign core_reset = ~core_reset_n;

  // Chains are stitched in the layout; the RTL only reserves the pins.
  assign scan_out = 8'b0;

  // INSTRUCTION QUEUE AND DECODER
  logic         queue_ready;
  logic         head_valid;
  logic         head_ready;
  logic [127:0] head_data;
  logic [7:0]   queue_level;

  inst_queue u_inst_queue (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .inst_valid  (inst_valid),
    .inst_ready  (queue_ready),
    .inst_data   (inst_data),
    .head_valid  (head_valid),
    .head_ready  (head_ready),
    .head_data   (head_data),
    .level       (queue_level)
  );

  logic         record_valid;
  logic         record_ready;
  logic [2:0]   record_opcode;
  logic [3:0]   record_flags;
  logic         record_reuse;
  logic [11:0]  record_count;
  logic [19:0]  record_ub_base;
  logic [7:0]   record_stride;
  logic [19:0]  record_ub_end;
  logic [11:0]  record_acc_addr;
  logic [31:0]  record_wt_addr;
  logic         err_opcode;
  logic         err_count;
  logic         err_range;

  inst_decoder u_inst_decoder (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .instruction_valid (head_valid),
    .instruction_ready (head_ready),
    .instruction_data  (head_data),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_opcode     (record_opcode),
    .record_flags      (record_flags),
    .record_reuse      (record_reuse),
    .record_count      (record_count),
    .record_ub_base    (record_ub_base),
    .record_stride     (record_stride),
    .record_ub_end     (record_ub_end),
    .record_acc_addr   (record_acc_addr),
    .record_wt_addr    (record_wt_addr),
    .err_opcode        (err_opcode),
    .err_count         (err_count),
    .err_range         (err_range)
  );

  // ISSUE
  logic         pause;
  logic         request_push;
  logic [31:0]  request_address;
  logic [11:0]  request_tiles;
  logic         request_full;
  logic         tile_available;
  logic         shift_busy;
  logic         can_move;
  logic         shift_start;
  logic         command_valid;
  logic [1:0]   command_op;
  logic [11:0]  command_rows;
  logic [11:0]  command_acc_address;
  logic [3:0]   command_flags;
  logic         command_waiting;
  logic [19:0]  stream_low;
  logic [19:0]  stream_high;
  logic [7:0]   stream_stride;
  logic [11:0]  stream_count;
  logic         read_issue;
  logic         park_issue;
  logic         write_issue;
  logic         write_host;
  logic         read_hazard;
  logic         write_hazard;
  logic         scoreboard_full;
  logic         parked_full;
  logic         read_queue_full;
  logic         write_queue_full;
  logic         shadow_loaded;
  logic         active_valid;
  logic [3:0]   stall_cause;
  logic         err_reuse;
  logic         err_no_tile;
  logic         err_prefetch;
  logic         issued_increment;
  logic         busy_increment;
  logic         stalled_increment;
  logic         tiles_increment;

  issue_unit u_issue_unit (
    .clk                 (clk),
    .reset               (core_reset),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_opcode       (record_opcode),
    .record_flags        (record_flags),
    .record_reuse        (record_reuse),
    .record_count        (record_count),
    .record_ub_base      (record_ub_base),
    .record_stride       (record_stride),
    .record_ub_end       (record_ub_end),
    .record_acc_addr     (record_acc_addr),
    .record_wt_addr      (record_wt_addr),
    .pause               (pause),
    .request_push        (request_push),
    .request_address     (request_address),
    .request_tiles       (request_tiles),
    .request_full        (request_full),
    .tile_available      (tile_available),
    .shift_busy          (shift_busy),
    .can_move            (can_move),
    .shift_start         (shift_start),
    .command_valid       (command_valid),
    .command_op          (command_op),
    .command_rows        (command_rows),
    .command_acc_address (command_acc_address),
    .command_flags       (command_flags),
    .command_waiting     (command_waiting),
    .stream_low          (stream_low),
    .stream_high         (stream_high),
    .stream_stride       (stream_stride),
    .stream_count        (stream_count),
    .read_issue          (read_issue),
    .park_issue          (park_issue),
    .write_issue         (write_issue),
    .write_host          (write_host),
    .read_hazard         (read_hazard),
    .write_hazard        (write_hazard),
    .scoreboard_full     (scoreboard_full),
    .parked_full         (parked_full),
    .read_queue_full     (read_queue_full),
    .write_queue_full    (write_queue_full),
    .shadow_loaded       (shadow_loaded),
    .active_valid        (active_valid),
    .stall_cause         (stall_cause),
    .err_reuse           (err_reuse),
    .err_no_tile         (err_no_tile),
    .err_prefetch        (err_prefetch),
    .issued_increment    (issued_increment),
    .busy_increment      (busy_increment),
    .stalled_increment   (stalled_increment),
    .tiles_increment     (tiles_increment)
  );

  // UNIFIED BUFFER
  logic ub_rd_valid_raw;
  logic ub_wr_valid_raw;
  logic ub_done_ready_raw;
  logic err_tag;
  logic [5:0] scoreboard_used;

  ub_ctrl #(
    .SCOREBOARD_ENTRIES (SCOREBOARD_ENTRIES)
  ) u_ub_ctrl (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .stream_low       (stream_low),
    .stream_high      (stream_high),
    .stream_stride    (stream_stride),
    .stream_count     (stream_count),
    .read_issue       (read_issue),
    .park_issue       (park_issue),
    .write_issue      (write_issue),
    .write_host       (write_host),
    .read_hazard      (read_hazard),
    .write_hazard     (write_hazard),
    .scoreboard_full  (scoreboard_full),
    .parked_full      (parked_full),
    .read_queue_full  (read_queue_full),
    .write_queue_full (write_queue_full),
    .ub_rd_valid      (ub_rd_valid_raw),
    .ub_rd_ready      (ub_rd_ready),
    .ub_rd_addr       (ub_rd_addr),
    .ub_rd_host       (ub_rd_host),
    .ub_rd_last       (ub_rd_last),
    .ub_wr_valid      (ub_wr_valid_raw),
    .ub_wr_ready      (ub_wr_ready),
    .ub_wr_addr       (ub_wr_addr),
    .ub_wr_host       (ub_wr_host),
    .ub_wr_tag        (ub_wr_tag),
    .ub_wr_last       (ub_wr_last),
    .ub_done_valid    (ub_done_valid),
    .ub_done_ready    (ub_done_ready_raw),
    .ub_done_tag      (ub_done_tag),
    .err_tag          (err_tag),
    .entries_used     (scoreboard_used)
  );

  // WEIGHT FIFO AND ARRAY PORT
  logic          wt_ready_raw;
  logic          wt_req_valid_raw;
  logic [7:0]    slot_state;
  logic          row_valid;
  logic [1023:0] row_data;
  logic          err_wt_last;
  logic          arr_wt_valid_raw;
  logic          arr_wt_start_raw;
  logic          arr_cmd_valid_raw;
  logic          err_array;

  weight_fifo u_weight_fifo (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .wt_valid        (wt_valid),
    .wt_ready        (wt_ready_raw),
    .wt_data         (wt_data),
    .wt_last         (wt_last),
    .wt_req_valid    (wt_req_valid_raw),
    .wt_req_ready    (wt_req_ready),
    .wt_req_addr     (wt_req_addr),
    .request_push    (request_push),
    .request_address (request_address),
    .request_tiles   (request_tiles),
    .shift_start     (shift_start),
    .request_full    (request_full),
    .tile_available  (tile_available),
    .shift_busy      (shift_busy),
    .can_move        (can_move),
    .slot_state      (slot_state),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .err_wt_last     (err_wt_last)
  );

  array_out u_array_out (
    .clk                 (clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .row_valid           (row_valid),
    .row_data            (row_data),
    .shift_start         (shift_start),
    .command_valid       (command_valid),
    .command_op          (command_op),
    .command_rows        (command_rows),
    .command_acc_address (command_acc_address),
    .command_flags       (command_flags),
    .command_waiting     (command_waiting),
    .err_array           (err_array),
    .arr_wt_row          (arr_wt_row),
    .arr_wt_valid        (arr_wt_valid_raw),
    .arr_wt_start        (arr_wt_start_raw),
    .arr_cmd_valid       (arr_cmd_valid_raw),
    .arr_cmd_ready       (arr_cmd_ready),
    .arr_cmd_op          (arr_cmd_op),
    .arr_cmd_rows        (arr_cmd_rows),
    .arr_cmd_acc_addr    (arr_cmd_acc_addr),
    .arr_cmd_flags       (arr_cmd_flags)
  );

  // CORE HANDSHAKES HELD LOW IN RESET
  // The synchronizer output falls with the pin, so no port takes a transfer
  // in the cycle a core reset is asserted.
  assign inst_ready    = queue_ready & core_reset_n;
  assign wt_ready      = wt_ready_raw & core_reset_n;
  assign wt_req_valid  = wt_req_valid_raw & core_reset_n;
  assign ub_rd_valid   = ub_rd_valid_raw & core_reset_n;
  assign ub_wr_valid   = ub_wr_valid_raw & core_reset_n;
  assign ub_done_ready = ub_done_ready_raw & core_reset_n;
  assign arr_wt_valid  = arr_wt_valid_raw & core_reset_n;
  assign arr_wt_start  = arr_wt_start_raw & core_reset_n;
  assign arr_cmd_valid = arr_cmd_valid_raw & core_reset_n;

  // CONTROL AND STATUS
  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic        read_error;

  csr_axil u_csr_axil (
    .csr_clk       (csr_clk),
    .reset_n       (csr_reset_n),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  csr_regs u_csr_regs (
    .clk             (clk),
    .csr_clk         (csr_clk),
    .csr_clk_phase   (csr_clk_phase),
    .reset_n         (csr_reset_n),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .write_error     (write_error),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_error      (read_error),
    .error_event     ({err_array, err_tag, err_prefetch, err_wt_last, err_no_tile,
                       err_reuse, err_range, err_count, err_opcode}),
    .issued_event    (issued_increment),
    .busy_event      (busy_increment),
    .stalled_event   (stalled_increment),
    .tile_event      (tiles_increment),
    .queue_level     (queue_level),
    .scoreboard_used (scoreboard_used),
    .slot_state      (slot_state),
    .shadow_loaded   (shadow_loaded),
    .active_valid    (active_valid),
    .stall_cause     (stall_cause),
    .pause           (pause),
    .irq             (csr_irq)
  );

endmodule
