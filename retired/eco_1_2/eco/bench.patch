--- a/design.json
+++ b/design.json
@@ -71,14 +71,14 @@
       "+test=clusters +seed=2",
       "+test=late,queued +seed=3",
       "+test=limit +seed=4",
-      "+test=registers +seed=5",
+      "+test=registers,clears +seed=5",
       "+test=bist +seed=6",
       "+test=resets,pointers +seed=7",
       "+test=beats +seed=8",
       "+test=links +seed=9",
       "+test=overload +seed=10",
       "+test=bxload,handshakes +seed=11",
-      "+test=stalls +seed=12"
+      "+test=stalls,saturation +seed=12"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -62,6 +62,27 @@
      - resets across the SPI handshake and a ``BX_LOAD``, see below
    * - ``stalls``
      - a link waiting for its bank while another is served, ``out_busy``
+   * - ``clears``
+     - a clear of a ``truncated`` counter placed in each core cycle across
+       a truncation, chained after ``registers``
+   * - ``saturation``
+     - every link's ``truncated`` counter past 0xFFFF and held there, the
+       ``hits`` counters wrapping, a clear of a held counter, chained after
+       ``stalls``
+
+Release 1.2 counters
+--------------------
+
+The ``saturation`` test sets ``HIT_LIMIT`` to zero, so every hit is
+truncated. A link sends at most one hit every eight link cycles, so the
+65,536 truncations that take a counter past 0xFFFF need 13.4 ms of
+simulated time. This run alone takes about 74 s in Verilator, well over the
+40 s that the sign-off bench allows for all runs together.
+
+In ``clears`` the clear moves by one core cycle a step. A counter that read
+1 shows a clear ahead of the last truncation, and 0 a clear in or after its
+cycle. The test fails unless the steps go from 1 to 0 exactly once and never
+read more, which an increment that won over the clear would leave.
 
 Reset placement
 ---------------
--- a/tb/hcs_model.sv
+++ b/tb/hcs_model.sv
@@ -147,9 +147,14 @@
       late_window = value;
     endfunction
 
+    // The truncated counters stop at 0xFFFF, and the others wrap on the pins.
     function void add_count(int link, int counter, bit sure);
       if (sure) count_lo[link][counter]++;
       count_hi[link][counter]++;
