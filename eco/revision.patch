--- a/rtl/csr_regs.sv
+++ b/rtl/csr_regs.sv
@@ -34,6 +34,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4A53_4551;
+  localparam logic [31:0] REVISION_VALUE = 32'h0001_0101;  // [23:16] variant, [15:8] base layers, [7:0] metal fix
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
   localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
@@ -44,6 +45,7 @@
   localparam logic [9:0] ADDRESS_BUSY = 10'h009;
   localparam logic [9:0] ADDRESS_STALLED = 10'h00A;
   localparam logic [9:0] ADDRESS_TILES = 10'h00B;
+  localparam logic [9:0] ADDRESS_REVISION = 10'h010;
 
   // CORE EVENT HOLDING
   // Events of the clk cycle before a csr_clk edge are held here, and those of
@@ -91,7 +93,8 @@
       ADDRESS_ISSUED,
       ADDRESS_BUSY,
       ADDRESS_STALLED,
-      ADDRESS_TILES: write_error = 1'b0;
+      ADDRESS_TILES,
+      ADDRESS_REVISION: write_error = 1'b0;
       default: write_error = 1'b1;
     endcase
   end
@@ -192,6 +195,7 @@
       ADDRESS_BUSY: read_data = busy_count;
       ADDRESS_STALLED: read_data = stalled_count;
       ADDRESS_TILES: read_data = tile_count;
+      ADDRESS_REVISION: read_data = REVISION_VALUE;
       default: read_error = 1'b1;
     endcase
   end
