// Control and status registers on csr_clk, with the core event holding on clk.
module csr_regs (
  input  logic        clk,
  input  logic        csr_clk,
  input  logic        csr_clk_phase,
  input  logic        reset_n,          // csr domain synchronizer output

  // REGISTER ACCESS
  input  logic        write_enable,
  input  logic [9:0]  write_address,    // word address
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  input  logic [9:0]  read_address,     // word address
  output logic [31:0] read_data,
  output logic        read_error,

  // CORE EVENTS AND STATUS
  input  logic [8:0]  error_event,
  input  logic        issued_event,
  input  logic        busy_event,
  input  logic        stalled_event,
  input  logic        tile_event,
  input  logic [7:0]  queue_level,
  input  logic [5:0]  scoreboard_used,
  input  logic [7:0]  slot_state,
  input  logic        shadow_loaded,
  input  logic        active_valid,
  input  logic [3:0]  stall_cause,

  // CORE CONTROL AND INTERRUPT
  output logic        pause,
  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h4A53_4551;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_ERROR = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDRESS_ISSUED = 10'h008;
  localparam logic [9:0] ADDRESS_BUSY = 10'h009;
  localparam logic [9:0] ADDRESS_STALLED = 10'h00A;
  localparam logic [9:0] ADDRESS_TILES = 10'h00B;

  // CORE EVENT HOLDING
  // Events of the clk cycle before a csr_clk edge are held here, and those of
  // the cycle that ends on the edge are taken straight from the core, so the
  // csr_clk registers see both cycles of every period.
  logic [8:0] error_held;
  logic       issued_held;
  logic       busy_held;
  logic       stalled_held;
  logic       tile_held;

  always_ff @(posedge clk) begin
    if (!csr_clk_phase) begin
      error_held <= error_event;
      issued_held <= issued_event;
      busy_held <= busy_event;
      stalled_held <= stalled_event;
      tile_held <= tile_event;
    end
  end

  // WRITE DECODE
  logic [31:0] write_mask;
  logic        write_control;
  logic        write_error_bits;
  logic        write_irq_enable;

  assign write_mask = {
    {8{write_strobe[3]}},
    {8{write_strobe[2]}},
    {8{write_strobe[1]}},
    {8{write_strobe[0]}}
  };
  assign write_control = write_enable & (write_address == ADDRESS_CONTROL);
  assign write_error_bits = write_enable & (write_address == ADDRESS_ERROR);
  assign write_irq_enable = write_enable & (write_address == ADDRESS_IRQ_ENABLE);

  always_comb begin
    case (write_address)
      ADDRESS_ID,
      ADDRESS_CONTROL,
      ADDRESS_STATUS,
      ADDRESS_ERROR,
      ADDRESS_IRQ_ENABLE,
      ADDRESS_ISSUED,
      ADDRESS_BUSY,
      ADDRESS_STALLED,
      ADDRESS_TILES: write_error = 1'b0;
      default: write_error = 1'b1;
    endcase
  end

  // CONTROL AND IRQ_ENABLE
  logic       pause_q;
  logic [8:0] irq_enable_q;
  logic [8:0] irq_enable_next;

  assign irq_enable_next = write_irq_enable
                         ? (irq_enable_q & ~write_mask[8:0]) | (write_data[8:0] & write_mask[8:0])
                         : irq_enable_q;

  always_ff @(posedge csr_clk) begin
    if (!reset_n) begin
      pause_q <= 1'b0;
      irq_enable_q <= '0;
    end else begin
      if (write_control && write_strobe[0]) begin
        pause_q <= write_data[0];
      end
      irq_enable_q <= irq_enable_next;
    end
  end

  // ERROR
  // A core event wins over a write-one-to-clear of the same bit at one edge,
  // so no event is lost.
  logic [8:0] error_q;
  logic [8:0] error_clear;
  logic [8:0] error_next;

  assign error_clear = write_error_bits ? (write_data[8:0] & write_mask[8:0]) : 9'd0;
  assign error_next = (error_q & ~error_clear) | error_held | error_event;

  always_ff @(posedge csr_clk) begin
    if (!reset_n) begin
      error_q <= '0;
    end else begin
      error_q <= error_next;
    end
  end

  // INTERRUPT
  logic irq_q;

  always_ff @(posedge csr_clk) begin
    if (!reset_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(error_next & irq_enable_next);
    end
  end

  // COUNTERS
  logic [31:0] issued_count;
  logic [31:0] busy_count;
  logic [31:0] stalled_count;
  logic [31:0] tile_count;

  always_ff @(posedge csr_clk) begin
    if (!reset_n) begin
      issued_count <= '0;
      busy_count <= '0;
      stalled_count <= '0;
      tile_count <= '0;
    end else begin
      issued_count <= issued_count + 32'(issued_held) + 32'(issued_event);
      busy_count <= busy_count + 32'(busy_held) + 32'(busy_event);
      stalled_count <= stalled_count + 32'(stalled_held) + 32'(stalled_event);
      tile_count <= tile_count + 32'(tile_held) + 32'(tile_event);
    end
  end

  // STATUS SAMPLE
  logic [27:0] status_q;

  always_ff @(posedge csr_clk) begin
    status_q <= {stall_cause,
                 active_valid,
                 shadow_loaded,
                 slot_state,
                 scoreboard_used,
                 queue_level};
  end

  // READ MUX
  always_comb begin
    read_data = 32'd0;
    read_error = 1'b0;
    case (read_address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_CONTROL: read_data = {31'd0, pause_q};
      ADDRESS_STATUS: read_data = {4'd0, status_q};
      ADDRESS_ERROR: read_data = {23'd0, error_q};
      ADDRESS_IRQ_ENABLE: read_data = {23'd0, irq_enable_q};
      ADDRESS_ISSUED: read_data = issued_count;
      ADDRESS_BUSY: read_data = busy_count;
      ADDRESS_STALLED: read_data = stalled_count;
      ADDRESS_TILES: read_data = tile_count;
      default: read_error = 1'b1;
    endcase
  end

  assign pause = pause_q;
  assign irq = irq_q;

endmodule