+      if (counter == CNT_TRUNCATED) begin
+        if (count_lo[link][counter] > 'hFFFF) count_lo[link][counter] = 'hFFFF;
+        if (count_hi[link][counter] > 'hFFFF) count_hi[link][counter] = 'hFFFF;
+      end
     endfunction
 
     // RECEIVER
--- a/tb/hcs_bench.sv
+++ b/tb/hcs_bench.sv
@@ -21,7 +21,7 @@
   localparam int REG_FRAMES = 'h0E;
   localparam int REG_CLUSTERS = 'h0F;
   localparam int REG_COUNTERS = 'h10;
-  localparam bit [31:0] CHIP_ID = 32'h4843_5301;
+  localparam bit [31:0] CHIP_ID = 32'h4843_5302;
 
   localparam int CORE_RESET = 'h100;
   localparam int LINK_RESET = 'h200;
@@ -984,8 +984,9 @@
           fail($sformatf("link %0d: hits %0d + overflow %0d + flushed %0d differ from the %0d hits received", l,
                          value[CNT_HITS], value[CNT_OVERFLOW], value[CNT_FLUSHED], model.completed[l]));
 
-        // every judged hit is accepted into a frame on the pins or dropped by one rule
-        if (!counters_cleared[l] && !frames_lost &&
+        // every judged hit is accepted into a frame on the pins or dropped by one rule,
+        // which a saturated truncated counter no longer shows
+        if (!counters_cleared[l] && !frames_lost && model.count_hi[l][CNT_TRUNCATED] < 'hFFFF &&
             ((value[CNT_HITS] - board.accepted_seen[l] - value[CNT_LATE] - value[CNT_TRUNCATED] - value[CNT_LOW_TOT]) & 'hFFFF) != 0)
           fail($sformatf("link %0d: hits %0d differ from %0d accepted + %0d late + %0d truncated + %0d low_tot", l,
                          value[CNT_HITS], board.accepted_seen[l], value[CNT_LATE], value[CNT_TRUNCATED], value[CNT_LOW_TOT]));
--- a/tb/hcs_tests.sv
+++ b/tb/hcs_tests.sv
@@ -49,6 +49,8 @@
         "pointers": test_pointers();
         "handshakes": test_handshakes();
         "queued": test_queued();
+        "clears": test_clears();
+        "saturation": test_saturation();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
@@ -620,6 +622,99 @@
       final_check();
     endtask
 
+    // -------------------------------------------------------------------------
+    // CLEAR AGAINST AN EVENT IN THE SAME CYCLE
+    // -------------------------------------------------------------------------
+    // Link 2 sends four hits against a limit of zero, and each step places the
+    // clear of its truncated counter one core cycle later, across the cycle in
+    // which the last hit is counted. The counter reads 1 while the clear comes
+    // first and 0 from the event's own cycle on. An event that won over the
+    // clear would leave the count from before the clear plus one, at least 4.
+    task test_clears();
+      bit [31:0] value;
+      int        n48;
+      int        last;
+      int        ones;
+      int        zeros;
+      watchdog_us = 600.0;
+      chip_reset();
+      enable_links(6'b000100);
+      reg_write(REG_HIT_LIMIT, 0);
+      ones = 0;
+      zeros = 0;
+      for (int step = 0; step < 16; step++) begin
+        spi_place(4, 2.0 + step * core_period, n48);
+        last = n48 + 2;
+        for (int i = 3; i >= 0; i--) queue_hit_at(2, 4 * step + i, 100, 5, 10, frame_hi(last - 8 * i), last - 8 * i);
+        reg_write(REG_COUNTERS + 8 * 2 + CNT_TRUNCATED, 0);
+        reg_read(REG_COUNTERS + 8 * 2 + CNT_TRUNCATED, value);
+        $display("%0.1f ns: clear at step %0d: link 2 truncated reads %0d", $realtime, step, value);
+        if (value > 1)
+          fail($sformatf("link 2 truncated reads %0d after a clear at step %0d, expected 0 or 1", value, step));
+        else if (value == 1 && zeros != 0)
+          fail($sformatf("link 2 truncated reads 1 after a clear at step %0d, later than a clear that left 0", step));
+        if (value == 0) zeros++;
+        if (value == 1) ones++;
+      end
+      if (ones == 0 || zeros == 0)
+        fail($sformatf("bench: the clears never crossed the last hit's event (%0d read 1, %0d read 0)", ones, zeros));
+      reg_write(REG_HIT_LIMIT, 512);
+      quiet_links();
+      clear_link_counters(2);
+      final_check();
+    endtask
+
+    // -------------------------------------------------------------------------
+    // SATURATING TRUNCATED COUNTERS
+    // -------------------------------------------------------------------------
+    // Against a limit of zero every hit is truncated and counted as a hit too.
+    // A link sends a hit every eight link cycles, so the 65,536 truncations
+    // that take a counter past 0xFFFF need about 13.3 ms on every link at once.
+    task test_saturation();
+      int value;
+      bit past;
+      watchdog_us = 14500.0;
+      chip_reset();
+      enable_links(ALL_LINKS);
+      reg_write(REG_HIT_LIMIT, 0);
+      set_generators(GEN_SINGLES, ALL_LINKS, 0);
+      do begin
+        wait_edges(64);
+        past = 1;
+        for (int l = 0; l < LINKS; l++) if (model.completed[l] <= 'h10000) past = 0;
+      end while (!past);
+
+      // saturated while the links still send, and after they stop
+      for (int l = 0; l < LINKS; l++) counter_check(l, CNT_TRUNCATED, value);
+      quiet_links();
+      for (int l = 0; l < LINKS; l++) begin
+        counter_check(l, CNT_TRUNCATED, value);
+        if (value != 'hFFFF)
+          fail($sformatf("link %0d truncated reads %0d after %0d truncations, expected 65535", l, value,
+                         model.completed[l]));
+      end
+
+      // the hits counters wrap
+      for (int l = 0; l < LINKS; l++) begin
+        counter_check(l, CNT_HITS, value);
+        if (value != (model.completed[l] & 'hFFFF))
+          fail($sformatf("link %0d hits reads %0d after %0d hits, expected %0d", l, value, model.completed[l],
+                         model.completed[l] & 'hFFFF));
+      end
+
+      // a clear restarts a saturated counter from zero
+      reg_write(REG_COUNTERS + CNT_TRUNCATED, 0);
+      reg_check(REG_COUNTERS + CNT_TRUNCATED, 0, " after a clear of the saturated counter");
+      set_generators(GEN_SINGLES, 6'b000001, 0);
+      #4000.0;
+      quiet_links();
+      counter_check(0, CNT_TRUNCATED, value);
+      if (value == 0 || value == 'hFFFF) fail($sformatf("link 0 truncated reads %0d after new truncations", value));
+
+      reg_write(REG_HIT_LIMIT, 512);
+      final_check();
+    endtask
+
     // -------------------------------------------------------------------------
     // MEMORY BIST
     // -------------------------------------------------------------------------
--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -9,7 +9,7 @@
   localparam real SPI_PERIOD_NS = 100.0;
   localparam real RESET_NS = 200.0;
   localparam real RUN_NS = 8000.0;
-  localparam logic [31:0] CHIP_ID = 32'h48435301;
+  localparam logic [31:0] CHIP_ID = 32'h48435302;
 
   // PORTS
   logic              clk_core = 1'b0;
