--- a/rtl/csr_regs.sv
+++ b/rtl/csr_regs.sv
@@ -4,6 +4,7 @@
   input  logic        csr_clk,
   input  logic        csr_clk_phase,
   input  logic        reset_n,          // csr domain synchronizer output
+  input  logic        test_enable,      // scan shift: clock gates open
 
   // REGISTER ACCESS
   input  logic        write_enable,
@@ -34,7 +35,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4A53_4551;
-  localparam logic [31:0] REVISION_VALUE = 32'h0001_0101;  // [23:16] variant, [15:8] base layers, [7:0] metal fix
+  localparam logic [31:0] REVISION_VALUE = 32'h0001_0200;  // [23:16] variant, [15:8] base layers, [7:0] metal fix
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
   localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
@@ -46,6 +47,7 @@
   localparam logic [9:0] ADDRESS_STALLED = 10'h00A;
   localparam logic [9:0] ADDRESS_TILES = 10'h00B;
   localparam logic [9:0] ADDRESS_REVISION = 10'h010;
+  localparam logic [9:0] ADDRESS_ERROR_AT = 10'h011;
 
   // CORE EVENT HOLDING
   // Events of the clk cycle before a csr_clk edge are held here, and those of
@@ -94,7 +96,8 @@
       ADDRESS_BUSY,
       ADDRESS_STALLED,
       ADDRESS_TILES,
-      ADDRESS_REVISION: write_error = 1'b0;
+      ADDRESS_REVISION,
+      ADDRESS_ERROR_AT: write_error = 1'b0;
       default: write_error = 1'b1;
     endcase
   end
@@ -169,6 +172,39 @@
     end
   end
 
+  // ERROR_AT
+  // The number of instructions issued in the clk cycles before the clk cycle
+  // of the first error event since ERROR was all clear. An error of the
+  // held cycle (the first clk cycle of the csr_clk period) comes before that
+  // cycle's issue, so the count is ISSUED as it stood at the period's start;
+  // an error of the cycle that ends on the edge alone also counts the held
+  // cycle's issue. The register is armed while every ERROR bit is clear after
+  // this edge's write, so an event at the very edge of the clear is taken.
+  // Its flops have no reset pin: the gate also opens while the domain's reset
+  // is active, and the register then loads 0.
+  logic [31:0] error_at_q;
+  logic        error_at_capture;
+  logic        error_at_clock;
+
+  assign error_at_capture = ~|(error_q & ~error_clear) & |(error_held | error_event);
+
+  clock_gate u_error_at_gate (
+    .clk         (csr_clk),
+    .enable      (error_at_capture | ~reset_n),
+    .test_enable (test_enable),
+    .gated_clk   (error_at_clock)
+  );
+
+  always_ff @(posedge error_at_clock) begin
+    if (!reset_n) begin
+      error_at_q <= '0;
+    end else if (|error_held) begin
+      error_at_q <= issued_count;
+    end else begin
+      error_at_q <= issued_count + 32'(issued_held);
+    end
+  end
+
   // STATUS SAMPLE
   logic [27:0] status_q;
 
@@ -196,6 +232,7 @@
       ADDRESS_STALLED: read_data = stalled_count;
       ADDRESS_TILES: read_data = tile_count;
       ADDRESS_REVISION: read_data = REVISION_VALUE;
+      ADDRESS_ERROR_AT: read_data = error_at_q;
       default: read_error = 1'b1;
     endcase
   end
--- a/rtl/mxu_seq.sv
+++ b/rtl/mxu_seq.sv
@@ -430,6 +430,7 @@
     .csr_clk         (csr_clk),
     .csr_clk_phase   (csr_clk_phase),
     .reset_n         (csr_reset_n),
+    .test_enable     (scan_en),
     .write_enable    (write_enable),
     .write_address   (write_address),
     .write_data      (write_data),
