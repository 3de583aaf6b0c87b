`timescale 1ns/1ps
module four_state_tb;

  localparam real PERIOD_NS = 1.15;
  localparam int RUN_CYCLES = 1500;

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
  logic           wt_valid;
  logic           wt_ready;
  logic [511:0]   wt_data;
  logic           wt_last;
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
  logic           csr_bready = 1'b1;
  logic [1:0]     csr_bresp;
  logic           csr_arvalid = 1'b0;
  logic           csr_arready;
  logic [11:0]    csr_araddr = '0;
  logic           csr_rvalid;
  logic           csr_rready = 1'b1;
  logic [31:0]    csr_rdata;
  logic [1:0]     csr_rresp;
  logic           csr_irq;

  mxu_seq dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // CONTROL OUTPUT WATCH
  // Sampled at the falling edge, where every output has settled. Core outputs
  // are watched from the second clk edge after both resets rise, csr_ outputs
  // from the second csr_clk edge. A field that a valid qualifies is watched
  // only while that valid is high, because its register has no reset.
  logic       core_checking = 1'b0;
  logic       csr_checking = 1'b0;
  int         checked_cycles = 0;
  int         unknown_samples = 0;
  int         unknown_count[string];
  realtime    unknown_first[string];
  realtime    unknown_last[string];

  task automatic watch(input logic enabled, input string name, input logic [4:0] value);
    if (enabled && $isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_first[name] = $realtime;
      end
      unknown_count[name]++;
      unknown_last[name] = $realtime;
      unknown_samples++;
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      checked_cycles++;
    end

    // core domain
    watch(core_checking, "csr_clk_phase", csr_clk_phase);
    watch(core_checking, "inst_ready", inst_ready);
    watch(core_checking, "wt_req_valid", wt_req_valid);
    watch(core_checking, "wt_ready", wt_ready);
    watch(core_checking, "ub_rd_valid", ub_rd_valid);
    watch(core_checking && ub_rd_valid === 1'b1, "ub_rd_host", ub_rd_host);
    watch(core_checking && ub_rd_valid === 1'b1, "ub_rd_last", ub_rd_last);
    watch(core_checking, "ub_wr_valid", ub_wr_valid);
    watch(core_checking && ub_wr_valid === 1'b1, "ub_wr_host", ub_wr_host);
    watch(core_checking && ub_wr_valid === 1'b1, "ub_wr_tag", ub_wr_tag);
    watch(core_checking && ub_wr_valid === 1'b1, "ub_wr_last", ub_wr_last);
    watch(core_checking, "ub_done_ready", ub_done_ready);
    watch(core_checking, "arr_wt_valid", arr_wt_valid);
    watch(core_checking, "arr_wt_start", arr_wt_start);
    watch(core_checking, "arr_cmd_valid", arr_cmd_valid);
    watch(core_checking && arr_cmd_valid === 1'b1, "arr_cmd_op", arr_cmd_op);

    // csr domain
    watch(csr_checking, "csr_awready", csr_awready);
    watch(csr_checking, "csr_wready", csr_wready);
    watch(csr_checking, "csr_bvalid", csr_bvalid);
    watch(csr_checking && csr_bvalid === 1'b1, "csr_bresp", csr_bresp);
    watch(csr_checking, "csr_arready", csr_arready);
    watch(csr_checking, "csr_rvalid", csr_rvalid);
    watch(csr_checking && csr_rvalid === 1'b1, "csr_rresp", csr_rresp);
    watch(csr_checking, "csr_irq", csr_irq);
  end

  // WEIGHT SOURCE
  // One tile of 256 beats for each request, beats back to back.
  int tiles_owed = 0;
  int beats_left = 0;
  int beats_taken = 0;

  always @(posedge clk) begin
    if (rst_n && wt_req_valid === 1'b1 && wt_req_ready) begin
      tiles_owed <= tiles_owed + 1;
    end
    if (wt_valid && wt_ready === 1'b1) begin
      beats_left <= beats_left - 1;
      beats_taken <= beats_taken + 1;
    end else if (beats_left == 0 && tiles_owed > 0) begin
      beats_left <= 256;
      tiles_owed <= tiles_owed - 1;
    end
  end

  always_comb begin
    wt_valid = beats_left > 0;
    wt_last = beats_left == 1;
    wt_data = {16{beats_taken}};
  end

  // ARRAY
  // Busy for a command's rows, ready again in the cycle after.
  int array_busy = 0;

  always @(posedge clk) begin
    if (arr_cmd_valid === 1'b1 && arr_cmd_ready) begin
      array_busy <= arr_cmd_rows - 1;
    end else if (array_busy > 0) begin
      array_busy <= array_busy - 1;
    end
  end

  assign arr_cmd_ready = rst_n && array_busy == 0;

  // UNIFIED BUFFER
  // Completes each write stream 20 cycles after its last row.
  logic [4:0] done_tags[$];
  int         done_due[$];
  int         cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ub_wr_valid === 1'b1 && ub_wr_ready && ub_wr_last === 1'b1) begin
      done_tags.push_back(ub_wr_tag);
      done_due.push_back(cycle + 20);
    end
    if (ub_done_valid && ub_done_ready === 1'b1) begin
      void'(done_tags.pop_front());
      void'(done_due.pop_front());
    end
  end

  always_comb begin
    ub_done_valid = done_tags.size() > 0 && done_due[0] <= cycle;
    ub_done_tag = done_tags.size() > 0 ? done_tags[0] : '0;
  end

  // INSTRUCTIONS
  function automatic logic [127:0] instruction(input logic [3:0] opcode, input logic reuse, input int count,
                                               input logic [19:0] ub_base, input logic [31:0] wt_addr);
    logic [127:0] word = '0;
    word[3:0] = opcode;
    word[8] = reuse;
    word[27:16] = count;
    word[51:32] = ub_base;
    word[59:52] = 8'd1;
    word[127:96] = wt_addr;
    return word;
  endfunction

  task automatic push(input logic [127:0] word);
    inst_data = word;
    inst_valid = 1'b1;
    do @(negedge clk); while (inst_ready !== 1'b1);
    @(posedge clk);
    #0.1 inst_valid = 1'b0;
  endtask

  // AXI4-LITE MASTER
  // The master runs on clk and moves only at edges that end a csr_clk_phase cycle.
  task automatic csr_edge();
    do @(negedge clk); while (csr_clk_phase !== 1'b1);
    @(posedge clk);
    #0.1;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    csr_awaddr = address;
    csr_wdata = data;
    csr_wstrb = 4'hF;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    while (csr_awvalid || csr_wvalid) begin
      do @(negedge clk); while (csr_clk_phase !== 1'b1);
      address_taken = csr_awvalid && csr_awready === 1'b1;
      data_taken = csr_wvalid && csr_wready === 1'b1;
      @(posedge clk);
      #0.1;
      if (address_taken) csr_awvalid = 1'b0;
      if (data_taken) csr_wvalid = 1'b0;
    end
    while (csr_bvalid !== 1'b1) csr_edge();
    csr_edge();
  endtask

  task automatic csr_read(input logic [11:0] address, input logic [31:0] expected);
    logic taken;
    csr_araddr = address;
    csr_arvalid = 1'b1;
    do begin
      do @(negedge clk); while (csr_clk_phase !== 1'b1);
      taken = csr_arready === 1'b1;
      @(posedge clk);
      #0.1;
    end while (!taken);
    csr_arvalid = 1'b0;
    while (csr_rvalid !== 1'b1) csr_edge();
    $display("CSR 0x%03h = 0x%08h", address, csr_rdata);
    if (csr_rdata !== expected) begin
      $error("CSR 0x%03h reads 0x%08h, expected 0x%08h", address, csr_rdata, expected);
    end
    csr_edge();
  endtask

  // SUMMARY
  task automatic finish_run();
    foreach (unknown_count[name]) begin
      $display("UNKNOWN %s in %0d samples, %0.2f to %0.2f ns", name, unknown_count[name], unknown_first[name],
               unknown_last[name]);
    end
    $display("FIGURE beats_taken %0d", beats_taken);
    $display("FIGURE checked_cycles %0d", checked_cycles);
    $display("FIGURE unknown_control_samples %0d", unknown_samples);
    if (beats_taken != 256) begin
      $error("the weight source delivered %0d beats of one tile", beats_taken);
    end
    if (unknown_samples > 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 20000);
    $error("watchdog: the program did not finish");
    finish_run();
  end

  // SEQUENCE
  initial begin
    repeat (8) @(posedge clk);
    #0.3 rst_n = 1'b1;
    csr_aresetn = 1'b1;
    repeat (2) @(posedge clk);
    #0.1 core_checking = 1'b1;
    repeat (2) csr_edge();
    csr_checking = 1'b1;

    fork
      begin
        push(instruction(4'd2, 1'b0, 1, 20'h0, 32'h0001_0000));
        push(instruction(4'd3, 1'b0, 8, 20'h00100, 32'h0));
        push(instruction(4'd4, 1'b0, 8, 20'h00200, 32'h0));
        push(instruction(4'd5, 1'b0, 4, 20'h00200, 32'h0));
        push(instruction(4'd1, 1'b0, 4, 20'h00300, 32'h0));
        push(instruction(4'd3, 1'b1, 4, 20'h00100, 32'h0));
        push(instruction(4'd15, 1'b0, 1, 20'h0, 32'h0));
      end
      begin
        csr_write(12'h010, 32'h1FF);
        csr_read(12'h000, 32'h4A53_4551);
      end
    join
    repeat (RUN_CYCLES) @(posedge clk);

    // the unknown opcode alone sets an error, and the other six issue
    csr_read(12'h00C, 32'h0000_0001);
    csr_read(12'h020, 32'd6);
    if (csr_irq !== 1'b1) begin
      $error("csr_irq is %b with err_opcode set and enabled", csr_irq);
    end

    finish_run();
  end

endmodule
