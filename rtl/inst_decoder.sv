// Instruction decoder that checks each instruction and computes its UB range end.
module inst_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         instruction_valid,
  output logic         instruction_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] instruction_data,   // reserved bits are ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic         record_valid,
  input  logic         record_ready,
  output logic [2:0]   record_opcode,
  output logic [3:0]   record_flags,
  output logic         record_reuse,
  output logic [11:0]  record_count,
  output logic [19:0]  record_ub_base,
  output logic [7:0]   record_stride,
  output logic [19:0]  record_ub_end,
  output logic [11:0]  record_acc_addr,
  output logic [31:0]  record_wt_addr,
  output logic         err_opcode,
  output logic         err_count,
  output logic         err_range
);

  localparam logic [2:0] OP_READ_WEIGHTS = 3'd2;

  // FIELDS
  logic [3:0]  opcode;
  logic [11:0] count;
  logic [7:0]  stride;
  logic        opcode_known;
  logic        count_zero;
  logic        accept;
  logic [19:0] offset;

  assign opcode = instruction_data[3:0];
  assign count = instruction_data[27:16];
  assign stride = instruction_data[59:52];
  assign opcode_known = opcode >= 4'd1 && opcode <= 4'd5;
  assign count_zero = count == 12'd0;
  assign accept = instruction_valid & instruction_ready;
  assign offset = {8'd0, count} * {12'd0, stride};

  // STAGE 1: COUNT TIMES STRIDE
  logic        stage_valid;
  logic [2:0]  stage_opcode;
  logic [3:0]  stage_flags;
  logic        stage_reuse;
  logic [11:0] stage_count;
  logic [19:0] stage_base;
  logic [7:0]  stage_stride;
  logic [19:0] stage_offset;
  logic [11:0] stage_acc_addr;
  logic [31:0] stage_wt_addr;
  logic        stage_clock;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_opcode <= opcode[2:0];
    stage_flags <= instruction_data[7:4];
    stage_reuse <= instruction_data[8];
    stage_count <= count;
    stage_base <= instruction_data[51:32];
    stage_stride <= stride;
    stage_offset <= offset;
    stage_acc_addr <= instruction_data[75:64];
    stage_wt_addr <= instruction_data[127:96];
  end

  // STAGE 2: RANGE END WITH CARRY
  // The end is base + count * stride - stride, which keeps the decrement of
  // count out of the product. It cannot go below base since count is at
  // least 1, so bit 20 is the carry past the UB.
  logic [20:0] end_sum;
  logic        range_error;
  logic        advance;
  logic        record_load;
  logic        record_clock;

  assign end_sum = {1'b0, stage_base} + {1'b0, stage_offset} - {13'd0, stage_stride};
  assign range_error = stage_opcode != OP_READ_WEIGHTS && end_sum[20];
  assign advance = stage_valid && (range_error || !record_valid || record_ready);
  assign record_load = advance & ~range_error;
  assign instruction_ready = !stage_valid || advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      record_valid <= 1'b0;
      err_opcode <= 1'b0;
      err_count <= 1'b0;
      err_range <= 1'b0;
    end else begin
      if (instruction_ready) begin
        stage_valid <= instruction_valid & opcode_known & ~count_zero;
      end
      if (!record_valid || record_ready) begin
        record_valid <= record_load;
      end
      err_opcode <= accept & ~opcode_known;
      err_count <= accept & opcode_known & count_zero;
      err_range <= advance & range_error;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (test_enable),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_opcode <= stage_opcode;
    record_flags <= stage_flags;
    record_reuse <= stage_reuse;
    record_count <= stage_count;
    record_ub_base <= stage_base;
    record_stride <= stage_stride;
    record_ub_end <= end_sum[19:0];
    record_acc_addr <= stage_acc_addr;
    record_wt_addr <= stage_wt_addr;
  end

endmodule
