`timescale 1ns/1ps
module error_at_tb;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_ERROR      = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_ISSUED     = 12'h020;
  localparam logic [11:0] REG_REVISION   = 12'h040;
  localparam logic [11:0] REG_ERROR_AT   = 12'h044;
  localparam logic [31:0] ID_VALUE       = 32'h4A53_4551;
  localparam logic [31:0] REVISION_VALUE = 32'h0001_0200;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word address 0x011 with each of its ten bits inverted in turn, less the
  // mapped words 0x010 (REVISION) and 0x001 (CONTROL), then the words above
  // ERROR_AT and below REVISION.
  localparam int UNMAPPED_COUNT = 10;
  localparam logic [11:0] UNMAPPED[UNMAPPED_COUNT] = '{
    12'h04C, 12'h054, 12'h064, 12'h0C4, 12'h144, 12'h244, 12'h444, 12'h844, 12'h048, 12'h03C
  };

  localparam int ERR_OPCODE   = 0;
  localparam int ERR_COUNT    = 1;
  localparam int ERR_RANGE    = 2;
  localparam int ERR_REUSE    = 3;
  localparam int ERR_NO_TILE  = 4;
  localparam int ERR_WT_LAST  = 5;
  localparam int ERR_PREFETCH = 6;
  localparam int ERR_TAG      = 7;
  localparam int ERR_ARRAY    = 8;

  localparam logic [3:0] OP_READ_HOST    = 4'd1;
  localparam logic [3:0] OP_READ_WEIGHTS = 4'd2;
  localparam logic [3:0] OP_MULTIPLY     = 4'd3;
  localparam logic [3:0] OP_ACTIVATE     = 4'd4;
  localparam logic [3:0] OP_WRITE_HOST   = 4'd5;
  localparam logic [3:0] OP_UNKNOWN      = 4'd7;

  real period_ns = 1.15;
  int  ready_delay = 0;       // csr_clk edges before bready or rready rises

  // DESIGN PORTS
  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           csr_aresetn = 1'b0;
  logic           csr_clk_phase;
  logic           scan_en = 1'b0;
  logic           scan_mode = 1'b0;
  logic [7:0]     scan_in = '0;
  logic [7:0]     scan_out;
  logic           inst_valid = 1'b0;
  logic           inst_ready;
  logic [127:0]   inst_data = '0;
  logic           wt_req_valid;
  logic           wt_req_ready = 1'b1;
  logic [31:0]    wt_req_addr;
  logic           wt_valid = 1'b0;
  logic           wt_ready;
  logic [511:0]   wt_data = '0;
  logic           wt_last = 1'b0;
  logic           ub_rd_valid;
  logic           ub_rd_ready = 1'b1;
  logic [19:0]    ub_rd_addr;
  logic           ub_rd_host;
  logic           ub_rd_last;
  logic           ub_wr_valid;
  logic           ub_wr_ready = 1'b1;
  logic [19:0]    ub_wr_addr;
  logic           ub_wr_host;
  logic [4:0]     ub_wr_tag;
  logic           ub_wr_last;
  logic           ub_done_valid = 1'b0;
  logic           ub_done_ready;
  logic [4:0]     ub_done_tag = '0;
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

  mxu_seq dut (.*);

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.15;
    if (!$value$plusargs("ready_delay=%d", ready_delay)) ready_delay = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // FAILURES
  int    failure_count = 0;
  int    check_count = 0;
  string first_failure = "";

  task automatic fail(input string message);
    if (failure_count == 0) first_failure = message;
    failure_count++;
    $display("BENCH FAIL: %s", message);
    $error("%s", message);
  endtask

  task automatic check(input string what, input logic [31:0] value, input logic [31:0] expected);
    check_count++;
    if (value === expected) begin
      $display("ok    %s: %0d (0x%08h)", what, value, value);
    end else begin
      $display("MISS  %s: %0d (0x%08h), expected %0d (0x%08h)", what, value, value, expected, expected);
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
    end
  endtask

  // PORT SAMPLES
  // Every input of the bench changes just after a rising clk edge, so the
  // falling edge before a rising edge shows what that edge will take. The
  // neighbor models and the sequence's requests to them are read here too,
  // so no two processes race at one time step.
  logic        reset_seen;
  logic        command_taken;
  logic [11:0] command_rows_seen;
  logic        request_taken;
  logic        beat_taken;
  logic        stream_end_taken;
  logic [4:0]  stream_tag_seen;
  logic        stray_done_seen;
  logic        stray_done = 1'b0;    // sequence asks for one ub_done with an unused tag

  always @(negedge clk) begin
    reset_seen = rst_n !== 1'b1;
    command_taken = arr_cmd_valid === 1'b1 && arr_cmd_ready === 1'b1;
    command_rows_seen = arr_cmd_rows;
    request_taken = wt_req_valid === 1'b1 && wt_req_ready;
    beat_taken = wt_valid && wt_ready === 1'b1;
    stream_end_taken = ub_wr_valid === 1'b1 && ub_wr_ready && ub_wr_last === 1'b1;
    stream_tag_seen = ub_wr_tag;
    stray_done_seen = stray_done;
  end

  // ARRAY
  // An idle array takes an offered command at once, and a command of N rows
  // holds arr_cmd_ready low for the N-1 cycles after the one it starts in.
  // refuse_array breaks that promise on purpose.
  int   array_left = 0;
  logic refuse_array = 1'b0;

  assign arr_cmd_ready = array_left == 0 && !refuse_array;

  always @(posedge clk) begin
    #0.1;
    if (reset_seen) array_left = 0;
    else if (command_taken) array_left = int'(command_rows_seen) - 1;
    else if (array_left != 0) array_left--;
  end

  // UNIFIED BUFFER
  // Always ready. A write stream's ub_done follows its last row after
  // DONE_DELAY cycles, and a stray ub_done takes the port first.
  localparam int DONE_DELAY = 3;
  localparam logic [4:0] UNUSED_TAG = 5'd31;   // 32 entries, allocated lowest first

  int         ub_cycle = 0;
  logic [4:0] done_tags[$];
  int         done_due[$];

  always @(posedge clk) begin
    #0.1;
    ub_cycle++;
    ub_done_valid = 1'b0;
    if (reset_seen) begin
      done_tags.delete();
      done_due.delete();
    end else begin
      if (stream_end_taken) begin
        done_tags.push_back(stream_tag_seen);
        done_due.push_back(ub_cycle + DONE_DELAY);
      end
      if (stray_done_seen) begin
        ub_done_valid = 1'b1;
        ub_done_tag = UNUSED_TAG;
      end else if (done_due.size() != 0 && done_due[0] <= ub_cycle) begin
        ub_done_valid = 1'b1;
        ub_done_tag = done_tags.pop_front();
        void'(done_due.pop_front());
      end
    end
  end

  // WEIGHT SOURCE
  // Takes every request and answers with the tile's 256 beats back to back.
  // wt_last goes on beat last_beat, which a test moves off 255.
  int tiles_waiting = 0;
  int tiles_delivered = 0;
  int beat_number = 0;
  int last_beat = 255;

  always @(posedge clk) begin
    #0.1;
    if (reset_seen) begin
      tiles_waiting = 0;
      beat_number = 0;
    end else begin
      if (request_taken) tiles_waiting++;
      if (beat_taken) begin
        beat_number++;
        if (beat_number == 256) begin
          beat_number = 0;
          tiles_waiting--;
          tiles_delivered++;
        end
      end
    end
    wt_valid = tiles_waiting != 0;
    wt_last = wt_valid && beat_number == last_beat;
    wt_data = {16{tiles_delivered[11:0], beat_number[7:0], 12'h5A5}};
  end

  // AXI4-LITE MASTER
  // A handshake is judged at the falling clk edge before a csr_clk edge, and
  // the inputs change just after that edge.
  task automatic csr_edge();
    do @(negedge clk); while (csr_clk_phase !== 1'b1);
    @(posedge clk);
    #0.1;
  endtask

  task automatic csr_access(input logic write, input logic [11:0] address, input logic [31:0] write_value,
                            input logic [3:0] strobe, output logic [31:0] read_value, output logic [1:0] response);
    logic request_open;
    logic answered;
    if (write) begin
      {csr_awaddr, csr_wdata, csr_wstrb} = {address, write_value, strobe};
      {csr_awvalid, csr_wvalid} = 2'b11;
    end else begin
      csr_araddr = address;
      csr_arvalid = 1'b1;
    end
    request_open = 1'b1;
    while (request_open) begin
      logic [2:0] taken;
      do @(negedge clk); while (csr_clk_phase !== 1'b1);
      taken = {csr_awready === 1'b1, csr_wready === 1'b1, csr_arready === 1'b1};
      @(posedge clk);
      #0.1;
      {csr_awvalid, csr_wvalid, csr_arvalid} &= ~taken;
      request_open = csr_awvalid || csr_wvalid || csr_arvalid;
    end
    repeat (ready_delay) csr_edge();
    if (write) csr_bready = 1'b1;
    else csr_rready = 1'b1;
    answered = 1'b0;
    while (!answered) begin
      do @(negedge clk); while (csr_clk_phase !== 1'b1);
      answered = write ? csr_bvalid === 1'b1 : csr_rvalid === 1'b1;
      read_value = write ? 32'h0 : csr_rdata;
      response = write ? csr_bresp : csr_rresp;
      @(posedge clk);
      #0.1;
    end
    {csr_bready, csr_rready} = 2'b00;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    logic [1:0]  response;
    csr_access(1'b1, address, value, strobe, unused, response);
    check_count++;
    if (response !== OKAY) fail($sformatf("write of 0x%08h to 0x%03h answered %0d", value, address, response));
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    csr_access(1'b0, address, 32'h0, 4'h0, value, response);
    check_count++;
    if (response !== OKAY) fail($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    csr_read(address, value);
    check($sformatf("%s (0x%03h)", what, address), value, expected);
  endtask

  task automatic expect_response(input logic write, input logic [11:0] address, input logic [1:0] expected);
    logic [31:0] value;
    logic [1:0]  response;
    string       access;
    csr_access(write, address, 32'hFFFF_FFFF, 4'hF, value, response);
    access = write ? "write" : "read";
    check_count++;
    if (response === expected && value === 32'h0) begin
      $display("ok    %s of 0x%03h: response %0d", access, address, response);
    end else begin
      $display("MISS  %s of 0x%03h: response %0d, data 0x%08h", access, address, response, value);
      fail($sformatf("%s of 0x%03h gave response %0d, data 0x%08h, expected response %0d, data 0",
                     access, address, response, value, expected));
    end
  endtask

  // INSTRUCTIONS
  function automatic logic [127:0] instruction(input logic [3:0] opcode, input logic [11:0] count,
                                               input logic [19:0] ub_base, input logic reuse = 1'b0);
    logic [127:0] word;
    word = '0;
    word[3:0] = opcode;
    word[8] = reuse;
    word[27:16] = count;
    word[51:32] = ub_base;
    word[59:52] = 8'd1;
    word[127:96] = {12'h001, ub_base};
    return word;
  endfunction

  task automatic push_instruction(input logic [127:0] word);
    logic taken;
    inst_data = word;
    inst_valid = 1'b1;
    do begin
      @(negedge clk);
      taken = inst_ready === 1'b1;
      @(posedge clk);
      #0.1;
    end while (!taken);
    inst_valid = 1'b0;
  endtask

  // The program's first instruction is offered in a clk cycle of this
  // csr_clk_phase.
  task automatic start_in_phase(input int phase);
    do @(negedge clk); while (csr_clk_phase !== !phase[0]);
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic clear_errors();
    csr_write(REG_ERROR, 32'h1FF);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  task automatic start_program(input int phase, output logic [31:0] issued_start);
    clear_errors();
    csr_read(REG_ISSUED, issued_start);
    start_in_phase(phase);
  endtask

  task automatic expect_capture(input string name, input int error_bit, input logic [31:0] expected,
                                output logic [31:0] value);
    expect_read({name, ": ERROR"}, REG_ERROR, 32'd1 << error_bit);
    csr_read(REG_ERROR_AT, value);
    check({name, ": ERROR_AT"}, value, expected);
  endtask

  // PROGRAMS
  // The expected counts follow from the order of issue, from the pipeline
  // of the decoder and the issue unit that the specification gives, and from
  // waits that the bench controls itself: an array command that holds the
  // next one for its rows, a refused array command, a tile that the bench
  // delivers. Nothing is read from inside the design, so the bench runs on
  // netlists too.
  logic [127:0] write_host_free = instruction(OP_WRITE_HOST, 12'd1, 20'h0A000);

  // A 16-row activate holds the second activate until it issues in cycle d,
  // with the next two instructions stacked in the decoder and the queue
  // behind it. The error is then raised next to an issue:
  //   a decoder error fourth is raised at d, beside the activate's issue,
  //     which is not counted;
  //   a range error fourth is raised at d+1, after the activate (counted) and
  //     beside the third instruction's issue (not counted);
  //   an issue-unit drop third is raised at d+1, after the activate (counted)
  //     and before the fourth instruction's issue at d+2.
  // The divider phase of cycle d follows the program's start, so the two
  // starts put the neighbouring issue on either side of a csr_clk edge.
  task automatic array_held_program(input string name, input int error_bit, input logic [127:0] third,
                                    input logic [127:0] fourth, input int third_delay, input int counted,
                                    input int issued, input int phase, output logic [31:0] value);
    logic [31:0] issued_start;
    string       label;
    start_program(phase, issued_start);
    push_instruction(instruction(OP_ACTIVATE, 12'd16, 20'h08000));
    push_instruction(instruction(OP_ACTIVATE, 12'd1, 20'h08100));
    wait_cycles(third_delay);
    push_instruction(third);
    push_instruction(fourth);
    wait_cycles(80);
    label = $sformatf("%s, phase %0d", name, phase);
    expect_capture(label, error_bit, issued_start + 32'(counted), value);
    expect_read({label, ": ISSUED"}, REG_ISSUED, issued_start + 32'(issued));
    value -= issued_start;
  endtask

  task automatic both_phases(input string name, input int error_bit, input logic [127:0] third,
                             input logic [127:0] fourth, input int third_delay, input int counted,
                             input int issued);
    logic [31:0] value [2];
    for (int phase = 0; phase < 2; phase++)
      array_held_program(name, error_bit, third, fourth, third_delay, counted, issued, phase, value[phase]);
    check($sformatf("%s: phase 1 count against phase 0", name), value[1], value[0]);
  endtask

  // Two read-hosts and the failing instruction reach the decoder in three
  // consecutive cycles from an idle start. An unknown opcode or a count of
  // zero is taken while both read-hosts are still in the decoder, and a
  // range error is found while the second one is.
  task automatic flowing_stream(input string name, input int error_bit, input logic [127:0] failing,
                                input int counted, input int phase);
    logic [31:0] issued_start;
    logic [31:0] value;
    string       label;
    start_program(phase, issued_start);
    push_instruction(instruction(OP_READ_HOST, 12'd1, 20'h09700));
    push_instruction(instruction(OP_READ_HOST, 12'd1, 20'h09701));
    push_instruction(failing);
    wait_cycles(40);
    label = $sformatf("%s in a flowing stream, phase %0d", name, phase);
    expect_capture(label, error_bit, issued_start + 32'(counted), value);
    expect_read({label, ": ISSUED"}, REG_ISSUED, issued_start + 2);
  endtask

  // A read-weights of six tiles brings five (one into the shadow weights,
  // one into each slot) and waits for a free slot for the sixth. Four more
  // fill the request queue behind it, so nothing in the weight path can move.
  task automatic fill_weight_path();
    int delivered;
    delivered = tiles_delivered;
    push_instruction(instruction(OP_READ_WEIGHTS, 12'd6, 20'h0));
    for (int entry = 0; entry < 4; entry++) push_instruction(instruction(OP_READ_WEIGHTS, 12'd1, 20'h0));
    while (tiles_delivered != delivered + 5) @(posedge clk);
    #0.1;
    wait_cycles(200);
  endtask

  // A tile with wt_last on beat 17 and none on beat 255: the first event is
  // dated after the read-weights, and two read-hosts issued between the two
  // events must not move the count.
  task automatic misplaced_wt_last(input int phase, output logic [31:0] value);
    logic [31:0] issued_start;
    string       label;
    last_beat = 17;
    start_program(phase, issued_start);
    push_instruction(instruction(OP_READ_WEIGHTS, 12'd1, 20'h0));
    while (beat_number < 40) @(posedge clk);
    #0.1;
    push_instruction(instruction(OP_READ_HOST, 12'd1, 20'h09000));
    push_instruction(instruction(OP_READ_HOST, 12'd1, 20'h09001));
    while (beat_number != 0) @(posedge clk);
    #0.1;
    last_beat = 255;
    wait_cycles(20);
    label = $sformatf("misplaced wt_last, phase %0d", phase);
    expect_capture(label, ERR_WT_LAST, issued_start + 1, value);
    expect_read({label, ": ISSUED"}, REG_ISSUED, issued_start + 3);
    value -= issued_start;
  endtask

  // Two read-hosts, then a stray ub_done once they are done; a third
  // read-host and a second stray ub_done must not move the count.
  task automatic stray_done_after_issues(input int phase, output logic [31:0] value);
    logic [31:0] issued_start;
    start_program(phase, issued_start);
    push_instruction(instruction(OP_READ_HOST, 12'd1, 20'h09100));
    push_instruction(instruction(OP_READ_HOST, 12'd1, 20'h09101));
    wait_cycles(30);
    send_stray_done();
    wait_cycles(10);
    push_instruction(instruction(OP_READ_HOST, 12'd1, 20'h09102));
    wait_cycles(30);
    send_stray_done();
    wait_cycles(10);
    expect_capture($sformatf("stray ub_done, phase %0d", phase), ERR_TAG, issued_start + 2, value);
    value -= issued_start;
  endtask

  // Two read-hosts and an activate that the array refuses at the port: the
  // activate issued four cycles before it reached the port, so all three
  // are counted. A core reset follows, as the specification asks.
  task automatic refused_activate(input int phase, output logic [31:0] value);
    logic [31:0] issued_start;
    refuse_array = 1'b1;
    start_program(phase, issued_start);
    push_instruction(instruction(OP_READ_HOST, 12'd1, 20'h09200));
    push_instruction(instruction(OP_READ_HOST, 12'd1, 20'h09201));
    push_instruction(instruction(OP_ACTIVATE, 12'd4, 20'h09300));
    while (arr_cmd_valid !== 1'b1) @(posedge clk);
    #0.1;
    wait_cycles(6);
    refuse_array = 1'b0;
    wait_cycles(20);
    expect_capture($sformatf("refused activate, phase %0d", phase), ERR_ARRAY, issued_start + 3, value);
    value -= issued_start;
    core_reset();
  endtask

  task automatic send_stray_done();
    stray_done = 1'b1;
    @(posedge clk);
    #0.1;
    stray_done = 1'b0;
  endtask

  // ERROR BITS
  task automatic run_error_bits();
    logic [127:0] unknown;
    logic [31:0]  value [2];
    unknown = instruction(OP_UNKNOWN, 12'd1, 20'h0);

    // decoder errors behind a waiting activate
    both_phases("err_opcode", ERR_OPCODE, write_host_free, unknown, 0, 1, 3);
    both_phases("err_count", ERR_COUNT, write_host_free, instruction(OP_READ_HOST, 12'd0, 20'h0), 0, 1, 3);
    both_phases("err_range", ERR_RANGE, write_host_free, instruction(OP_ACTIVATE, 12'd2, 20'hFFFFF), 0, 2, 3);

    // A decoder error while the instruction ahead of it still waits: sent
    // late enough that the first activate has issued, and early enough that
    // the second still waits for its 16 rows.
    both_phases("err_opcode while the activate ahead waits", ERR_OPCODE, unknown, write_host_free, 6, 1, 3);

    // decoder errors in a stream that flows without stalls
    for (int phase = 0; phase < 2; phase++) begin
      flowing_stream("err_opcode", ERR_OPCODE, unknown, 0, phase);
      flowing_stream("err_count", ERR_COUNT, instruction(OP_READ_HOST, 12'd0, 20'h0), 0, phase);
      flowing_stream("err_range", ERR_RANGE, instruction(OP_ACTIVATE, 12'd2, 20'hFFFFF), 1, phase);
    end

    // issue-unit drops, before any tile is owed or swapped in
    both_phases("err_reuse", ERR_REUSE, instruction(OP_MULTIPLY, 12'd4, 20'h0B000, 1'b1), write_host_free, 0, 2, 3);
    both_phases("err_no_tile", ERR_NO_TILE, instruction(OP_MULTIPLY, 12'd4, 20'h0B000), write_host_free, 0, 2, 3);

    // err_prefetch with the weight path full, once for each phase
    for (int phase = 0; phase < 2; phase++) begin
      core_reset();
      fill_weight_path();
      array_held_program("err_prefetch", ERR_PREFETCH, instruction(OP_READ_WEIGHTS, 12'd1, 20'h0), write_host_free,
                         0, 2, 3, phase, value[phase]);
    end
    check("err_prefetch: phase 1 count against phase 0", value[1], value[0]);
    core_reset();

    // errors that belong to no instruction
    for (int phase = 0; phase < 2; phase++) misplaced_wt_last(phase, value[phase]);
    check("misplaced wt_last: phase 1 count against phase 0", value[1], value[0]);
    core_reset();
    for (int phase = 0; phase < 2; phase++) stray_done_after_issues(phase, value[phase]);
    check("stray ub_done: phase 1 count against phase 0", value[1], value[0]);
    for (int phase = 0; phase < 2; phase++) refused_activate(phase, value[phase]);
    check("refused activate: phase 1 count against phase 0", value[1], value[0]);
  endtask

  // ARMING
  // The register takes the first error after ERROR was all clear, and only
  // a write that leaves every bit clear arms it again.
  task automatic issue_then_fail(input logic [19:0] row, input logic [127:0] failing);
    push_instruction(instruction(OP_READ_HOST, 12'd1, row));
    wait_cycles(20);
    push_instruction(failing);
    wait_cycles(20);
  endtask

  task automatic run_arming();
    logic [31:0]  issued_start;
    logic [127:0] unknown;
    logic [127:0] no_rows;
    unknown = instruction(OP_UNKNOWN, 12'd1, 20'h0);
    no_rows = instruction(OP_READ_HOST, 12'd0, 20'h0);
    clear_errors();
    csr_read(REG_ISSUED, issued_start);
    push_instruction(instruction(OP_READ_HOST, 12'd1, 20'h09400));
    issue_then_fail(20'h09401, unknown);
    expect_read("first error: ERROR", REG_ERROR, 32'h001);
    expect_read("first error: ERROR_AT", REG_ERROR_AT, issued_start + 2);

    issue_then_fail(20'h09402, no_rows);
    expect_read("later error: ERROR", REG_ERROR, 32'h003);
    expect_read("later error: ERROR_AT", REG_ERROR_AT, issued_start + 2);

    csr_write(REG_ERROR, 32'h001);
    expect_read("partial clear: ERROR", REG_ERROR, 32'h002);
    issue_then_fail(20'h09403, unknown);
    expect_read("error after a partial clear: ERROR", REG_ERROR, 32'h003);
    expect_read("error after a partial clear: ERROR_AT", REG_ERROR_AT, issued_start + 2);

    // the set bits sit in byte 0, so a clear with strobe 0x2 alone clears none
    csr_write(REG_ERROR, 32'h1FF, 4'h2);
    expect_read("clear of byte 1 alone: ERROR", REG_ERROR, 32'h003);
    issue_then_fail(20'h09404, unknown);
    expect_read("error after a clear of byte 1: ERROR_AT", REG_ERROR_AT, issued_start + 2);

    csr_write(REG_ERROR, 32'h003);
    expect_read("full clear: ERROR", REG_ERROR, 32'h000);
    expect_read("full clear: ERROR_AT until the next error", REG_ERROR_AT, issued_start + 2);
    issue_then_fail(20'h09405, no_rows);
    expect_read("error after a full clear: ERROR", REG_ERROR, 32'h002);
    expect_read("error after a full clear: ERROR_AT", REG_ERROR_AT, issued_start + 6);
  endtask

  // REGISTER ACCESS
  task automatic run_access();
    logic [31:0] value;
    csr_read(REG_ERROR_AT, value);
    if (value == 32'h0) fail("access checks need a captured, non-zero ERROR_AT");
    expect_read("ID", REG_ID, ID_VALUE);
    expect_read("REVISION", REG_REVISION, REVISION_VALUE);
    for (int offset = 1; offset < 4; offset++) begin
      expect_read("ERROR_AT, byte offset", REG_ERROR_AT + 12'(offset), value);
      expect_read("REVISION, byte offset", REG_REVISION + 12'(offset), REVISION_VALUE);
    end

    csr_write(REG_IRQ_ENABLE, 32'h0000_0155);
    for (int offset = 0; offset < 4; offset++) begin
      csr_write(REG_ERROR_AT + 12'(offset), 32'hFFFF_FFFF);
      csr_write(REG_ERROR_AT + 12'(offset), 32'h0000_0000);
      expect_read("ERROR_AT after writes", REG_ERROR_AT, value);
    end
    csr_write(REG_REVISION, 32'h0000_0000);
    expect_read("REVISION after a write", REG_REVISION, REVISION_VALUE);
    expect_read("IRQ_ENABLE after the writes", REG_IRQ_ENABLE, 32'h0000_0155);
    expect_read("CONTROL after the writes", REG_CONTROL, 32'h0000_0000);
    csr_write(REG_IRQ_ENABLE, 32'h0000_0000);

    foreach (UNMAPPED[i]) begin
      expect_response(1'b0, UNMAPPED[i], SLVERR);
      expect_response(1'b1, UNMAPPED[i], SLVERR);
    end
    expect_read("ERROR_AT after the unmapped offsets", REG_ERROR_AT, value);
    expect_read("ID after the unmapped offsets", REG_ID, ID_VALUE);
  endtask

  // CLEAR AND EVENT AT ONE EDGE
  // A clear of ERROR meets a stray ub_done sent at a sweep of clk offsets
  // from the write, with one read-host issued since ERROR_AT was loaded. An
  // event sampled before the clear's edge is cleared with the rest. One
  // sampled at that edge (either clk cycle of its period) or later survives,
  // and it is taken only if the clear left every other bit clear. Any other
  // pair fails, and the sweep must cross the edge. The three clears:
  //   full: 0x1FF over err_tag, whose first stray ub_done loaded ERROR_AT;
  //   partial by data: 0x080 over err_tag and err_opcode;
  //   partial by strobe: 0x1FF with strobe 0x1 over err_tag and err_array,
  //     whose refused activate loaded ERROR_AT before the sweep.
  localparam int CLEAR_FULL = 0;
  localparam int CLEAR_DATA = 1;
  localparam int CLEAR_STROBE = 2;

  task automatic run_clear_edge(input int clear);
    logic [31:0] loaded;
    logic [31:0] issued_start;
    logic [31:0] error_bits;
    logic [31:0] value;
    logic [31:0] kept;
    logic [31:0] taken;
    string       name;
    string       outcome;
    int          first_survivor;
    int          survivors;
    name = clear == CLEAR_FULL ? "full clear edge" : clear == CLEAR_DATA ? "partial clear edge" : "strobe clear edge";
    kept = clear == CLEAR_FULL ? 32'h000 : clear == CLEAR_DATA ? 32'h001 : 32'h100;
    outcome = clear == CLEAR_FULL ? "takes it" : "kept";
    first_survivor = -1;
    survivors = 0;
    if (clear == CLEAR_STROBE) begin
      refused_activate(0, value);
      csr_read(REG_ERROR_AT, loaded);
    end
    for (int offset = 0; offset < 16; offset++) begin
      if (clear == CLEAR_STROBE) begin
        csr_write(REG_ERROR, 32'h0FF, 4'h1);
        csr_read(REG_ISSUED, issued_start);
        send_stray_done();
      end else begin
        clear_errors();
        csr_read(REG_ISSUED, issued_start);
        loaded = issued_start;
        send_stray_done();
        wait_cycles(10);
        if (clear == CLEAR_DATA) push_instruction(instruction(OP_UNKNOWN, 12'd1, 20'h0));
      end
      push_instruction(instruction(OP_READ_HOST, 12'd1, 20'h09500 + 20'(offset)));
      wait_cycles(20);
      fork
        begin
          wait_cycles(8);
          case (clear)
            CLEAR_FULL: csr_write(REG_ERROR, 32'h1FF);
            CLEAR_DATA: csr_write(REG_ERROR, 32'h080);
            default: csr_write(REG_ERROR, 32'h1FF, 4'h1);
          endcase
        end
        begin
          wait_cycles(offset);
          send_stray_done();
        end
      join
      wait_cycles(10);
      csr_read(REG_ERROR, error_bits);
      csr_read(REG_ERROR_AT, value);
      taken = clear == CLEAR_FULL ? issued_start + 1 : loaded;
      check_count++;
      if (error_bits == kept && value == loaded && first_survivor < 0) begin
        $display("ok    %s, offset %2d: event cleared, ERROR_AT kept", name, offset);
      end else if (error_bits == (kept | 32'd1 << ERR_TAG) && value == taken) begin
        $display("ok    %s, offset %2d: event survives, ERROR_AT %s", name, offset, outcome);
        if (first_survivor < 0) first_survivor = offset;
        survivors++;
      end else begin
        $display("MISS  %s, offset %2d: ERROR 0x%03h, ERROR_AT %0d, loaded with %0d", name, offset, error_bits,
                 value, loaded);
        fail($sformatf("%s, offset %0d: ERROR 0x%03h with ERROR_AT %0d, loaded with %0d and %0d issues since",
                       name, offset, error_bits, value, loaded, issued_start + 1 - loaded));
      end
    end
    check_count++;
    if (first_survivor < 2 || survivors < 4)
      fail($sformatf("%s: the sweep does not cross the clear's edge (first survivor at offset %0d)", name,
                     first_survivor));
    else
      $display("ok    %s: first event to survive at offset %0d", name, first_survivor);
  endtask

  // EVENT AGAINST A BURST OF ISSUES
  // Eight read-hosts issue in a burst, and a stray ub_done is sent at each
  // clk offset from the program's start in turn, on both phases. The count
  // starts at 0 and ends at 8, steps by at most one per offset (one issue a
  // clk cycle at most), and is the same on both phases at every offset.
  localparam int BURST = 8;
  localparam int SWEEP = 24;

  task automatic run_burst_sweep();
    logic [31:0] issued_start;
    logic [31:0] error_bits;
    logic [31:0] value;
    int          count [2][SWEEP];
    string       line;
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < SWEEP; offset++) begin
        clear_errors();
        csr_read(REG_ISSUED, issued_start);
        start_in_phase(phase);
        fork
          for (int index = 0; index < BURST; index++)
            push_instruction(instruction(OP_READ_HOST, 12'd1, 20'h0C000 + 20'(16 * offset + index)));
          begin
            wait_cycles(offset);
            send_stray_done();
          end
        join
        wait_cycles(40);
        csr_read(REG_ERROR, error_bits);
        csr_read(REG_ERROR_AT, value);
        count[phase][offset] = int'(value - issued_start);
        if (error_bits != 32'd1 << ERR_TAG)
          fail($sformatf("burst sweep, phase %0d, offset %0d: ERROR 0x%03h", phase, offset, error_bits));
      end
    end

    line = "";
    for (int offset = 0; offset < SWEEP; offset++) line = {line, $sformatf(" %0d", count[0][offset])};
    $display("      burst sweep, phase 0 counts:%s", line);
    line = "";
    for (int offset = 0; offset < SWEEP; offset++) line = {line, $sformatf(" %0d", count[1][offset])};
    $display("      burst sweep, phase 1 counts:%s", line);

    check("burst sweep: count at the first offset", 32'(count[0][0]), 32'd0);
    check("burst sweep: count at the last offset", 32'(count[0][SWEEP-1]), 32'(BURST));
    for (int offset = 0; offset < SWEEP; offset++) begin
      check($sformatf("burst sweep, offset %0d: phase 1 against phase 0", offset), 32'(count[1][offset]),
            32'(count[0][offset]));
      if (offset > 0) begin
        check_count++;
        if (count[0][offset] - count[0][offset-1] < 0 || count[0][offset] - count[0][offset-1] > 1)
          fail($sformatf("burst sweep: count steps from %0d to %0d at offset %0d", count[0][offset-1],
                         count[0][offset], offset));
      end
    end
  endtask

  // RESETS
  task automatic run_resets();
    logic [31:0] value;
    csr_read(REG_ERROR_AT, value);
    if (value == 32'h0) fail("reset checks need a captured, non-zero ERROR_AT");
    core_reset();
    expect_read("ERROR_AT after rst_n alone", REG_ERROR_AT, value);

    csr_aresetn = 1'b0;
    wait_cycles(8);
    csr_aresetn = 1'b1;
    repeat (4) csr_edge();
    expect_read("ERROR_AT after csr_aresetn alone", REG_ERROR_AT, 32'h0);
    expect_read("ERROR after csr_aresetn alone", REG_ERROR, 32'h0);
    expect_read("ISSUED after csr_aresetn alone", REG_ISSUED, 32'h0);

    // the register takes the first error after the reset
    issue_then_fail(20'h09600, instruction(OP_UNKNOWN, 12'd1, 20'h0));
    expect_read("first error after csr_aresetn alone: ERROR_AT", REG_ERROR_AT, 32'h1);
  endtask

  // WATCHDOG
  initial begin
    repeat (40000) @(posedge clk);
    fail("watchdog: the sequence did not finish");
    $display("BENCH FAIL: %0d of %0d checks failed, first: %s", failure_count, check_count, first_failure);
    $finish;
  end

  // SEQUENCE
  initial begin
    wait_cycles(8);
    rst_n = 1'b1;
    csr_aresetn = 1'b1;
    repeat (4) csr_edge();

    expect_read("ERROR_AT at power-up", REG_ERROR_AT, 32'h0);
    expect_read("ERROR at power-up", REG_ERROR, 32'h0);
    run_error_bits();
    run_arming();
    run_access();
    run_clear_edge(CLEAR_FULL);
    run_clear_edge(CLEAR_DATA);
    run_clear_edge(CLEAR_STROBE);
    run_burst_sweep();
    run_resets();

    $display("SUMMARY %0d checks, %0d failed", check_count, failure_count);
    if (failure_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed, first: %s", failure_count, check_count, first_failure);
    end
    $finish;
  end

endmodule
