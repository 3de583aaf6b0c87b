`timescale 1ns/1ps

module mxu_seq_tb;
  import mxu_seq_tb_pkg::*;

  localparam int MAX_RECORDS = 1 << 17;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_ERROR      = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_ISSUED     = 12'h020;
  localparam logic [11:0] REG_BUSY       = 12'h024;
  localparam logic [11:0] REG_STALLED    = 12'h028;
  localparam logic [11:0] REG_TILES      = 12'h02C;
  localparam logic [31:0] ID_VALUE       = 32'h4A53_4551;

  localparam logic [8:0] ERR_WT_LAST = 9'h020;
  localparam logic [8:0] ERR_TAG     = 9'h080;
  localparam logic [8:0] ERR_ARRAY   = 9'h100;

  // SETTINGS
  string       test_name = "workload";
  string       case_path = "";
  real         period_ns = 1.15;
  logic [31:0] seed = 32'd1;
  logic [31:0] data_seed = 32'd0;
  longint      watchdog_cycles = 400000;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_aresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.15;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // BLOCK PORTS
  logic           csr_clk_phase;
  logic           scan_en = 1'b0;
  logic           scan_mode = 1'b0;
  logic [7:0]     scan_in = '0;
  logic [7:0]     scan_out;

  logic           inst_valid = 1'b0;
  logic           inst_ready;
  logic [127:0]   inst_data = '0;

  logic           wt_req_valid;
  logic           wt_req_ready;
  logic [31:0]    wt_req_addr;
  logic           wt_valid;
  logic           wt_ready;
  logic [511:0]   wt_data;
  logic           wt_last;

  logic           ub_rd_valid;
  logic           ub_rd_ready;
  logic [19:0]    ub_rd_addr;
  logic           ub_rd_host;
  logic           ub_rd_last;
  logic           ub_wr_valid;
  logic           ub_wr_ready;
  logic [19:0]    ub_wr_addr;
  logic           ub_wr_host;
  logic [4:0]     ub_wr_tag;
  logic           ub_wr_last;
  logic           ub_done_valid;
  logic           ub_done_ready;
  logic [4:0]     ub_done_tag;

  logic [1023:0]  arr_wt_row;
  logic           arr_wt_valid;
  logic           arr_wt_start;
  logic           arr_cmd_valid;
  logic           arr_cmd_ready;
  logic [1:0]     arr_cmd_op;
  logic [11:0]    arr_cmd_rows;
  logic [11:0]    arr_cmd_acc_addr;
  logic [3:0]     arr_cmd_flags;

  logic           csr_awvalid = 1'b0;
  logic           csr_awready;
  logic [11:0]    csr_awaddr = '0;
  logic           csr_wvalid = 1'b0;
  logic           csr_wready;
  logic [31:0]    csr_wdata = '0;
  logic [3:0]     csr_wstrb = '0;
  logic           csr_bvalid;
  logic           csr_bready = 1'b0;
  logic [1:0]     csr_bresp;
  logic           csr_arvalid = 1'b0;
  logic           csr_arready;
  logic [11:0]    csr_araddr = '0;
  logic           csr_rvalid;
  logic           csr_rready = 1'b0;
  logic [31:0]    csr_rdata;
  logic [1:0]     csr_rresp;
  logic           csr_irq;

  mxu_seq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .csr_aresetn      (csr_aresetn),
    .csr_clk_phase    (csr_clk_phase),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .inst_valid       (inst_valid),
    .inst_ready       (inst_ready),
    .inst_data        (inst_data),
    .wt_req_valid     (wt_req_valid),
    .wt_req_ready     (wt_req_ready),
    .wt_req_addr      (wt_req_addr),
    .wt_valid         (wt_valid),
    .wt_ready         (wt_ready),
    .wt_data          (wt_data),
    .wt_last          (wt_last),
    .ub_rd_valid      (ub_rd_valid),
    .ub_rd_ready      (ub_rd_ready),
    .ub_rd_addr       (ub_rd_addr),
    .ub_rd_host       (ub_rd_host),
    .ub_rd_last       (ub_rd_last),
    .ub_wr_valid      (ub_wr_valid),
    .ub_wr_ready      (ub_wr_ready),
    .ub_wr_addr       (ub_wr_addr),
    .ub_wr_host       (ub_wr_host),
    .ub_wr_tag        (ub_wr_tag),
    .ub_wr_last       (ub_wr_last),
    .ub_done_valid    (ub_done_valid),
    .ub_done_ready    (ub_done_ready),
    .ub_done_tag      (ub_done_tag),
    .arr_wt_row       (arr_wt_row),
    .arr_wt_valid     (arr_wt_valid),
    .arr_wt_start     (arr_wt_start),
    .arr_cmd_valid    (arr_cmd_valid),
    .arr_cmd_ready    (arr_cmd_ready),
    .arr_cmd_op       (arr_cmd_op),
    .arr_cmd_rows     (arr_cmd_rows),
    .arr_cmd_acc_addr (arr_cmd_acc_addr),
    .arr_cmd_flags    (arr_cmd_flags),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_awaddr       (csr_awaddr),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_araddr       (csr_araddr),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .csr_irq          (csr_irq)
  );

  // NEIGHBOR MODELS
  int unsigned latency_min = 10;
  int unsigned latency_max = 40;
  int unsigned bubble_pct = 0;
  int unsigned request_ready_pct = 100;
  int          early_last_tile = -1;
  int          missing_last_tile = -1;
  int unsigned read_ready_pct = 100;
  int unsigned write_ready_pct = 100;
  int unsigned done_min = 5;
  int unsigned done_max = 80;
  int unsigned done_earliest_pct = 0;
  logic        send_stray_done = 1'b0;
  logic        hold_array_ready = 1'b0;
  logic        drop_array_ready = 1'b0;

  logic        weights_idle;
  int unsigned tiles_delivered;
  int unsigned beat_in_tile;
  int unsigned requests_taken;
  logic        array_idle;
  logic        swap_seen;
  logic [11:0] swap_tile;
  int unsigned shifts_started;
  int unsigned shifts_done;
  int unsigned swaps;
  int unsigned swaps_on_time;
  int unsigned swaps_after_activate;
  logic        array_rule_broken;
  int          tile_load_max;
  int          shift_latency_max;
  int unsigned array_failures;
  logic        ub_idle;
  int unsigned stray_dones_sent;
  int unsigned earliest_dones;
  int unsigned ub_failures;

  weight_source u_weights (
    .clk               (clk),
    .rst_n             (rst_n),
    .seed              (seed),
    .data_seed         (data_seed),
    .latency_min       (latency_min),
    .latency_max       (latency_max),
    .bubble_pct        (bubble_pct),
    .request_ready_pct (request_ready_pct),
    .early_last_tile   (early_last_tile),
    .missing_last_tile (missing_last_tile),
    .wt_req_valid      (wt_req_valid),
    .wt_req_ready      (wt_req_ready),
    .wt_req_addr       (wt_req_addr),
    .wt_valid          (wt_valid),
    .wt_ready          (wt_ready),
    .wt_data           (wt_data),
    .wt_last           (wt_last),
    .idle              (weights_idle),
    .tiles_delivered   (tiles_delivered),
    .beat_in_tile      (beat_in_tile),
    .requests_taken    (requests_taken)
  );

  array_model u_array (
    .clk               (clk),
    .rst_n             (rst_n),
    .data_seed         (data_seed),
    .hold_ready        (hold_array_ready),
    .drop_ready        (drop_array_ready),
    .arr_wt_row        (arr_wt_row),
    .arr_wt_valid      (arr_wt_valid),
    .arr_wt_start      (arr_wt_start),
    .arr_cmd_valid     (arr_cmd_valid),
    .arr_cmd_ready     (arr_cmd_ready),
    .arr_cmd_op        (arr_cmd_op),
    .arr_cmd_rows      (arr_cmd_rows),
    .idle              (array_idle),
    .swap_seen         (swap_seen),
    .swap_tile         (swap_tile),
    .shifts_started    (shifts_started),
    .shifts_done       (shifts_done),
    .swaps             (swaps),
    .swaps_on_time     (swaps_on_time),
    .swaps_after_activate (swaps_after_activate),
    .rule_broken       (array_rule_broken),
    .tile_load_max     (tile_load_max),
    .shift_latency_max (shift_latency_max),
    .failures          (array_failures)
  );

  ub_model u_ub (
    .clk               (clk),
    .rst_n             (rst_n),
    .seed              (seed),
    .read_ready_pct    (read_ready_pct),
    .write_ready_pct   (write_ready_pct),
    .done_min          (done_min),
    .done_max          (done_max),
    .done_earliest_pct (done_earliest_pct),
    .send_stray_done   (send_stray_done),
    .ub_rd_valid       (ub_rd_valid),
    .ub_rd_ready       (ub_rd_ready),
    .ub_rd_addr        (ub_rd_addr),
    .ub_wr_valid       (ub_wr_valid),
    .ub_wr_ready       (ub_wr_ready),
    .ub_wr_addr        (ub_wr_addr),
    .ub_wr_tag         (ub_wr_tag),
    .ub_wr_last        (ub_wr_last),
    .ub_done_valid     (ub_done_valid),
    .ub_done_ready     (ub_done_ready),
    .ub_done_tag       (ub_done_tag),
    .idle              (ub_idle),
    .stray_dones_sent  (stray_dones_sent),
    .earliest_dones    (earliest_dones),
    .failures          (ub_failures)
  );

  // FAILURES
  int unsigned failure_count = 0;
  string       first_failure = "";
  longint      cycle = 0;

  task automatic fail(input string message);
    if (failure_count == 0) first_failure = message;
    failure_count = failure_count + 1;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    $error("%s", message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $finish;
    end
  end

  // CASE FILE
  logic [159:0] records[MAX_RECORDS];
  int           record_count = 0;
  logic [159:0] program_records[$];
  logic [20:0]  expected_activation_reads[$];
  logic [20:0]  expected_host_reads[$];
  logic [21:0]  expected_writes[$];
  logic [31:0]  expected_commands[$];
  logic [31:0]  expected_requests[$];
  logic [11:0]  expected_tiles[$];
  logic [8:0]   expected_error = '0;
  logic [31:0]  expected_issued = '0;
  logic         has_expected_error = 1'b0;
  logic         has_expected_issued = 1'b0;
  longint       command_log_start[$];
  int unsigned  command_log_rows[$];
  logic [1:0]   command_log_op[$];
  longint       read_cycle[int];        // UB row: cycle of its latest read
  longint       write_cycle[int];       // UB row: cycle of its latest write
  logic [4:0]   stream_tags[$];         // tag of each write stream, at its first row
  longint       stream_starts[$];
  logic [4:0]   done_tags[$];
  longint       done_cycles[$];

  task automatic load_case();
    int handle;
    handle = $fopen(case_path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s not found", case_path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < MAX_RECORDS; i++) records[i] = '1;
    $readmemh(case_path, records);
    record_count = -1;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      logic [31:0] kind;
      kind = records[i][159:128];
      if (kind == 32'h0) begin
        record_count = i;
        break;
      end
      if (kind > 32'h0B) begin
        fail($sformatf("case %s: record %0d has type 0x%0h", case_path, i, kind));
        return;
      end
    end
    if (record_count < 0) fail($sformatf("case %s has no end record", case_path));
  endtask

  // Expected lists of one pass through the case, from the start of the file.
  task automatic clear_expected();
    program_records.delete();
    expected_activation_reads.delete();
    expected_host_reads.delete();
    expected_writes.delete();
    expected_commands.delete();
    expected_requests.delete();
    expected_tiles.delete();
    has_expected_error = 1'b0;
    has_expected_issued = 1'b0;
    command_log_start.delete();
    command_log_rows.delete();
    command_log_op.delete();
    read_cycle.delete();
    write_cycle.delete();
  endtask

  task automatic load_expected();
    clear_expected();
    for (int i = 0; i < record_count; i++) begin
      logic [127:0] payload;
      payload = records[i][127:0];
      case (records[i][159:128])
        32'h01, 32'h0A, 32'h0B: program_records.push_back(records[i]);
        32'h02: expected_activation_reads.push_back(payload[20:0]);
        32'h03: expected_host_reads.push_back(payload[20:0]);
        32'h04: expected_writes.push_back(payload[21:0]);
        32'h05: expected_commands.push_back(payload[31:0] & 32'hFFFF_FFF3);
        32'h06: expected_requests.push_back(payload[31:0]);
        32'h07: expected_tiles.push_back(payload[11:0]);
        32'h08: begin
          expected_error = payload[8:0];
          has_expected_error = 1'b1;
        end
        32'h09: begin
          expected_issued = payload[31:0];
          has_expected_issued = 1'b1;
        end
        default: ;
      endcase
    end
  endtask

  // PORT MONITORS
  longint      swaps_checked = 0;
  logic        any_shift = 1'b0;
  logic        write_first = 1'b1;
  longint      shift_cycles[$];        // arr_wt_start of each shift since the core reset
  int          slots_freed = 0;
  int unsigned requests_raised = 0;
  logic        request_open = 1'b0;
  int          wt_ready_low_run = 0;
  int          wt_ready_low_max = 0;

  always @(posedge clk) begin
    if (ub_rd_valid === 1'b1 && ub_rd_ready === 1'b1) begin
      logic [20:0] seen;
      seen = {ub_rd_last, ub_rd_addr};
      read_cycle[int'(ub_rd_addr)] = cycle;
      if (ub_rd_host === 1'b1) begin
        if (expected_host_reads.size() == 0)
          fail($sformatf("unexpected host read of 0x%05h", ub_rd_addr));
        else if (seen !== expected_host_reads[0])
          fail($sformatf("host read 0x%05h last %b, expected 0x%05h last %b", ub_rd_addr, ub_rd_last,
                         expected_host_reads[0][19:0], expected_host_reads[0][20]));
        if (expected_host_reads.size() != 0) void'(expected_host_reads.pop_front());
      end else begin
        if (expected_activation_reads.size() == 0)
          fail($sformatf("unexpected activation read of 0x%05h", ub_rd_addr));
        else if (seen !== expected_activation_reads[0] || ub_rd_host !== 1'b0)
          fail($sformatf("activation read 0x%05h last %b, expected 0x%05h last %b", ub_rd_addr,
                         ub_rd_last, expected_activation_reads[0][19:0], expected_activation_reads[0][20]));
        if (expected_activation_reads.size() != 0) void'(expected_activation_reads.pop_front());
      end
    end

    if (ub_wr_valid === 1'b1 && ub_wr_ready === 1'b1) begin
      logic [21:0] seen;
      seen = {ub_wr_last, ub_wr_host, ub_wr_addr};
      write_cycle[int'(ub_wr_addr)] = cycle;
      if (write_first) begin
        stream_tags.push_back(ub_wr_tag);
        stream_starts.push_back(cycle);
      end
      write_first <= ub_wr_last === 1'b1;
      if (expected_writes.size() == 0)
        fail($sformatf("unexpected UB write of 0x%05h", ub_wr_addr));
      else if (seen !== expected_writes[0])
        fail($sformatf("UB write 0x%05h host %b last %b, expected 0x%05h host %b last %b", ub_wr_addr,
                       ub_wr_host, ub_wr_last, expected_writes[0][19:0], expected_writes[0][20],
                       expected_writes[0][21]));
      if (expected_writes.size() != 0) void'(expected_writes.pop_front());
    end

    if (!rst_n) write_first <= 1'b1;

    if (ub_done_valid === 1'b1 && ub_done_ready === 1'b1) begin
      done_tags.push_back(ub_done_tag);
      done_cycles.push_back(cycle);
    end

    if (arr_cmd_valid === 1'b1 && arr_cmd_ready === 1'b1) begin
      logic [31:0] seen;
      seen = {arr_cmd_flags, arr_cmd_acc_addr, arr_cmd_rows, 2'b00, arr_cmd_op};
      if (expected_commands.size() == 0)
        fail($sformatf("unexpected array command 0x%08h", seen));
      else if (seen !== expected_commands[0])
        fail($sformatf("array command 0x%08h (op %0d rows %0d acc 0x%03h flags 0x%h), expected 0x%08h",
                       seen, arr_cmd_op, arr_cmd_rows, arr_cmd_acc_addr, arr_cmd_flags,
                       expected_commands[0]));
      if (expected_commands.size() != 0) void'(expected_commands.pop_front());
      command_log_start.push_back(cycle);
      command_log_rows.push_back(arr_cmd_rows);
      command_log_op.push_back(arr_cmd_op);
    end

    if (wt_req_valid === 1'b1 && wt_req_ready === 1'b1) begin
      if (expected_requests.size() == 0)
        fail($sformatf("unexpected weight request 0x%08h", wt_req_addr));
      else if (wt_req_addr !== expected_requests[0])
        fail($sformatf("weight request 0x%08h, expected 0x%08h", wt_req_addr, expected_requests[0]));
      if (expected_requests.size() != 0) void'(expected_requests.pop_front());
    end

    // swap_seen is registered by the array model, so this is the swap of the previous cycle. Once
    // the array has refused a command, the shadow weights may hold any rows until the core reset.
    if (swap_seen === 1'b1 && rst_n === 1'b1 && !array_rule_broken) begin
      if (expected_tiles.size() == 0)
        fail($sformatf("unexpected swap of tile %0d", swap_tile));
      else if (swap_tile !== expected_tiles[0])
        fail($sformatf("swap of tile %0d, expected tile %0d", swap_tile, expected_tiles[0]));
      if (expected_tiles.size() != 0) void'(expected_tiles.pop_front());
      swaps_checked <= swaps_checked + 1;
    end

    if (arr_wt_start === 1'b1) any_shift <= 1'b1;
  end

  // RESET AND FOUR-STATE CHECKS
  int  core_release_edges = 0;
  int  csr_release_edges = 0;
  int  power_up_edges = 0;
  int  both_reset_edges = 8;
  logic last_phase = 1'b0;
  logic core_window;
  logic csr_window;

  assign core_window = !rst_n || core_release_edges < 2;
  assign csr_window = !csr_aresetn || csr_release_edges < 2;

  always @(posedge clk) begin
    logic [7:0] core_handshakes;
    logic [4:0] csr_handshakes;
    core_handshakes = {inst_ready, wt_req_valid, wt_ready, ub_rd_valid, ub_wr_valid, ub_done_ready,
                       arr_wt_valid, arr_cmd_valid};
    csr_handshakes = {csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid};

    if (power_up_edges < 3) begin
      power_up_edges <= power_up_edges + 1;
    end else begin
      if (core_window) begin
        if (core_handshakes !== 8'h00)
          fail($sformatf("core valid/ready outputs 0b%b in reset (inst_ready, wt_req_valid, wt_ready, ub_rd_valid, ub_wr_valid, ub_done_ready, arr_wt_valid, arr_cmd_valid)",
                         core_handshakes));
      end else begin
        if ($isunknown({core_handshakes, arr_wt_start, csr_clk_phase}))
          fail("unknown core control output after reset");
        if (ub_done_ready !== 1'b1)
          fail("ub_done_ready low outside reset");
      end
      if (csr_window) begin
        if (csr_handshakes !== 5'h00)
          fail($sformatf("csr valid/ready outputs 0b%b in reset (awready, wready, bvalid, arready, rvalid)",
                         csr_handshakes));
      end else if ($isunknown({csr_handshakes, csr_irq})) begin
        fail("unknown csr output after reset");
      end
      if ((rst_n || csr_aresetn) && both_reset_edges >= 8 && csr_clk_phase === last_phase)
        fail("csr_clk_phase did not alternate");
    end

    if (!csr_aresetn) csr_release_edges <= 0;
    else if (csr_clk_phase === 1'b1 && csr_release_edges < 2) csr_release_edges <= csr_release_edges + 1;
    if (!rst_n && !csr_aresetn) both_reset_edges <= 0;
    else if (both_reset_edges < 8) both_reset_edges <= both_reset_edges + 1;
    last_phase <= csr_clk_phase;
  end

  // Cleared asynchronously, so that a reset pulse between two edges opens the window too.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_release_edges <= 0;
    else if (core_release_edges < 2) core_release_edges <= core_release_edges + 1;
  end

  // QUIET DETECTION
  int quiet_cycles = 0;

  always @(posedge clk) begin
    if (inst_valid === 1'b0 && ub_rd_valid === 1'b0 && ub_wr_valid === 1'b0 && arr_cmd_valid === 1'b0 &&
        wt_req_valid === 1'b0 && arr_wt_valid === 1'b0 && arr_wt_start === 1'b0 && array_idle &&
        ub_idle && weights_idle && rst_n)
      quiet_cycles <= quiet_cycles + 1;
    else
      quiet_cycles <= 0;
  end

  // SLOTS, FILL STALLS AND HANGS
  // A shift frees its slot after the edge that reads its last row, the end of S+128, so a request
  // raised in cycle C may count every shift with S+129 <= C.
  always @(posedge clk) begin
    if (!rst_n) begin
      shift_cycles.delete();
      slots_freed = 0;
      requests_raised = 0;
      request_open = 1'b0;
    end else begin
      if (arr_wt_start === 1'b1) shift_cycles.push_back(cycle);
      while (slots_freed < shift_cycles.size() && shift_cycles[slots_freed] + 129 <= cycle)
        slots_freed = slots_freed + 1;
      if (wt_req_valid === 1'b1 && !request_open) begin
        requests_raised = requests_raised + 1;
        if (requests_raised > 4 + slots_freed)
          fail($sformatf("weight request %0d raised with %0d slots freed by shifts: no slot is free",
                         requests_raised, slots_freed));
      end
      request_open = wt_req_valid === 1'b1 && wt_req_ready !== 1'b1;
    end

    if (core_window || wt_ready !== 1'b0) begin
      wt_ready_low_run = 0;
    end else begin
      wt_ready_low_run = wt_ready_low_run + 1;
      if (wt_ready_low_run > wt_ready_low_max) wt_ready_low_max = wt_ready_low_run;
      if (wt_ready_low_run == 129) fail("wt_ready low for more than 128 cycles");
    end
  end

  // Every stall of the block ends by itself, since the neighbor models keep their rules. A run in
  // which nothing moves while work is still expected has hung, and fails long before the watchdog.
  localparam int HANG_CYCLES = 3000;
  int still_cycles = 0;

  always @(posedge clk) begin
    logic moved;
    logic waiting;
    moved = (inst_valid === 1'b1 && inst_ready === 1'b1) || (wt_req_valid === 1'b1 && wt_req_ready === 1'b1) ||
            (wt_valid === 1'b1 && wt_ready === 1'b1) || (ub_rd_valid === 1'b1 && ub_rd_ready === 1'b1) ||
            (ub_wr_valid === 1'b1 && ub_wr_ready === 1'b1) || (ub_done_valid === 1'b1 && ub_done_ready === 1'b1) ||
            (arr_cmd_valid === 1'b1 && arr_cmd_ready === 1'b1) || arr_wt_valid === 1'b1 || arr_wt_start === 1'b1 ||
            !array_idle;
    waiting = inst_valid === 1'b1 || expected_activation_reads.size() != 0 || expected_host_reads.size() != 0 ||
              expected_writes.size() != 0 || expected_commands.size() != 0 || expected_requests.size() != 0 ||
              expected_tiles.size() != 0;
    if (!rst_n || moved || !waiting) begin
      still_cycles <= 0;
    end else begin
      still_cycles <= still_cycles + 1;
      if (still_cycles == HANG_CYCLES) begin
        fail($sformatf("hang: no transfer for %0d cycles with %0d requests, %0d commands, %0d reads, %0d writes and %0d swaps still expected",
                       HANG_CYCLES, expected_requests.size(), expected_commands.size(),
                       expected_activation_reads.size() + expected_host_reads.size(), expected_writes.size(),
                       expected_tiles.size()));
        $finish;
      end
    end
  end

  // AXI4-LITE MASTER
  // It runs on clk and acts only at the edges that end a csr_clk_phase cycle. Its outputs change at
  // the falling edge of clk, so that the block's gated csr_clk never samples them as they move.
  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [3:0]  aw_delay;
    logic [3:0]  w_delay;
    int          ticket;
  } write_request_t;

  typedef struct packed {
    logic [11:0] addr;
    logic [3:0]  ar_delay;
    int          ticket;
  } read_request_t;

  localparam int IDLE = 0;
  localparam int ADDRESS = 1;
  localparam int RESPONSE = 2;

  write_request_t write_queue[$];
  read_request_t  read_queue[$];
  int             writes_posted = 0;
  int             reads_posted = 0;
  logic [1:0]     write_response[int];
  longint         write_accept_edge[int];
  logic [31:0]    read_data[int];
  logic [1:0]     read_response[int];
  longint         read_accept_edge[int];
  logic           write_finished[int];
  logic           read_finished[int];

  int             write_state = IDLE;
  int             read_state = IDLE;
  write_request_t write_current;
  read_request_t  read_current;
  logic           aw_taken = 1'b0;
  logic           w_taken = 1'b0;
  int             aw_wait = 0;
  int             w_wait = 0;
  int             ar_wait = 0;
  longint         csr_edge = 0;
  int unsigned    response_ready_pct = 100;
  logic [31:0]    axi_random = 32'h0;

  logic           awvalid_next = 1'b0;
  logic           wvalid_next = 1'b0;
  logic           bready_next = 1'b0;
  logic           arvalid_next = 1'b0;
  logic           rready_next = 1'b0;
  logic [11:0]    awaddr_next = '0;
  logic [31:0]    wdata_next = '0;
  logic [3:0]     wstrb_next = '0;
  logic [11:0]    araddr_next = '0;

  always @(posedge clk) begin
    logic [31:0] state;
    state = axi_random;

    // Requests cut by a reset lose their response; held ones wait for the release.
    if (!csr_aresetn) begin
      if (write_state == RESPONSE || (write_state == ADDRESS && (aw_taken || w_taken))) begin
        write_response[write_current.ticket] = 2'b11;
        write_accept_edge[write_current.ticket] = -1;
        write_finished[write_current.ticket] = 1'b1;
        write_state = IDLE;
        awvalid_next <= 1'b0;
        wvalid_next <= 1'b0;
        bready_next <= 1'b0;
      end
      if (read_state == RESPONSE) begin
        read_data[read_current.ticket] = '0;
        read_response[read_current.ticket] = 2'b11;
        read_accept_edge[read_current.ticket] = -1;
        read_finished[read_current.ticket] = 1'b1;
        read_state = IDLE;
        rready_next <= 1'b0;
      end
    end

    if (csr_clk_phase === 1'b1) begin
      // WRITE CHANNELS
      case (write_state)
        IDLE: begin
          if (write_queue.size() != 0) begin
            write_current = write_queue.pop_front();
            aw_taken = 1'b0;
            w_taken = 1'b0;
            aw_wait = write_current.aw_delay;
            w_wait = write_current.w_delay;
            awaddr_next <= write_current.addr;
            wdata_next <= write_current.data;
            wstrb_next <= write_current.strb;
            write_state = ADDRESS;
          end
        end
        ADDRESS: begin
          if (csr_awvalid === 1'b1 && csr_awready === 1'b1) aw_taken = 1'b1;
          if (csr_wvalid === 1'b1 && csr_wready === 1'b1) w_taken = 1'b1;
          if (aw_taken && w_taken) begin
            write_accept_edge[write_current.ticket] = csr_edge;
            write_state = RESPONSE;
          end
        end
        RESPONSE: begin
          if (csr_bvalid === 1'b1 && csr_bready === 1'b1) begin
            write_response[write_current.ticket] = csr_bresp;
            write_finished[write_current.ticket] = 1'b1;
            write_state = IDLE;
          end
        end
        default: ;
      endcase
      if (write_state == ADDRESS) begin
        awvalid_next <= !aw_taken && aw_wait == 0;
        wvalid_next <= !w_taken && w_wait == 0;
        if (aw_wait > 0) aw_wait = aw_wait - 1;
        if (w_wait > 0) w_wait = w_wait - 1;
      end else begin
        awvalid_next <= 1'b0;
        wvalid_next <= 1'b0;
      end
      bready_next <= (write_state == RESPONSE) && draw(state, 0, 99) < response_ready_pct;

      // READ CHANNELS
      case (read_state)
        IDLE: begin
          if (read_queue.size() != 0) begin
            read_current = read_queue.pop_front();
            ar_wait = read_current.ar_delay;
            araddr_next <= read_current.addr;
            read_state = ADDRESS;
          end
        end
        ADDRESS: begin
          if (csr_arvalid === 1'b1 && csr_arready === 1'b1) begin
            read_accept_edge[read_current.ticket] = csr_edge;
            read_state = RESPONSE;
          end
        end
        RESPONSE: begin
          if (csr_rvalid === 1'b1 && csr_rready === 1'b1) begin
            read_data[read_current.ticket] = csr_rdata;
            read_response[read_current.ticket] = csr_rresp;
            read_finished[read_current.ticket] = 1'b1;
            read_state = IDLE;
          end
        end
        default: ;
      endcase
      if (read_state == ADDRESS) begin
        arvalid_next <= ar_wait == 0;
        if (ar_wait > 0) ar_wait = ar_wait - 1;
      end else begin
        arvalid_next <= 1'b0;
      end
      rready_next <= (read_state == RESPONSE) && draw(state, 0, 99) < response_ready_pct;

      csr_edge <= csr_edge + 1;
    end
    axi_random <= state;
  end

  // INPUT DRIVE
  logic         inst_valid_next = 1'b0;
  logic [127:0] inst_data_next = '0;

  always @(negedge clk) begin
    inst_valid <= inst_valid_next;
    inst_data <= inst_data_next;
    csr_awvalid <= awvalid_next;
    csr_awaddr <= awaddr_next;
    csr_wvalid <= wvalid_next;
    csr_wdata <= wdata_next;
    csr_wstrb <= wstrb_next;
    csr_bready <= bready_next;
    csr_arvalid <= arvalid_next;
    csr_araddr <= araddr_next;
    csr_rready <= rready_next;
  end

  // CSR ACCESS TASKS
  logic axi_random_delays = 1'b0;

  // Callers post at a falling edge, so that the engines see a request at one defined edge.
  task automatic post_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int aw_delay, input int w_delay, output int ticket);
    write_request_t request;
    ticket = writes_posted;
    writes_posted = writes_posted + 1;
    write_finished[ticket] = 1'b0;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.aw_delay = 4'(aw_delay);
    request.w_delay = 4'(w_delay);
    request.ticket = ticket;
    write_queue.push_back(request);
  endtask

  task automatic post_read(input logic [11:0] addr, input int ar_delay, output int ticket);
    read_request_t request;
    ticket = reads_posted;
    reads_posted = reads_posted + 1;
    read_finished[ticket] = 1'b0;
    request.addr = addr;
    request.ar_delay = 4'(ar_delay);
    request.ticket = ticket;
    read_queue.push_back(request);
  endtask

  task automatic csr_write_timed(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 input int aw_delay, input int w_delay, output logic [1:0] response);
    int ticket;
    @(negedge clk);
    post_write(addr, data, strb, aw_delay, w_delay, ticket);
    while (write_finished[ticket] !== 1'b1) @(posedge clk);
    response = write_response[ticket];
  endtask

  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] response;
    logic [31:0] state;
    int aw_delay;
    int w_delay;
    state = seed ^ 32'(writes_posted * 7919);
    aw_delay = axi_random_delays ? draw(state, 0, 3) : 0;
    w_delay = axi_random_delays ? draw(state, 0, 3) : 0;
    csr_write_timed(addr, data, 4'hF, aw_delay, w_delay, response);
    if (response !== 2'b00)
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d", data, addr, response));
  endtask

  task automatic csr_read_response(input logic [11:0] addr, output logic [31:0] data,
                                   output logic [1:0] response);
    int ticket;
    logic [31:0] state;
    state = seed ^ 32'(reads_posted * 104729);
    @(negedge clk);
    post_read(addr, axi_random_delays ? draw(state, 0, 3) : 0, ticket);
    while (read_finished[ticket] !== 1'b1) @(posedge clk);
    data = read_data[ticket];
    response = read_response[ticket];
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] response;
    csr_read_response(addr, data, response);
    if (response !== 2'b00) fail($sformatf("read of 0x%03h answered %0d", addr, response));
  endtask

  task automatic csr_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    csr_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, data, value, mask));
  endtask

  task automatic wait_csr_edges(input int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge clk);
      if (csr_clk_phase === 1'b1) seen = seen + 1;
    end
  endtask

  // INSTRUCTION DRIVER
  logic        driver_stop = 1'b0;
  logic        driver_running = 1'b0;
  int          driver_next = 0;
  int unsigned gap_pct = 0;
  longint      last_idle_wait_end = 0;
  logic [31:0] driver_random = 32'h0;

  function automatic logic [127:0] make_instruction(input logic [3:0] opcode, input logic [3:0] flags,
                                                    input logic reuse, input logic [11:0] count,
                                                    input logic [19:0] ub_base, input logic [7:0] stride,
                                                    input logic [11:0] acc_addr, input logic [31:0] wt_addr);
    logic [127:0] data;
    data = '0;
    data[3:0] = opcode;
    data[7:4] = flags;
    data[8] = reuse;
    data[27:16] = count;
    data[51:32] = ub_base;
    data[59:52] = stride;
    data[75:64] = acc_addr;
    data[127:96] = wt_addr;
    return data;
  endfunction

  task automatic push_instruction(input logic [127:0] data);
    inst_valid_next <= 1'b1;
    inst_data_next <= data;
    do @(posedge clk); while (!(inst_valid === 1'b1 && inst_ready === 1'b1 && rst_n === 1'b1));
    inst_valid_next <= 1'b0;
  endtask

  task automatic wait_idle(input longint timeout, output logic reached);
    longint start;
    logic [31:0] status;
    start = cycle;
    reached = 1'b0;
    while (!reached) begin
      @(posedge clk);
      if (quiet_cycles >= 32) begin
        csr_read(REG_STATUS, status);
        if (status[13:0] == 14'h0 && quiet_cycles >= 32) reached = 1'b1;
      end
      if (!reached && cycle - start > timeout) return;
      if (driver_stop) return;
    end
  endtask

  // Runs the program records from index first; stops early, between instructions, on driver_stop.
  task automatic run_program(input int first);
    logic reached;
    driver_running = 1'b1;
    @(posedge clk);
    for (int i = first; i < program_records.size(); i++) begin
      logic [31:0]  kind;
      logic [127:0] payload;
      if (driver_stop) begin
        driver_next = i;
        driver_running = 1'b0;
        return;
      end
      kind = program_records[i][159:128];
      payload = program_records[i][127:0];
      case (kind)
        32'h01: begin
          if (gap_pct != 0 && draw(driver_random, 0, 99) < gap_pct)
            repeat (draw(driver_random, 1, 8)) @(posedge clk);
          push_instruction(payload);
        end
        32'h0A: begin
          for (longint n = 0; n < longint'(payload[31:0]) && !driver_stop; n++) @(posedge clk);
        end
        32'h0B: begin
          wait_idle(longint'(payload[31:0]), reached);
          if (!reached && !driver_stop)
            fail($sformatf("program record %0d: not idle within %0d cycles", i, payload[31:0]));
          last_idle_wait_end = cycle;
        end
        default: ;
      endcase
    end
    driver_next = program_records.size();
    driver_running = 1'b0;
  endtask

  function automatic int first_instruction();
    for (int i = 0; i < program_records.size(); i++)
      if (program_records[i][159:128] == 32'h01) return i;
    return -1;
  endfunction

  // CASE CHECKS
  logic [31:0] issued_before = '0;

  task automatic start_counts();
    csr_read(REG_ISSUED, issued_before);
  endtask

  // An idle block holds each delivered tile that has not shifted as a full slot, in ring order from the
  // shift pointer, and the shadow and active flags follow the shifts and swaps since the core reset.
  task automatic check_idle_status(input string what);
    logic [31:0] value;
    logic [31:0] expected;
    csr_read(REG_STATUS, value);
    expected = '0;
    if (requests_taken < shifts_started || requests_taken - shifts_started > 4) begin
      fail($sformatf("%s: %0d tiles requested and %0d shifted when idle", what, requests_taken, shifts_started));
      return;
    end
    for (int unsigned k = shifts_started; k < requests_taken; k++) expected[14 + 2 * (k % 4) +: 2] = 2'd2;
    expected[22] = shifts_started > swaps;
    expected[23] = swaps != 0;
    if (value !== expected)
      fail($sformatf("%s: STATUS 0x%08h when idle, expected 0x%08h (%0d requests, %0d shifts, %0d swaps)", what,
                     value, expected, requests_taken, shifts_started, swaps));
  endtask

  task automatic finish_pass(input string what, input logic check_error, input logic check_issued,
                             input logic [8:0] extra_error);
    logic reached;
    logic [31:0] value;
    while (driver_running) @(posedge clk);
    wait_idle(watchdog_cycles, reached);
    if (!reached) fail($sformatf("%s: block not idle at the end of the case", what));
    else check_idle_status(what);
    if (expected_activation_reads.size() != 0)
      fail($sformatf("%s: %0d activation reads missing", what, expected_activation_reads.size()));
    if (expected_host_reads.size() != 0)
      fail($sformatf("%s: %0d host reads missing", what, expected_host_reads.size()));
    if (expected_writes.size() != 0)
      fail($sformatf("%s: %0d UB writes missing", what, expected_writes.size()));
    if (expected_commands.size() != 0)
      fail($sformatf("%s: %0d array commands missing", what, expected_commands.size()));
    if (expected_requests.size() != 0)
      fail($sformatf("%s: %0d weight requests missing", what, expected_requests.size()));
    if (expected_tiles.size() != 0)
      fail($sformatf("%s: %0d tile swaps missing", what, expected_tiles.size()));
    if (check_error) begin
      logic [8:0] injected;
      injected = extra_error;
      if ((early_last_tile >= 0 && int'(tiles_delivered) > early_last_tile) ||
          (missing_last_tile >= 0 && int'(tiles_delivered) > missing_last_tile))
        injected = injected | ERR_WT_LAST;
      if (!has_expected_error) fail($sformatf("%s: case has no ERROR record", what));
      csr_expect(REG_ERROR, 32'h1FF, {23'h0, expected_error | injected}, $sformatf("%s: ERROR", what));
    end
    if (check_issued) begin
      if (!has_expected_issued) fail($sformatf("%s: case has no ISSUED record", what));
      csr_read(REG_ISSUED, value);
      if (value - issued_before !== expected_issued)
        fail($sformatf("%s: ISSUED grew by %0d, expected %0d", what, value - issued_before, expected_issued));
    end
  endtask

  task automatic run_case(input string what, input logic [8:0] extra_error);
    load_expected();
    start_counts();
    driver_stop = 1'b0;
    run_program(0);
    finish_pass(what, 1'b1, 1'b1, extra_error);
  endtask

  // RESETS
  task automatic power_up();
    rst_n = 1'b0;
    csr_aresetn = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    csr_aresetn = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  task automatic release_between_edges(input logic core, input logic csr);
    @(posedge clk);
    #(period_ns * 0.3);
    if (core) rst_n = 1'b1;
    if (csr) csr_aresetn = 1'b1;
  endtask

  // Waits until the weight stream is inside a tile and the array has had a command.
  task automatic wait_mid_traffic();
    longint start;
    start = cycle;
    do @(posedge clk);
    while (!((beat_in_tile >= 75 && command_log_start.size() != 0) || cycle - start > 6000 ||
             (!driver_running && quiet_cycles > 8)));
    $display("reset in mid-traffic at cycle %0d: tile %0d beat %0d, %0d array commands", cycle,
             tiles_delivered, beat_in_tile, command_log_start.size());
  endtask

  // Offers read and write held through the coming csr reset; they start at one csr edge.
  int held_read_ticket;
  int held_write_ticket;

  task automatic start_held_access(input logic [11:0] read_addr);
    while (!(write_state == IDLE && read_state == IDLE && write_queue.size() == 0 && read_queue.size() == 0)) @(posedge clk);
    @(negedge clk);
    post_write(REG_ID, 32'hFFFF_FFFF, 4'hF, 0, 0, held_write_ticket);
    post_read(read_addr, 0, held_read_ticket);
    do @(posedge clk);
    while (!(write_state == ADDRESS && read_state == ADDRESS && write_current.ticket == held_write_ticket &&
             read_current.ticket == held_read_ticket));
  endtask

  task automatic check_held_access(input logic [31:0] expected_read, input longint release_edge);
    while (!(write_finished[held_write_ticket] == 1'b1 && read_finished[held_read_ticket] == 1'b1)) @(posedge clk);
    if (read_response[held_read_ticket] !== 2'b00 || read_data[held_read_ticket] !== expected_read)
      fail($sformatf("read held through the csr reset: 0x%08h response %0d, expected 0x%08h",
                     read_data[held_read_ticket], read_response[held_read_ticket], expected_read));
    if (write_response[held_write_ticket] !== 2'b00)
      fail($sformatf("write held through the csr reset answered %0d", write_response[held_write_ticket]));
    // The third csr_clk edge after the release is the first that can take a transfer.
    $display("held read taken at csr_clk edge %0d after the release, held write at edge %0d",
             read_accept_edge[held_read_ticket] - release_edge + 1,
             write_accept_edge[held_write_ticket] - release_edge + 1);
    if (read_accept_edge[held_read_ticket] - release_edge + 1 > 5)
      fail("read held through the csr reset taken late");
  endtask

  task automatic take_held_instruction();
    longint start;
    start = cycle;
    do @(posedge clk); while (!(inst_valid === 1'b1 && inst_ready === 1'b1));
    inst_valid_next <= 1'b0;
    $display("held instruction taken at clk edge %0d after the core reset release", cycle - start + 1);
    if (cycle - start + 1 > 6) fail("instruction held through the core reset taken late");
  endtask

  task automatic run_reset_test(input logic reset_core, input logic reset_csr);
    int first;
    longint release_edge;
    logic [31:0] value;
    logic [31:0] issued_mid_traffic;

    // a register written before the reset
    csr_write(REG_IRQ_ENABLE, 32'h15A);
    csr_expect(REG_IRQ_ENABLE, 32'h1FF, 32'h15A, "IRQ_ENABLE before the reset");

    load_expected();
    start_counts();
    first = first_instruction();
    if (first < 0) begin
      fail("case has no instruction");
      return;
    end
    driver_stop = 1'b0;
    fork
      run_program(0);
    join_none
    wait_mid_traffic();

    if (reset_core) begin
      driver_stop = 1'b1;
      while (driver_running) @(posedge clk);
      csr_read(REG_ISSUED, issued_mid_traffic);
    end
    if (reset_csr) start_held_access(REG_IRQ_ENABLE);
    else @(posedge clk);
    if (reset_core) begin
      inst_valid_next <= 1'b1;
      inst_data_next <= program_records[first][127:0];
    end

    // Asserted after the falling edge that raised the held valids, before the next rising edge.
    #(period_ns * 0.75);
    if (reset_core) rst_n = 1'b0;
    if (reset_csr) csr_aresetn = 1'b0;
    if (reset_core) load_expected();
    repeat (24) @(posedge clk);

    if (reset_core && !reset_csr) begin
      csr_expect(REG_IRQ_ENABLE, 32'h1FF, 32'h15A, "IRQ_ENABLE during the core reset");
      csr_write(REG_ERROR, 32'h1FF);
      csr_expect(REG_ERROR, 32'h1FF, 32'h0, "ERROR cleared during the core reset");
      start_counts();
      if (issued_before < issued_mid_traffic)
        fail($sformatf("ISSUED fell from %0d to %0d in the core reset", issued_mid_traffic, issued_before));
    end

    if (reset_csr) begin
      release_between_edges(1'b0, 1'b1);
      release_edge = csr_edge;
      check_held_access(32'h0, release_edge);
      csr_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL after the csr reset");
      csr_expect(REG_IRQ_ENABLE, 32'h1FF, 32'h0, "IRQ_ENABLE after the csr reset");
      if (reset_core) begin
        csr_expect(REG_ERROR, 32'h1FF, 32'h0, "ERROR after both resets");
        start_counts();
      end
    end

    if (reset_core) begin
      release_between_edges(1'b1, 1'b0);
      take_held_instruction();
      driver_stop = 1'b0;
      run_program(first + 1);
      finish_pass("replay after the reset", 1'b1, 1'b1, 9'h0);
      if (!reset_csr) csr_expect(REG_IRQ_ENABLE, 32'h1FF, 32'h15A, "IRQ_ENABLE after the core reset");
    end else begin
      // The core ran through the csr reset, so the counts split at it.
      finish_pass("case through the csr reset", 1'b0, 1'b0, 9'h0);
      csr_read(REG_ERROR, value);
      if ((value[8:0] & ~expected_error) != 9'h0)
        fail($sformatf("ERROR 0x%03h has bits the case does not set (0x%03h)", value[8:0], expected_error));
      csr_read(REG_ISSUED, value);
      if (value > expected_issued)
        fail($sformatf("ISSUED %0d after the csr reset exceeds the case's %0d", value, expected_issued));
    end
  endtask

  // CORE RESET PULSES WITH A COMMAND ON ITS WAY
  // A reset pulse of one cycle holds the core in reset for the synchronizer's two edges. It is placed
  // 5, 4 and 3 cycles before an activate would reach the port, with the command still in the delay
  // line, and nothing of the activate may come out afterwards.
  task automatic run_reset_pulses();
    logic [127:0] activate;
    int delay;
    logic [31:0] error_before;

    csr_read(REG_ERROR, error_before);
    activate = make_instruction(4'd4, 4'h6, 1'b0, 12'd4, 20'h0E000, 8'd1, 12'h040, 32'h0);

    // the activate's delay from its instruction to the port
    clear_expected();
    expect_stream(4'd4, 20'h0E000, 4, 12'h040);
    expected_commands[0][31:28] = 4'h6;
    @(posedge clk);
    push_instruction(activate);
    delay = 0;
    do begin
      @(posedge clk);
      delay = delay + 1;
    end while (arr_cmd_valid !== 1'b1 && delay < 100);
    finish_pass("activate before the reset pulses", 1'b0, 1'b0, 9'h0);
    $display("activate at the array port %0d cycles after its instruction", delay);

    for (int early = 5; early >= 3; early--) begin
      clear_expected();
      write_ready_pct = 0;
      @(posedge clk);
      push_instruction(activate);
      repeat (delay - early) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      #(period_ns * 0.3);
      rst_n = 1'b1;
      repeat (40) @(posedge clk);
      write_ready_pct = 80;
      finish_pass($sformatf("reset pulse %0d cycles before the command", early), 1'b0, 1'b0, 9'h0);
    end
    csr_expect(REG_ERROR, 32'h1FF, error_before, "ERROR after the reset pulses");

    // the block works after the pulses
    clear_expected();
    expect_stream(4'd4, 20'h0E000, 4, 12'h040);
    expected_commands[0][31:28] = 4'h6;
    @(posedge clk);
    push_instruction(activate);
    finish_pass("activate after the reset pulses", 1'b0, 1'b0, 9'h0);
  endtask

  // HAZARDS ON ONE SHARED ROW
  task automatic expect_stream(input logic [3:0] opcode, input logic [19:0] base, input int count,
                               input logic [11:0] acc_addr);
    for (int r = 0; r < count; r++) begin
      case (opcode)
        4'd1: expected_writes.push_back({r == count - 1, 1'b1, base + 20'(r)});
        4'd3: expected_activation_reads.push_back({r == count - 1, base + 20'(r)});
        4'd4: expected_writes.push_back({r == count - 1, 1'b0, base + 20'(r)});
        default: expected_host_reads.push_back({r == count - 1, base + 20'(r)});
      endcase
    end
    if (opcode == 4'd3) expected_commands.push_back({4'h0, acc_addr, 12'(count), 2'b00, 2'd0});
    if (opcode == 4'd4) expected_commands.push_back({4'h0, acc_addr, 12'(count), 2'b00, 2'd2});
  endtask

  task automatic push_stream(input logic [3:0] opcode, input logic [19:0] base, input int count,
                             input logic [11:0] acc_addr);
    expect_stream(opcode, base, count, acc_addr);
    push_instruction(make_instruction(opcode, 4'h0, 1'b1, 12'(count), base, 8'd1, acc_addr, 32'h0));
  endtask

  // A tile of -1 leaves the swap unchecked.
  task automatic push_fresh(input logic [19:0] base, input int count, input logic [11:0] acc_addr,
                            input int tile);
    for (int r = 0; r < count; r++) expected_activation_reads.push_back({r == count - 1, base + 20'(r)});
    expected_commands.push_back({4'h0, acc_addr, 12'(count), 2'b00, 2'd1});
    if (tile >= 0) expected_tiles.push_back(12'(tile));
    push_instruction(make_instruction(4'd3, 4'h0, 1'b0, 12'(count), base, 8'd1, acc_addr, 32'h0));
  endtask

  task automatic push_read_weights(input logic [31:0] address, input int tiles);
    for (int k = 0; k < tiles; k++) expected_requests.push_back(address + 32'(k) * 32'h0000_4000);
    push_instruction(make_instruction(4'd2, 4'h0, 1'b0, 12'(tiles), 20'h0, 8'd0, 12'h0, address));
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  // A write waits for the last command of an earlier read stream that it overlaps.
  task automatic check_write_after_read(input int write_row, input int read_last_row);
    if (!write_cycle.exists(write_row) || !read_cycle.exists(read_last_row))
      fail($sformatf("row 0x%05h was not written or row 0x%05h not read", write_row, read_last_row));
    else if (write_cycle[write_row] <= read_cycle[read_last_row])
      fail($sformatf("write of row 0x%05h taken at cycle %0d, before the earlier read stream ended at %0d",
                     write_row, write_cycle[write_row], read_cycle[read_last_row]));
  endtask

  // The stream's ub_done comes at least done_min cycles after its last row, so a read that waited
  // for it is taken later than that after the write of any of its rows.
  task automatic check_read_after_write(input int row);
    if (!write_cycle.exists(row) || !read_cycle.exists(row))
      fail($sformatf("row 0x%05h was not both written and read", row));
    else if (read_cycle[row] <= write_cycle[row] + longint'(done_min))
      fail($sformatf("read of row 0x%05h taken at cycle %0d, before the ub_done of its write at %0d", row,
                     read_cycle[row], write_cycle[row]));
  endtask

  // Each pair overlaps in exactly one row, the first or last of a range. It runs after the hazards
  // case, which leaves a tile in use for the reuse multiplies.
  task automatic run_boundary_hazards();
    logic [31:0] issued;
    logic [8:0]  error_before;
    logic [31:0] value;

    csr_read(REG_ISSUED, issued);
    csr_read(REG_ERROR, value);
    error_before = value[8:0];
    clear_expected();
    done_earliest_pct = 0;
    done_min = 60;
    done_max = 80;
    @(posedge clk);

    // read after write
    push_stream(4'd4, 20'h06000, 8, 12'h010);
    push_stream(4'd5, 20'h06007, 4, 12'h000);
    push_stream(4'd4, 20'h07004, 4, 12'h020);
    push_stream(4'd5, 20'h07000, 5, 12'h000);
    push_stream(4'd4, 20'h08000, 8, 12'h030);
    push_stream(4'd3, 20'h08007, 2, 12'h040);
    push_stream(4'd3, 20'h07FFF, 2, 12'h050);
    finish_pass("reads against one pending row", 1'b0, 1'b0, 9'h0);
    check_read_after_write(32'h06007);
    check_read_after_write(32'h07004);
    check_read_after_write(32'h08007);
    check_read_after_write(32'h08000);

    // write after a slow read stream, and after a parked read
    read_ready_pct = 25;
    @(posedge clk);
    push_stream(4'd5, 20'h09000, 64, 12'h000);
    push_stream(4'd4, 20'h0903F, 4, 12'h060);
    push_stream(4'd4, 20'h0A000, 16, 12'h070);
    push_stream(4'd5, 20'h0A00F, 16, 12'h000);
    push_stream(4'd4, 20'h0A01E, 2, 12'h080);
    push_stream(4'd5, 20'h0B010, 64, 12'h000);
    push_stream(4'd4, 20'h0B00D, 4, 12'h090);
    finish_pass("writes against one earlier read row", 1'b0, 1'b0, 9'h0);
    check_write_after_read(32'h0903F, 32'h0903F);
    check_write_after_read(32'h0A01E, 32'h0A01E);
    check_write_after_read(32'h0B00D, 32'h0B04F);

    csr_expect(REG_ISSUED, 32'hFFFF_FFFF, issued + 14, "ISSUED after the one-row hazards");
    csr_expect(REG_ERROR, 32'h1FF, {23'h0, error_before}, "ERROR after the one-row hazards");
    read_ready_pct = 70;
    done_min = 5;
    done_max = 80;
  endtask

  // SCOREBOARD FULL
  // One-row read-hosts with ub_done held back 400 cycles fill every entry. Tags go out lowest free first,
  // so stream j carries tag j mod N, and the stream after a full scoreboard waits for a ub_done.
  task automatic run_scoreboard_full();
    localparam int STREAMS = 40;
    logic [31:0] issued;
    logic [31:0] value;
    logic [31:0] again;
    int entries;

    csr_read(REG_ISSUED, issued);
    clear_expected();
    stream_tags.delete();
    stream_starts.delete();
    done_tags.delete();
    done_cycles.delete();
    done_min = 400;
    done_max = 400;
    write_ready_pct = 100;
    @(posedge clk);
    for (int k = 0; k < STREAMS; k++) push_stream(4'd1, 20'h0C000 + 20'(4 * k), 1, 12'h0);

    repeat (150) @(posedge clk);
    csr_read(REG_STATUS, value);
    repeat (40) @(posedge clk);
    csr_read(REG_STATUS, again);
    entries = int'(value[13:8]);
    if (value[27:24] != 4'd4 || again !== value || entries < 8 || entries > 32)
      fail($sformatf("scoreboard full: STATUS 0x%08h then 0x%08h, expected stall cause 4 and 8 to 32 entries held",
                     value, again));
    else $display("scoreboard full at %0d entries", entries);
    finish_pass("one-row writes past the scoreboard", 1'b0, 1'b0, 9'h0);

    if (stream_tags.size() != STREAMS || entries < 8) begin
      fail($sformatf("scoreboard full: %0d write streams seen", stream_tags.size()));
    end else begin
      for (int j = 0; j < STREAMS; j++) begin
        if (int'(stream_tags[j]) != j % entries)
          fail($sformatf("write stream %0d carries tag %0d, expected the lowest free tag %0d", j, stream_tags[j],
                         j % entries));
        if (j >= entries) begin
          longint freed;
          freed = -1;
          foreach (done_tags[i])
            if (freed < 0 && done_tags[i] == stream_tags[j - entries] && done_cycles[i] > stream_starts[j - entries])
              freed = done_cycles[i];
          if (freed < 0 || stream_starts[j] <= freed)
            fail($sformatf("write stream %0d with tag %0d started at cycle %0d, before the ub_done of that tag (%0d)",
                           j, stream_tags[j], stream_starts[j], freed));
        end
      end
    end
    csr_expect(REG_ISSUED, 32'hFFFF_FFFF, issued + STREAMS, "ISSUED after the scoreboard was full");
    done_min = 5;
    done_max = 80;
    write_ready_pct = 70;
  endtask

  // ERRORS THAT ONLY THE NEIGHBORS CAN CAUSE
  logic wt_last_watch_done = 1'b0;

  // Each misplaced wt_last is seen on its own: the bit is cleared between the two tiles.
  task automatic watch_wt_last();
    logic [31:0] value;
    while (tiles_delivered <= early_last_tile) @(posedge clk);
    wait_csr_edges(4);
    csr_read(REG_ERROR, value);
    if (!value[5]) fail("err_wt_last not set by a wt_last on beat 17");
    csr_write(REG_ERROR, {23'h0, ERR_WT_LAST});
    csr_read(REG_ERROR, value);
    if (value[5]) fail("err_wt_last not cleared");
    if (int'(tiles_delivered) >= missing_last_tile)
      fail("errors: the tile without wt_last arrived before err_wt_last was cleared");
    while (int'(tiles_delivered) <= missing_last_tile) @(posedge clk);
    wait_csr_edges(4);
    csr_read(REG_ERROR, value);
    if (!value[5]) fail("err_wt_last not set by a 256th beat without wt_last");
    wt_last_watch_done = 1'b1;
  endtask

  // A fresh multiply with no tile owed, behind host traffic: dropped with err_no_tile and the interrupt,
  // and the read-host behind it still issues. The errors case leaves no tile owed.
  task automatic run_no_tile_drop();
    logic [31:0] issued;
    csr_write(REG_ERROR, 32'h1FF);
    csr_write(REG_IRQ_ENABLE, 32'h010);
    csr_read(REG_ISSUED, issued);
    clear_expected();
    @(posedge clk);
    push_stream(4'd1, 20'h0D000, 2, 12'h0);
    push_stream(4'd1, 20'h0D001, 2, 12'h0);
    push_stream(4'd5, 20'h0D000, 2, 12'h0);
    push_instruction(make_instruction(4'd3, 4'h0, 1'b0, 12'd16, 20'h0D100, 8'd1, 12'h0, 32'h0));
    push_stream(4'd1, 20'h0D010, 1, 12'h0);
    finish_pass("fresh multiply with no tile owed", 1'b0, 1'b0, 9'h0);
    csr_expect(REG_ERROR, 32'h1FF, 32'h010, "ERROR after a fresh multiply with no tile owed");
    csr_expect(REG_ISSUED, 32'hFFFF_FFFF, issued + 4, "ISSUED around the dropped fresh multiply");
    wait_csr_edges(2);
    if (csr_irq !== 1'b1) fail("csr_irq low with err_no_tile set and enabled");
    csr_write(REG_ERROR, 32'h010);
    wait_csr_edges(3);
    if (csr_irq !== 1'b0) fail("csr_irq high after err_no_tile was cleared");
    csr_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic run_injected_errors();
    logic [127:0] activate;
    int unsigned stray_before;
    logic [31:0] issued;

    csr_write(REG_ERROR, 32'h1FF);
    csr_expect(REG_ERROR, 32'h1FF, 32'h0, "ERROR after clearing");

    stray_before = stray_dones_sent;
    @(posedge clk);
    send_stray_done <= 1'b1;
    @(posedge clk);
    send_stray_done <= 1'b0;
    while (stray_dones_sent == stray_before) @(posedge clk);
    wait_csr_edges(8);
    csr_expect(REG_ERROR, 32'h1FF, {23'h0, ERR_TAG}, "ERROR after a stray ub_done");
    csr_write(REG_ERROR, 32'h1FF);

    // A ub_done for the stream still being sent: err_tag, and the entry waits for the real one.
    clear_expected();
    done_min = 300;
    done_max = 300;
    write_ready_pct = 30;
    stray_before = stray_dones_sent;
    @(posedge clk);
    push_stream(4'd1, 20'h0F800, 64, 12'h0);
    while (!(ub_wr_valid === 1'b1 && ub_wr_ready === 1'b1 && ub_wr_addr == 20'h0F808)) @(posedge clk);
    send_stray_done <= 1'b1;
    @(posedge clk);
    send_stray_done <= 1'b0;
    while (stray_dones_sent == stray_before) @(posedge clk);
    push_stream(4'd5, 20'h0F800, 64, 12'h0);
    while (expected_writes.size() != 0) @(posedge clk);
    wait_csr_edges(8);
    csr_expect(REG_ERROR, 32'h1FF, {23'h0, ERR_TAG}, "ERROR after a ub_done for a stream being sent");
    csr_expect(REG_STATUS, 32'h0000_3F00, 32'h0000_0100, "scoreboard entry after a ub_done for a stream being sent");
    finish_pass("write-host behind a stream with an early ub_done", 1'b0, 1'b0, 9'h0);
    check_read_after_write(32'h0F800);
    check_read_after_write(32'h0F83F);
    csr_write(REG_ERROR, 32'h1FF);
    done_min = 5;
    done_max = 80;
    write_ready_pct = 80;

    csr_read(REG_ISSUED, issued);
    activate = make_instruction(4'd4, 4'h5, 1'b0, 12'd8, 20'h0F000, 8'd1, 12'h010, 32'h0);
    for (int r = 0; r < 8; r++) expected_writes.push_back({r == 7, 1'b0, 20'h0F000 + 20'(r)});
    expected_commands.push_back({4'h5, 12'h010, 12'd8, 2'b00, 2'd2});
    @(posedge clk);
    hold_array_ready <= 1'b1;
    push_instruction(activate);
    begin
      int offered;
      offered = 0;
      while (offered < 8) begin
        @(posedge clk);
        if (arr_cmd_valid === 1'b1) offered = offered + 1;
      end
    end
    hold_array_ready <= 1'b0;
    finish_pass("activate against a busy array", 1'b0, 1'b0, 9'h0);
    csr_expect(REG_ERROR, 32'h1FF, {23'h0, ERR_ARRAY}, "ERROR after the array was not ready");
    csr_expect(REG_ISSUED, 32'hFFFF_FFFF, issued + 1, "ISSUED after the activate");
  endtask


  // READS BEHIND WRITES ON A RESIDENT TILE, AND WRITES BEHIND HELD READS
  // The tile is in the shadow weights before the fresh multiply arrives, so only the scoreboard can
  // hold it. It runs after the hazards case, which leaves every delivered tile swapped in.
  task automatic run_held_hazards();
    logic [31:0] issued;
    logic [31:0] error_before;
    int next_tile;

    csr_read(REG_ISSUED, issued);
    csr_read(REG_ERROR, error_before);
    next_tile = int'(swaps);
    done_earliest_pct = 0;
    done_min = 300;
    done_max = 300;
    write_ready_pct = 100;

    // read-host, then a fresh multiply on the same rows
    clear_expected();
    @(posedge clk);
    push_read_weights(32'h1100_0000, 1);
    finish_pass("tile loaded before the read-host", 1'b0, 1'b0, 9'h0);
    push_stream(4'd1, 20'h0D800, 16, 12'h0);
    push_fresh(20'h0D800, 16, 12'h000, next_tile);
    next_tile = next_tile + 1;
    repeat (150) @(posedge clk);
    csr_expect(REG_STATUS, 32'h0F00_0000, 32'h0100_0000, "stall cause of a fresh multiply behind a read-host");
    finish_pass("fresh multiply behind a read-host", 1'b0, 1'b0, 9'h0);
    check_read_after_write(32'h0D800);
    check_read_after_write(32'h0D80F);

    // activate, then a fresh multiply on the same rows
    clear_expected();
    @(posedge clk);
    push_read_weights(32'h1100_4000, 1);
    finish_pass("tile loaded before the activate", 1'b0, 1'b0, 9'h0);
    push_stream(4'd4, 20'h0D900, 16, 12'h010);
    push_fresh(20'h0D900, 16, 12'h020, next_tile);
    repeat (150) @(posedge clk);
    csr_expect(REG_STATUS, 32'h0F00_0000, 32'h0100_0000, "stall cause of a fresh multiply behind an activate");
    finish_pass("fresh multiply behind an activate", 1'b0, 1'b0, 9'h0);
    check_read_after_write(32'h0D900);
    check_read_after_write(32'h0D90F);

    // write-host held at the port, then a read-host on the same rows
    clear_expected();
    done_min = 5;
    done_max = 80;
    read_ready_pct = 0;
    @(posedge clk);
    push_stream(4'd5, 20'h0DA00, 16, 12'h0);
    push_stream(4'd1, 20'h0DA00, 16, 12'h0);
    repeat (200) @(posedge clk);
    csr_expect(REG_STATUS, 32'h0F00_0000, 32'h0500_0000, "stall cause of a read-host behind a held write-host");
    read_ready_pct = 100;
    finish_pass("read-host behind a held write-host", 1'b0, 1'b0, 9'h0);
    check_write_after_read(32'h0DA00, 32'h0DA0F);

    // multiply held at the port, then an activate on its rows
    clear_expected();
    read_ready_pct = 0;
    @(posedge clk);
    push_stream(4'd3, 20'h0DB00, 16, 12'h030);
    push_stream(4'd4, 20'h0DB00, 16, 12'h040);
    repeat (200) @(posedge clk);
    csr_expect(REG_STATUS, 32'h0F00_0000, 32'h0500_0000, "stall cause of an activate behind a held multiply");
    read_ready_pct = 100;
    finish_pass("activate behind a held multiply", 1'b0, 1'b0, 9'h0);
    check_write_after_read(32'h0DB00, 32'h0DB0F);

    csr_expect(REG_ISSUED, 32'hFFFF_FFFF, issued + 10, "ISSUED after the held hazards");
    csr_expect(REG_ERROR, 32'h1FF, error_before, "ERROR after the held hazards");
    read_ready_pct = 70;
    write_ready_pct = 70;
  endtask

  // TILE AND ARRAY TIMING AT FULL SIZE
  // It runs after the review case, which leaves the shadow weights empty.
  task automatic run_tile_timing();
    logic [31:0] error_before;
    logic [31:0] expected;
    int next_tile;
    int unsigned shifts_before;
    int unsigned requests_before;

    csr_read(REG_ERROR, error_before);
    next_tile = int'(swaps);

    // The earliest fresh multiply. Its tile comes from a fast source, and the multiply waits only
    // for the tile's age, so op 1 reaches the port at S+132, the cycle after row 127.
    clear_expected();
    latency_min = 1;
    latency_max = 1;
    @(posedge clk);
    push_read_weights(32'h3030_0000, 1);
    push_fresh(20'h0C000, 128, 12'h000, next_tile);
    next_tile = next_tile + 1;
    finish_pass("earliest fresh multiply", 1'b0, 1'b0, 9'h0);
    if (command_log_start.size() != 1 || shift_cycles.size() == 0)
      fail("earliest fresh multiply: no command or no shift seen");
    else if (command_log_start[0] - shift_cycles[$] != 132)
      fail($sformatf("earliest fresh multiply at the port %0d cycles after arr_wt_start, expected 132",
                     command_log_start[0] - shift_cycles[$]));

    // Two activates on the same rows. The second reaches the port exactly 256 cycles after the first
    // starts, and the array takes it at once.
    clear_expected();
    @(posedge clk);
    push_stream(4'd4, 20'h0C100, 256, 12'h100);
    push_stream(4'd4, 20'h0C100, 1, 12'h200);
    finish_pass("two activates", 1'b0, 1'b0, 9'h0);
    if (command_log_start.size() != 2)
      fail("two activates: commands missing");
    else if (command_log_start[1] - command_log_start[0] != 256)
      fail($sformatf("second activate %0d cycles after the first of 256 rows, expected 256",
                     command_log_start[1] - command_log_start[0]));
    csr_expect(REG_ERROR, 32'h1FF, error_before, "ERROR after two activates");

    // Three tiles and no multiply: one shift fills the shadow weights, and the other two tiles stay
    // full in their slots.
    clear_expected();
    shifts_before = shifts_started;
    requests_before = requests_taken;
    @(posedge clk);
    push_read_weights(32'h3040_0000, 3);
    finish_pass("read-weights with no multiply", 1'b0, 1'b0, 9'h0);
    if (shifts_started - shifts_before != 1)
      fail($sformatf("%0d arr_wt_start for three tiles and no multiply, expected 1", shifts_started - shifts_before));
    expected = '0;
    for (int unsigned k = requests_before + 1; k < requests_before + 3; k++) expected[14 + 2 * (k % 4) +: 2] = 2'd2;
    expected[22] = 1'b1;
    expected[23] = 1'b1;
    csr_expect(REG_STATUS, 32'hFFFF_FFFF, expected, "STATUS after three tiles and no multiply");
    clear_expected();
    for (int k = 0; k < 3; k++) begin
      push_fresh(20'h0C200 + 20'(16 * k), 16, 12'(16 * k), next_tile);
      next_tile = next_tile + 1;
    end
    finish_pass("multiplies on the three tiles", 1'b0, 1'b0, 9'h0);

    // Fill meets shift. The activate holds the first fresh multiply until the fourth tile fills, so
    // the shift of slot s+1 issued with it reads the group into which slot s+3 is being written. Each
    // pass moves the shift by one cycle against the beats.
    latency_min = 16;
    latency_max = 16;
    for (int phase = 0; phase < 4; phase++) begin
      clear_expected();
      wt_ready_low_max = 0;
      @(posedge clk);
      push_read_weights(32'h3100_0000 + 32'(phase) * 32'h0001_0000, 4);
      push_stream(4'd4, 20'h0C400, 800 + phase, 12'h000);
      for (int k = 0; k < 4; k++) begin
        push_fresh(20'h0C800 + 20'(128 * k), 128, 12'(128 * k), next_tile);
        next_tile = next_tile + 1;
      end
      finish_pass($sformatf("fill against shift, phase %0d", phase), 1'b0, 1'b0, 9'h0);
      $display("fill against shift, phase %0d: wt_ready low for up to %0d cycles", phase, wt_ready_low_max);
      if (wt_ready_low_max < 100)
        fail($sformatf("fill against shift, phase %0d: wt_ready low for only %0d cycles, so no shift met the fill",
                       phase, wt_ready_low_max));
    end
    latency_min = 10;
    latency_max = 40;
    csr_expect(REG_ERROR, 32'h1FF, error_before, "ERROR after the tile timing cases");
  endtask

  // A LATE SWAP AFTER ERR_ARRAY
  // The array refuses a fresh multiply for one cycle as it reaches the port, with the next tile's
  // shift issued beside it. The block keeps every command in order and raises err_array, and the
  // next tile's row 0 lands in the shadow weights before the swap. A core reset must follow.
  task automatic run_late_swap();
    early_last_tile = -1;
    missing_last_tile = -1;
    core_reset();
    csr_write(REG_ERROR, 32'h1FF);

    clear_expected();
    @(posedge clk);
    push_read_weights(32'h0040_0000, 3);
    finish_pass("three tiles before the late swap", 1'b0, 1'b0, 9'h0);
    drop_array_ready = 1'b1;
    push_fresh(20'h0F000, 128, 12'h000, -1);
    push_fresh(20'h0F100, 128, 12'h100, -1);
    push_stream(4'd4, 20'h0F200, 16, 12'h200);

    // Read before the second multiply reaches the port at S+132, because every command after the
    // refused one is refused once in turn and sets err_array again.
    while (command_log_start.size() == 0) @(posedge clk);
    wait_csr_edges(4);
    csr_expect(REG_ERROR, 32'h1FF, {23'h0, ERR_ARRAY}, "ERROR after the refused fresh multiply");
    if (command_log_start.size() != 1) fail("late swap: ERROR was read after the second command was taken");
    finish_pass("fresh multiply refused for one cycle", 1'b0, 1'b0, 9'h0);
    drop_array_ready = 1'b0;
    if (!array_rule_broken) fail("late swap: the array never refused the fresh multiply");
    if (command_log_start.size() != 3 || shift_cycles.size() < 2)
      fail($sformatf("late swap: %0d commands and %0d shifts seen", command_log_start.size(), shift_cycles.size()));
    else if (command_log_start[0] - shift_cycles[1] != 5)
      fail($sformatf("refused fresh multiply taken %0d cycles after the shift beside it, expected 5",
                     command_log_start[0] - shift_cycles[1]));

    // The weights are checked again only after a core reset.
    core_reset();
    csr_write(REG_ERROR, 32'h1FF);
    clear_expected();
    @(posedge clk);
    push_read_weights(32'h0050_0000, 2);
    push_fresh(20'h0F300, 128, 12'h000, 0);
    push_fresh(20'h0F400, 16, 12'h080, 1);
    finish_pass("multiplies after the core reset", 1'b0, 1'b0, 9'h0);
    if (array_rule_broken) fail("late swap: the array model still counts a refused command after the reset");
    csr_expect(REG_ERROR, 32'h1FF, 32'h0, "ERROR after the core reset");
  endtask

  // CORE EVENTS IN BOTH DIVIDER PHASES
  task automatic push_in_phase(input logic phase);
    do @(posedge clk); while (csr_clk_phase !== phase);
  endtask

  // Back-to-back instructions give events in adjacent clk cycles: the unknown opcode and the count of
  // zero, the two issue errors and the two issues (the range error follows two cycles later). Each
  // group starts once in either divider phase. It runs before any tile is swapped in.
  task automatic run_event_phases();
    logic [31:0] issued;
    logic [127:0] unknown;
    unknown = make_instruction(4'h7, 4'h0, 1'b0, 12'd1, 20'h0, 8'd1, 12'h0, 32'h0);
    for (int phase = 0; phase < 2; phase++) begin
      csr_write(REG_ERROR, 32'h1FF);
      csr_read(REG_ISSUED, issued);
      clear_expected();

      // one decoder error
      push_in_phase(phase[0]);
      push_instruction(unknown);
      repeat (40) @(posedge clk);
      csr_expect(REG_ERROR, 32'h1FF, 32'h001, $sformatf("ERROR after one unknown opcode in phase %0d", phase));
      csr_write(REG_ERROR, 32'h1FF);

      // three decoder errors in adjacent cycles
      push_in_phase(phase[0]);
      push_instruction(unknown);
      push_instruction(make_instruction(4'd4, 4'h0, 1'b0, 12'd0, 20'h0, 8'd1, 12'h0, 32'h0));
      push_instruction(make_instruction(4'd1, 4'h0, 1'b0, 12'd2, 20'hFFFFF, 8'd1, 12'h0, 32'h0));
      repeat (40) @(posedge clk);
      csr_expect(REG_ERROR, 32'h1FF, 32'h007, $sformatf("ERROR after three decoder errors from phase %0d", phase));
      csr_write(REG_ERROR, 32'h1FF);

      // two issue errors in adjacent cycles
      push_in_phase(phase[0]);
      push_instruction(make_instruction(4'd3, 4'h0, 1'b1, 12'd4, 20'h0, 8'd1, 12'h0, 32'h0));
      push_instruction(make_instruction(4'd3, 4'h0, 1'b0, 12'd4, 20'h0, 8'd1, 12'h0, 32'h0));
      repeat (40) @(posedge clk);
      csr_expect(REG_ERROR, 32'h1FF, 32'h018, $sformatf("ERROR after two issue errors from phase %0d", phase));
      csr_write(REG_ERROR, 32'h1FF);

      // two issues in adjacent cycles
      push_in_phase(phase[0]);
      push_stream(4'd1, 20'h0E000 + 20'(16 * phase), 1, 12'h0);
      push_stream(4'd1, 20'h0E008 + 20'(16 * phase), 1, 12'h0);
      finish_pass($sformatf("two read-hosts from phase %0d", phase), 1'b0, 1'b0, 9'h0);
      csr_expect(REG_ISSUED, 32'hFFFF_FFFF, issued + 2, $sformatf("ISSUED after two read-hosts from phase %0d", phase));
      csr_expect(REG_ERROR, 32'h1FF, 32'h000, "ERROR after the read-hosts");
    end
  endtask

  // REGISTER TEST
  task automatic run_csr_test();
    logic [1:0]  response;
    logic [31:0] value;
    logic [31:0] issued;
    logic [31:0] stalled;
    logic [31:0] busy;
    logic [31:0] tiles;
    logic [127:0] activate;
    int write_ticket;
    int read_ticket;
    logic same_edge;
    int unsigned shifts_before;
    longint rows_before;
    logic [11:0] unmapped[6];
    logic [11:0] read_only[6];

    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h800, 12'hFFC};
    read_only = '{REG_ID, REG_STATUS, REG_ISSUED, REG_BUSY, REG_STALLED, REG_TILES};

    // reset values
    csr_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    csr_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL reset");
    csr_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    csr_expect(REG_ERROR, 32'h1FF, 32'h0, "ERROR reset");
    csr_expect(REG_IRQ_ENABLE, 32'h1FF, 32'h0, "IRQ_ENABLE reset");
    csr_expect(REG_ISSUED, 32'hFFFF_FFFF, 32'h0, "ISSUED reset");
    csr_expect(REG_BUSY, 32'hFFFF_FFFF, 32'h0, "BUSY reset");
    csr_expect(REG_STALLED, 32'hFFFF_FFFF, 32'h0, "STALLED reset");
    csr_expect(REG_TILES, 32'hFFFF_FFFF, 32'h0, "TILES reset");
    csr_expect(12'h002, 32'hFFFF_FFFF, ID_VALUE, "ID with address bits [1:0] set");
    if (csr_irq !== 1'b0) fail("csr_irq high after reset");

    // unmapped addresses
    foreach (unmapped[i]) begin
      logic [11:0] addr;
      addr = unmapped[i];
      csr_read_response(addr, value, response);
      if (response !== 2'b10 || value !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h: 0x%08h response %0d", addr, value, response));
    end
    csr_write_timed(12'h014, 32'hFFFF_FFFF, 4'hF, 0, 0, response);
    if (response !== 2'b10) fail($sformatf("write to unmapped 0x014 answered %0d", response));
    csr_write_timed(12'hFFC, 32'hFFFF_FFFF, 4'hF, 1, 0, response);
    if (response !== 2'b10) fail($sformatf("write to unmapped 0xFFC answered %0d", response));

    // read-only registers
    foreach (read_only[i]) begin
      logic [11:0] addr;
      addr = read_only[i];
      csr_write_timed(addr, 32'hFFFF_FFFF, 4'hF, 0, 0, response);
      if (response !== 2'b00) fail($sformatf("write to read-only 0x%03h answered %0d", addr, response));
    end
    csr_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    csr_expect(REG_ISSUED, 32'hFFFF_FFFF, 32'h0, "ISSUED after a write");
    csr_expect(REG_TILES, 32'hFFFF_FFFF, 32'h0, "TILES after a write");
    csr_expect(REG_IRQ_ENABLE, 32'h1FF, 32'h0, "IRQ_ENABLE after unmapped writes");

    // byte enables, and address and data in either order
    csr_write_timed(REG_IRQ_ENABLE, 32'h0000_01FF, 4'b0001, 0, 3, response);
    csr_expect(REG_IRQ_ENABLE, 32'h1FF, 32'h0FF, "IRQ_ENABLE after a low-byte write");
    csr_write_timed(REG_IRQ_ENABLE, 32'h0000_0100, 4'b0010, 3, 0, response);
    csr_expect(REG_IRQ_ENABLE, 32'h1FF, 32'h1FF, "IRQ_ENABLE after a second-byte write");
    csr_write_timed(REG_IRQ_ENABLE, 32'h0000_00A5, 4'b1111, 2, 2, response);
    csr_expect(REG_IRQ_ENABLE, 32'h1FF, 32'h0A5, "IRQ_ENABLE after a full write");
    csr_write_timed(REG_IRQ_ENABLE, 32'h0000_0000, 4'b1100, 0, 0, response);
    csr_expect(REG_IRQ_ENABLE, 32'h1FF, 32'h0A5, "IRQ_ENABLE after a write of the upper bytes");

    // write and read of one register at one edge
    same_edge = 1'b0;
    for (int attempt = 0; attempt < 4 && !same_edge; attempt++) begin
      csr_expect(REG_IRQ_ENABLE, 32'h1FF, 32'h0A5, "IRQ_ENABLE before the same-edge access");
      while (!(write_state == IDLE && read_state == IDLE)) @(posedge clk);
      @(negedge clk);
      post_write(REG_IRQ_ENABLE, 32'h15A, 4'hF, 0, 0, write_ticket);
      post_read(REG_IRQ_ENABLE, 0, read_ticket);
      while (!(write_finished[write_ticket] == 1'b1 && read_finished[read_ticket] == 1'b1)) @(posedge clk);
      if (write_accept_edge[write_ticket] == read_accept_edge[read_ticket]) begin
        same_edge = 1'b1;
        if (read_data[read_ticket][8:0] !== 9'h0A5)
          fail($sformatf("read at the edge of a write returned 0x%03h, expected the old 0x0A5",
                         read_data[read_ticket][8:0]));
      end
      csr_expect(REG_IRQ_ENABLE, 32'h1FF, 32'h15A, "IRQ_ENABLE after the same-edge write");
      csr_write(REG_IRQ_ENABLE, 32'h0A5);
    end
    if (!same_edge) fail("a write and a read were never taken at one edge");
    csr_write(REG_IRQ_ENABLE, 32'h0);

    // pause
    csr_write_timed(REG_CONTROL, 32'hFFFF_FFFF, 4'b1110, 0, 0, response);
    csr_expect(REG_CONTROL, 32'h1, 32'h0, "CONTROL after a write without byte 0");
    csr_write(REG_CONTROL, 32'h1);
    csr_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL pause");
    csr_read(REG_ISSUED, issued);
    csr_read(REG_BUSY, busy);
    csr_read(REG_STALLED, stalled);
    clear_expected();
    activate = make_instruction(4'd4, 4'h3, 1'b0, 12'd8, 20'h0F000, 8'd2, 12'h020, 32'h0);
    for (int r = 0; r < 8; r++) expected_writes.push_back({r == 7, 1'b0, 20'h0F000 + 20'(2 * r)});
    expected_commands.push_back({4'h3, 12'h020, 12'd8, 2'b00, 2'd2});
    @(posedge clk);
    push_instruction(activate);
    repeat (200) @(posedge clk);
    if (expected_writes.size() != 8 || expected_commands.size() != 1)
      fail("an instruction issued while paused");
    csr_expect(REG_STATUS, 32'h0F00_0000, 32'h0800_0000, "STATUS stall cause while paused");
    csr_expect(REG_ISSUED, 32'hFFFF_FFFF, issued, "ISSUED while paused");
    csr_read(REG_STALLED, value);
    if (value - stalled < 150) fail($sformatf("STALLED grew by %0d in 200 paused cycles", value - stalled));
    csr_write(REG_CONTROL, 32'h0);
    finish_pass("activate after the pause", 1'b0, 1'b0, 9'h0);
    csr_expect(REG_ISSUED, 32'hFFFF_FFFF, issued + 1, "ISSUED after the pause");
    csr_expect(REG_BUSY, 32'hFFFF_FFFF, busy + 8, "BUSY after an 8-row activate");
    csr_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS when idle");

    // errors and the interrupt
    csr_read(REG_ISSUED, issued);
    push_instruction(make_instruction(4'hF, 4'h0, 1'b0, 12'd1, 20'h0, 8'd1, 12'h0, 32'h0));
    repeat (40) @(posedge clk);
    csr_expect(REG_ERROR, 32'h1FF, 32'h001, "ERROR after an unknown opcode");
    wait_csr_edges(2);
    if (csr_irq !== 1'b0) fail("csr_irq high with no enable");
    csr_write(REG_IRQ_ENABLE, 32'h001);
    wait_csr_edges(3);
    if (csr_irq !== 1'b1) fail("csr_irq low with err_opcode enabled");
    csr_write(REG_IRQ_ENABLE, 32'h002);
    wait_csr_edges(3);
    if (csr_irq !== 1'b0) fail("csr_irq high with only err_count enabled");
    push_instruction(make_instruction(4'd4, 4'h0, 1'b0, 12'd0, 20'h100, 8'd1, 12'h0, 32'h0));
    repeat (40) @(posedge clk);
    csr_expect(REG_ERROR, 32'h1FF, 32'h003, "ERROR after a count of zero");
    if (csr_irq !== 1'b1) fail("csr_irq low with err_count set and enabled");
    csr_write(REG_ERROR, 32'h001);
    csr_expect(REG_ERROR, 32'h1FF, 32'h002, "ERROR after clearing bit 0");
    if (csr_irq !== 1'b1) fail("csr_irq low after clearing an unenabled bit");
    csr_write(REG_ERROR, 32'h002);
    csr_expect(REG_ERROR, 32'h1FF, 32'h000, "ERROR after clearing bit 1");
    wait_csr_edges(3);
    if (csr_irq !== 1'b0) fail("csr_irq high with ERROR clear");
    csr_expect(REG_ISSUED, 32'hFFFF_FFFF, issued, "ISSUED after two dropped instructions");
    csr_write(REG_IRQ_ENABLE, 32'h0);

    run_event_phases();

    // the case, with the counters
    csr_read(REG_BUSY, busy);
    csr_read(REG_TILES, tiles);
    csr_read(REG_STALLED, stalled);
    shifts_before = shifts_done;
    run_case("csr case", 9'h0);
    rows_before = 0;
    foreach (command_log_rows[i]) rows_before = rows_before + command_log_rows[i];
    csr_expect(REG_BUSY, 32'hFFFF_FFFF, busy + 32'(rows_before), "BUSY after the case");
    csr_expect(REG_TILES, 32'hFFFF_FFFF, tiles + (shifts_done - shifts_before), "TILES after the case");
    csr_read(REG_STALLED, value);
    if (value < stalled) fail("STALLED decreased");
  endtask

  // A ub_done in the cycle after its stream's last row must free the entry without err_tag, which
  // the case's ERROR check confirms.
  task automatic check_earliest_dones();
    $display("%0d ub_done at the earliest cycle", earliest_dones);
    if (earliest_dones == 0) fail("no ub_done came in the cycle after its stream's last row");
  endtask

  // FIGURES
  function automatic real busy_percent(input longint from_cycle, output logic valid);
    longint first_start;
    longint last_start;
    longint last_end;
    longint busy;
    first_start = -1;
    last_start = -1;
    last_end = -1;
    busy = 0;
    valid = 1'b0;
    foreach (command_log_start[i]) begin
      if (command_log_op[i] != 2'd2 && command_log_start[i] >= from_cycle) begin
        if (first_start < 0) first_start = command_log_start[i];
        last_start = command_log_start[i];
        last_end = command_log_start[i] + command_log_rows[i] - 1;
      end
    end
    if (first_start < 0) return 0.0;
    foreach (command_log_start[i])
      if (command_log_start[i] >= first_start && command_log_start[i] <= last_start)
        busy = busy + command_log_rows[i];
    valid = 1'b1;
    return 100.0 * real'(busy) / real'(last_end - first_start + 1);
  endfunction

  // TEST SELECTION
  initial begin
    logic valid;
    real percent;

    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'h9E37_79B9;
      for (int i = 0; i < test_name.len(); i++) seed = next_random(seed ^ 32'(test_name[i]));
    end
    void'($value$plusargs("data_seed=%h", data_seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    case_path = {"tests/cases/", test_name, ".hex"};
    void'($value$plusargs("case=%s", case_path));
    driver_random = seed ^ 32'h0D71_7E00;
    axi_random = seed ^ 32'h0A11_0000;

    case (test_name)
      "workload", "preload": ;
      "hazards": begin
        read_ready_pct = 70;
        write_ready_pct = 70;
        done_earliest_pct = 25;
      end
      "errors": begin
        read_ready_pct = 80;
        write_ready_pct = 80;
        early_last_tile = 0;
        missing_last_tile = 3;
      end
      "prefetch": begin
        bubble_pct = 10;
        request_ready_pct = 70;
      end
      "review": begin
        read_ready_pct = 90;
        write_ready_pct = 90;
      end
      "reset_core", "reset_csr", "reset_both": begin
        read_ready_pct = 80;
        write_ready_pct = 80;
        bubble_pct = 5;
      end
      "csr": begin
        axi_random_delays = 1'b1;
        response_ready_pct = 60;
      end
      "random1", "random2": begin
        read_ready_pct = 60;
        write_ready_pct = 60;
        done_earliest_pct = 20;
        bubble_pct = 10;
        request_ready_pct = 60;
        gap_pct = 10;
        axi_random_delays = 1'b1;
        response_ready_pct = 70;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s, case %s, seed %0d, data seed 0x%08h, period %0.3f ns", test_name, case_path, seed,
             data_seed, period_ns);

    load_case();
    power_up();

    if (failure_count == 0) begin
      case (test_name)
        "csr": run_csr_test();
        "reset_core": begin
          run_reset_test(1'b1, 1'b0);
          run_reset_pulses();
        end
        "reset_csr": run_reset_test(1'b0, 1'b1);
        "reset_both": run_reset_test(1'b1, 1'b1);
        "errors": begin
          load_expected();
          start_counts();
          fork
            watch_wt_last();
          join_none
          run_program(0);
          while (!wt_last_watch_done && quiet_cycles < 200) @(posedge clk);
          if (!wt_last_watch_done) fail("errors: the case ends before the tile without wt_last");
          finish_pass("errors case", 1'b1, 1'b1, 9'h0);
          run_no_tile_drop();
          run_injected_errors();
          run_late_swap();
        end
        "hazards": begin
          run_case("hazards case", 9'h0);
          check_earliest_dones();
          run_boundary_hazards();
          run_scoreboard_full();
          run_held_hazards();
        end
        "review": begin
          run_case("review", 9'h0);
          run_tile_timing();
        end
        "random1", "random2": begin
          run_case(test_name, 9'h0);
          check_earliest_dones();
        end
        default: run_case(test_name, 9'h0);
      endcase
    end

    repeat (4) @(posedge clk);
    if (test_name == "workload") begin
      percent = busy_percent(0, valid);
      if (!valid) fail("workload: no matrix-multiply to measure");
      else $display("FIGURE stream_busy_pct %0.2f", percent);
    end
    if (test_name == "preload") begin
      percent = busy_percent(last_idle_wait_end, valid);
      if (!valid) fail("preload: no matrix-multiply after the last idle wait");
      else $display("FIGURE preload_busy_pct %0.2f", percent);
    end
    // A fresh multiply may swap in the cycle after its tile's last row, with the next tile's row 0
    // arriving in the swap cycle, and after an activate the next tile's shift must have waited for it.
    if (any_shift)
      $display("%0d swaps, %0d on time, %0d right after an activate with the next row 0 arriving", swaps,
               swaps_on_time, swaps_after_activate);
    if (test_name == "preload" && swaps_on_time == 0)
      fail("no swap in the cycle after its tile's last row with the next tile's row 0 arriving");
    if (test_name == "review" && swaps_after_activate == 0)
      fail("no swap right after an activate with the next tile's row 0 arriving");
    $display("wt_ready low for up to %0d cycles", wt_ready_low_max);
    if (any_shift) begin
      $display("FIGURE tile_load_cycles %0d", tile_load_max);
      $display("FIGURE shift_latency_cycles %0d", shift_latency_max);
    end

    if (array_failures != 0 || ub_failures != 0)
      fail($sformatf("%0d array and %0d UB model checks failed", array_failures, ub_failures));
    if (failure_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed, first: %s", failure_count, first_failure);
    end
    $finish;
  end

endmodule
