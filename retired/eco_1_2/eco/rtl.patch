--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -44,6 +44,7 @@
 
   localparam int LINKS = 6;
   localparam int KINDS = 8;
+  localparam int KIND_TRUNCATED = 3;
 
   // Every register lies below 0x40, and the upper half of the map reads zero.
   localparam logic [5:0] ADDRESS_ID          = 6'h00;
@@ -61,7 +62,7 @@
   localparam logic [5:0] ADDRESS_CLUSTERS    = 6'h0F;
   localparam logic [5:0] ADDRESS_COUNTERS    = 6'h10;
 
-  localparam logic [31:0] CHIP_ID      = 32'h4843_5301;
+  localparam logic [31:0] CHIP_ID      = 32'h4843_5302;
   localparam logic [31:0] LATE_MAXIMUM = 32'd6;
   localparam logic [31:0] HIT_MAXIMUM  = 32'd512;
 
@@ -270,6 +271,7 @@
 
   // COUNTERS
   // A write to a counter's address clears it, and the clear wins over an event.
+  // The truncated counters stop at 0xFFFF, and every other counter wraps.
   logic [KINDS-1:0] link_event [LINKS];
   logic [15:0]      link_count [LINKS][KINDS];
   logic [15:0]      frame_count;
@@ -300,7 +302,7 @@
         for (int kind = 0; kind < KINDS; kind++) begin
           if (write_access & (register_address == ADDRESS_COUNTERS + 6'(KINDS * link + kind))) begin
             link_count[link][kind] <= 16'd0;
-          end else if (link_event[link][kind]) begin
+          end else if (link_event[link][kind] & ~(kind == KIND_TRUNCATED & (&link_count[link][kind]))) begin
             link_count[link][kind] <= link_count[link][kind] + 16'd1;
           end
         end
