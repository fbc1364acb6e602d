// Test sequences of the readout chip's testbench, one method for each run.
`timescale 1ns/1ps

package hcs_tests_pkg;

  import hcs_model_pkg::*;
  import hcs_scoreboard_pkg::*;
  import hcs_bench_pkg::*;

  class hcs_tests extends hcs_bench;

    function new(virtual hcs_pins pins_handle);
      super.new(pins_handle);
    endfunction

    // A run may chain tests, as in +test=resets,pointers. Each starts with rst_n.
    task run();
      string names [$];
      int    from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (names[i]) begin
        test_start = $realtime;
        run_one(names[i]);
      end
      finish_run();
    endtask

    task run_one(string name);
      $display("test %s, seed %0d, core clock %0.3f ns", name, seed, core_period);
      case (name)
        "workload": test_workload();
        "clusters": test_clusters();
        "late": test_late();
        "limit": test_limit();
        "registers": test_registers();
        "bist": test_bist();
        "bistreset": test_bistreset();
        "resets": test_resets();
        "beats": test_beats();
        "links": test_links();
        "linkreset": test_linkreset();
        "overload": test_overload();
        "bxload": test_bxload();
        "stalls": test_stalls();
        "pointers": test_pointers();
        "handshakes": test_handshakes();
        "queued": test_queued();
        "clears": test_clears();
        "saturation": test_saturation();
        "testmode": test_testmode();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // -------------------------------------------------------------------------
    // WORKLOAD: SIX LINKS AT FULL RATE, CLUSTERS OF MEAN SIZE THREE
    // -------------------------------------------------------------------------
    task test_workload();
      int      first_frame;
      int      last_frame;
      real     duration;
      real     rate;
      real     early;
      real     late;
      int      early_count;
      int      late_count;
      int      accepted;
      watchdog_us = 600.0;
      chip_reset();
      enable_links(ALL_LINKS);
      wait_edges(4);
      set_generators(GEN_WORKLOAD, ALL_LINKS);
      #40000.0;
      quiet_links();
      final_check();

      // Sustained rate. Every offered hit must have reached the output, and
      // the delay from a frame's close to its trailer must not grow over the
      // run, so the chip kept pace with what it was offered. The figure is then
      // the offered rate: for each link its hits over the span from its first
      // hit's first nibble to its last hit's last nibble, added over the links,
      // which start together and stop within one cluster of each other.
      accepted = 0;
      for (int l = 0; l < LINKS; l++) accepted += board.accepted_seen[l];
      first_frame = frame_hi(offered_first_edge) + 1;
      last_frame = frame_hi(offered_last_edge) - 1;
      early = 0.0;
      late = 0.0;
      early_count = 0;
      late_count = 0;
      foreach (board.trailer_frame[i]) begin
        int  frame;
        real delay;
        frame = board.trailer_frame[i];
        delay = board.trailer_time[i] - edge_time(frame_first_edge(frame + late_window + 1) + 4);
        if (frame >= first_frame && frame < first_frame + 10) begin
          early += delay;
          early_count++;
        end
        if (frame <= last_frame && frame > last_frame - 10) begin
          late += delay;
          late_count++;
        end
      end
      early = early_count != 0 ? early / early_count : 0.0;
      late = late_count != 0 ? late / late_count : 0.0;
      rate = 0.0;
      for (int l = 0; l < LINKS; l++)
        rate += link_offered[l] * 1000.0 / ((link_last_edge[l] - link_first_edge[l] + 1) * link_period);
      duration = (offered_last_edge - offered_first_edge + 1) * link_period;
      $display("workload: %0d hits offered over %0.1f ns, %0d accepted, close-to-trailer delay %0.1f ns early, %0.1f ns late",
               offered, duration, accepted, early, late);
      if (accepted != offered) fail($sformatf("workload: %0d of %0d offered hits reached the output", accepted, offered));
      if (late - early > 16 * link_period)
        fail($sformatf("workload: output delay grew by %0.1f ns, the chip fell behind", late - early));
      if (accepted == offered && late - early <= 16 * link_period) $display("FIGURE sustained_mhits_per_s %0.2f", rate);
      else $display("FIGURE sustained_mhits_per_s 0");
      if (rate < 30.0) fail($sformatf("workload: sustained rate %0.2f Mhits/s below 30", rate));
    endtask

    // -------------------------------------------------------------------------
    // CLUSTERS: REGION BORDERS, TOT TIES, TOT CLASSES, CROWDED GROUPS
    // -------------------------------------------------------------------------
    task test_clusters();
      int frame;
      int slot_ahead [4] = '{10, 6, 3, 0};
      watchdog_us = 600.0;
      chip_reset();
      enable_links(ALL_LINKS);

      // every region border, in and across groups
      frame = frame_hi(link_edge) + 3;
      plan_hit(0, 127, 10, 1, 5);
      plan_hit(0, 128, 10, 1, 7);
      plan_hit(0, 128, 11, 1, 3);
      plan_hit(0, 255, 20, 1, 9);
      plan_hit(0, 256, 21, 1, 9);
      plan_hit(0, 383, 30, 1, 2);
      plan_hit(0, 384, 31, 1, 6);
      plan_hit(0, 385, 32, 1, 6);
      plan_hit(0, 511, 0, 1, 1);
      plan_hit(0, 512, 0, 1, 1);
      plan_hit(0, 512, 1, 1, 1);
      plan_hit(1, 639, 40, 4, 11);
      plan_hit(1, 641, 40, 4, 12);
      plan_hit(1, 767, 50, 4, 13);
      plan_hit(1, 768, 52, 4, 14);
      plan_hit(1, 895, 511, 4, 31);
      plan_hit(1, 896, 510, 4, 31);
      plan_hit(1, 1023, 511, 4, 20);
      plan_hit(1, 0, 0, 4, 0);
      plan_hit(1, 1, 1, 4, 31);

      // one pixel twice, groups of one link at two fine timestamps
      plan_hit(2, 500, 100, 7, 10);
      plan_hit(2, 500, 100, 7, 12);
      plan_hit(2, 501, 101, 0, 12);
      plan_hit(2, 501, 101, 15, 12);
      plan_hit(3, 700, 200, 0, 4);
      plan_hit(3, 700, 202, 0, 4);
      plan_hit(3, 127, 300, 15, 8);
      plan_hit(3, 128, 301, 15, 8);
      plan_hit(3, 129, 302, 15, 8);
      plan_hit(5, 10, 10, 0, 1);

      // the most hits a group can hold: fourteen, in one region
      for (int i = 0; i < 14; i++) plan_hit(4, 600 + i / 2, 200 + i % 2, 9, 3 + 2 * i);
      send_plan(frame);

      // fourteen hits crossing a border in a chain, in the next frame
      for (int i = 0; i < 14; i++) plan_hit(4, 250 + i, 77 + (i % 2), 2, 31 - i);
      for (int i = 0; i < 14; i++) plan_hit(3, 380 + i, 400, 2, 16);
      send_plan(frame + 8);

      // ToT classes at and below every reset threshold
      plan_line(0, 10, 10, 3, 7);
      plan_line(0, 20, 10, 3, 8);
      plan_line(0, 30, 10, 3, 15);
      plan_line(0, 40, 10, 3, 16);
      plan_line(0, 50, 10, 3, 23);
      plan_line(0, 60, 10, 3, 24);
      plan_line(1, 10, 10, 3, 31);
      plan_line(1, 20, 10, 3, 32);
      plan_line(1, 30, 10, 3, 47);
      plan_line(1, 40, 10, 3, 48);
      plan_line(2, 10, 10, 3, 63);
      plan_line(2, 20, 10, 3, 64);
      plan_line(2, 30, 10, 3, 95);
      plan_line(3, 10, 10, 3, 96);
      plan_line(3, 20, 10, 3, 127);
      plan_line(3, 30, 10, 3, 128);
      plan_line(5, 10, 10, 3, 434);
      send_plan(frame + 16);

      // Every border with two hits on each side, one group a border. The walk
      // along the border columns steps both sides and joins only the last pair.
      for (int b = 0; b < 7; b++) begin
        plan_hit(b % 6, 128 * b + 127, 10, b, 4);
        plan_hit(b % 6, 128 * b + 127, 30, b, 5);
        plan_hit(b % 6, 128 * b + 128, 20, b, 6);
        plan_hit(b % 6, 128 * b + 128, 31, b, 7);
      end
      send_plan(frame + 24);

      // A hit that joins an earlier slot of its region after another cluster
      // has started in that slot's column, with 0, 3, 6 or 10 slots ahead
      foreach (slot_ahead[l]) begin
        for (int i = 0; i < slot_ahead[l]; i++) plan_hit(l, 3 * i, 5, 11, 2);
        plan_hit(l, 40, 50, 11, 3);
        plan_hit(l, 40, 60, 11, 4);
        plan_hit(l, 41, 51, 11, 5);
      end
      send_plan(frame + 32);

      // A border walk that starts with the right side on an odd slot of the
      // left region: the left column hit is the region's second, and a hit
      // deeper in the left region shares a row with the right column's second
      // hit. Every hit here is a cluster of its own.
      for (int b = 0; b < 7; b++) begin
        plan_hit(b % 6, 128 * b + 20, 50, b, 4);
        plan_hit(b % 6, 128 * b + 127, 60, b, 5);
        plan_hit(b % 6, 128 * b + 128, 40, b, 6);
        plan_hit(b % 6, 128 * b + 128, 50, b, 7);
      end
      send_plan(frame + 40);
      drain_output();

      // thresholds out of order, equal, zero and at the field's top
      reg_write(REG_TOT_CLASS + 0, {4'h0, 12'd5, 4'h0, 12'd100});
      reg_write(REG_TOT_CLASS + 1, {4'h0, 12'd0, 4'h0, 12'd4095});
      reg_write(REG_TOT_CLASS + 2, {4'h0, 12'd50, 4'h0, 12'd50});
      reg_write(REG_TOT_CLASS + 3, {4'h0, 12'd20, 4'h0, 12'd300});
      for (int k = 0; k < 4; k++) reg_check(REG_TOT_CLASS + k, shadow_value(REG_TOT_CLASS + k));
      frame = frame_hi(link_edge) + 3;
      plan_hit(0, 900, 9, 5, 0);
      plan_line(0, 910, 9, 5, 4);
      plan_line(0, 920, 9, 5, 5);
      plan_line(0, 930, 9, 5, 19);
      plan_line(0, 940, 9, 5, 20);
      plan_line(0, 950, 9, 5, 49);
      plan_line(0, 960, 9, 5, 50);
      plan_line(1, 900, 9, 5, 99);
      plan_line(1, 910, 9, 5, 100);
      plan_line(2, 930, 9, 5, 299);
      plan_line(3, 900, 9, 5, 300);
      plan_line(5, 920, 9, 5, 434);
      send_plan(frame);
      drain_output();
      for (int k = 0; k < 4; k++) reg_write(REG_TOT_CLASS + k, {4'h0, 12'(8 << k), 4'h0, 12'(4 << k)});
      for (int k = 0; k < 4; k++) reg_check(REG_TOT_CLASS + k, shadow_value(REG_TOT_CLASS + k));

      // random clusters on top
      set_generators(GEN_WORKLOAD, ALL_LINKS);
      #8000.0;
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // LATE HITS AT THE WINDOW EDGES, WINDOW CHANGES, CLOSED FRAMES
    // -------------------------------------------------------------------------
    task test_late();
      int frame;
      int closed;
      watchdog_us = 600.0;
      chip_reset();
      enable_links(ALL_LINKS);

      // three hits in a bank, then a frame of that bank whose only hit
      // ends in the last link cycle of its window
      frame = frame_hi(link_edge) + 3;
      plan_hit(2, 40, 41, 3, 17);
      plan_hit(2, 60, 61, 3, 18);
      plan_hit(2, 80, 81, 3, 19);
      send_plan(frame);
      frame = frame + 8;
      wait_frame(frame - 2);
      tx_delay_fixed = 13.0;
      queue_hit_at(2, 320, 100, 6, 21, frame + 1, frame_first_edge(frame + 1));
      queue_hit_at(3, 330, 100, 6, 21, frame + 1, frame_first_edge(frame + 1) - 1);
      wait_frame(frame + 5);
      queue_hit_at(0, 300, 100, 5, 20, frame, frame_last_edge(frame + 6));
      queue_hit_at(1, 310, 100, 5, 20, frame, frame_last_edge(frame + 6) + 1);
      queue_hit_at(4, 311, 100, 5, 20, frame + 1, frame_last_edge(frame + 7));
      queue_hit_at(5, 312, 100, 5, 20, frame + 1, frame_last_edge(frame + 7) + 1);
      wait_frame(frame + 9);
      tx_delay_fixed = 0.0;
      expect_verdict(0, 300, VERDICT_ACCEPT);
      expect_verdict(1, 310, VERDICT_LATE);
      expect_verdict(2, 320, VERDICT_ACCEPT);
      expect_verdict(3, 330, VERDICT_LATE);
      expect_verdict(4, 311, VERDICT_ACCEPT);
      expect_verdict(5, 312, VERDICT_LATE);
      drain_output();

      // window 2, then 0
      set_late_window(2);
      reg_check(REG_LATE_WINDOW, 2);
      frame = frame_hi(link_edge) + 2;
      wait_frame(frame + 1);
      queue_hit_at(0, 500, 200, 1, 9, frame, frame_last_edge(frame + 2));
      queue_hit_at(1, 501, 200, 1, 9, frame, frame_first_edge(frame + 3));
      queue_hit_at(2, 502, 200, 1, 9, frame + 1, frame_first_edge(frame + 1) + 9);
      wait_frame(frame + 4);
      expect_verdict(0, 500, VERDICT_ACCEPT);
      expect_verdict(1, 501, VERDICT_LATE);
      expect_verdict(2, 502, VERDICT_ACCEPT);
      drain_output();
      set_late_window(0);
      reg_check(REG_LATE_WINDOW, 0);
      frame = frame_hi(link_edge) + 2;
      wait_frame(frame - 1);
      queue_hit_at(0, 600, 300, 2, 9, frame, frame_last_edge(frame));
      queue_hit_at(1, 601, 300, 2, 9, frame, frame_first_edge(frame + 1));
      queue_hit_at(2, 602, 300, 2, 9, frame, frame_first_edge(frame));
      wait_frame(frame + 2);
      expect_verdict(0, 600, VERDICT_ACCEPT);
      expect_verdict(1, 601, VERDICT_LATE);
      expect_verdict(2, 602, VERDICT_ACCEPT);
      drain_output();

      // raise the window from 0 to 6: frames closed before stay closed
      spi_align(10);
      closed = frame_hi(link_edge + SPI_LEAD_CYCLES) - 1;
      queue_hit_at(0, 700, 10, 3, 11, closed, frame_last_edge(closed + 1));
      queue_hit_at(1, 701, 10, 3, 11, closed - 2, frame_last_edge(closed + 1));
      queue_hit_at(2, 702, 10, 3, 11, closed + 1, frame_last_edge(closed + 1));
      queue_hit_at(3, 703, 10, 3, 11, closed + 1, frame_first_edge(closed + 6));
      queue_hit_at(4, 704, 10, 3, 11, closed - 5, frame_last_edge(closed + 1));
      queue_hit_at(5, 705, 10, 3, 11, closed + 2, frame_last_edge(closed + 8));
      expected_n48 = link_edge + SPI_LEAD_CYCLES;
      reg_write(REG_LATE_WINDOW, 6);
      expected_n48 = -1;
      wait_frame(closed + 9);
      expect_verdict(0, 700, VERDICT_CLOSED);
      expect_verdict(1, 701, VERDICT_CLOSED);
      expect_verdict(2, 702, VERDICT_ACCEPT);
      expect_verdict(3, 703, VERDICT_ACCEPT);
      expect_verdict(4, 704, VERDICT_CLOSED);
      expect_verdict(5, 705, VERDICT_ACCEPT);
      drain_output();

      // frames from before a core reset were never opened
      ctrl_write_aligned(CORE_RESET | ALL_LINKS);
      wait_edges(48);
      spi_align(10);
      frame = frame_hi(link_edge + SPI_LEAD_CYCLES);
      queue_hit_at(0, 800, 20, 4, 12, frame - 1, link_edge + SPI_LEAD_CYCLES + 5);
      queue_hit_at(1, 801, 20, 4, 12, frame, link_edge + SPI_LEAD_CYCLES + 5);
      queue_hit_at(2, 802, 20, 4, 12, frame - 6, link_edge + SPI_LEAD_CYCLES + 5);
      queue_hit_at(3, 803, 20, 4, 12, frame + 1, frame_last_edge(frame + 1));
      expected_n48 = link_edge + SPI_LEAD_CYCLES;
      reg_write(REG_CTRL, ALL_LINKS);
      expected_n48 = -1;
      wait_frame(frame + 3);
      expect_verdict(0, 800, VERDICT_CLOSED);
      expect_verdict(1, 801, VERDICT_ACCEPT);
      expect_verdict(2, 802, VERDICT_CLOSED);
      expect_verdict(3, 803, VERDICT_ACCEPT);
      drain_output();

      // A frame that closes while the drain is still busy with the one before
      // it stays closed when the window is raised. Eighty-four single hits in
      // frame B keep the drain busy past the raise, which lands late in the
      // frame in which B + 1 closes under a window of 5. The trailer of B - 1
      // is out by then, so B did not wait and B + 1 must have closed.
      set_late_window(5);
      frame = frame_hi(link_edge) + 8;
      for (int l = 0; l < LINKS; l++)
        for (int i = 0; i < 14; i++) plan_hit(l, 100 + 3 * i, 10 * l, i, 5 + l);
      while (link_edge < frame_first_edge(frame - 5)) wait_edges(1);
      spi_align(14);
      closed = frame + 1;
      if (link_edge + SPI_LEAD_CYCLES != frame_first_edge(frame + 7) + 14)
        fail("bench: the window raise misses its frame phase");
      fork
        send_plan(frame);
        begin
          wait_frame(frame);
          queue_hit_at(5, 900, 300, 3, 9, closed, frame_first_edge(frame + 7) + 15);
        end
      join_none
      expected_n48 = link_edge + SPI_LEAD_CYCLES;
      reg_write(REG_LATE_WINDOW, 6);
      expected_n48 = -1;
      wait_frame(frame + 9);
      expect_verdict(5, 900, VERDICT_CLOSED);
      drain_output();

      // random traffic with lateness all over the window
      set_generators(GEN_WORKLOAD, ALL_LINKS);
      #6000.0;
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // FRAMES HELD OPEN BEHIND A FRAME THAT WAITS FOR THE DRAIN
    // -------------------------------------------------------------------------
    // Sixty single hits in frame B keep the output busy, so B + 1 waits for
    // the drain and B + 2 to B + 5 stay open past their close times under a
    // window of 5. The raise to 6 lands in frame B + 11, and a hit of B + 5
    // with lateness 6 may then be accepted or dropped as late.
    task test_queued();
      int        frame;
      bit [31:0] late_count;
      string     outcome;
      watchdog_us = 300.0;
      chip_reset();
      enable_links(ALL_LINKS);
      set_late_window(5);
      frame = frame_hi(link_edge) + 8;
      for (int l = 0; l < 5; l++)
        for (int i = 0; i < 12; i++) plan_hit(l, 100 + 3 * i, 10 * l, i, 5 + l);
      fork
        send_plan(frame);
        begin
          wait_frame(frame);
          queue_hit_at(3, 940, 200, 2, 9, frame + 4, frame_first_edge(frame + 11) + 14);
          queue_hit_at(4, 950, 200, 2, 9, frame + 6, frame_first_edge(frame + 11) + 14);
        end
      join_none
      while (link_edge < frame_first_edge(frame - 1)) wait_edges(1);
      spi_align(10);
      if (link_edge + SPI_LEAD_CYCLES != frame_first_edge(frame + 11) + 10)
        fail("bench: the window raise misses its frame phase");
      queue_hit_at(5, 960, 200, 2, 9, frame + 5, frame_first_edge(frame + 11) + 14);
      expected_n48 = link_edge + SPI_LEAD_CYCLES;
      reg_write(REG_LATE_WINDOW, 6);
      expected_n48 = -1;
      wait_frame(frame + 13);
      expect_verdict(3, 940, VERDICT_LATE);
      expect_verdict(4, 950, VERDICT_ACCEPT);
      expect_verdict(5, 960, VERDICT_EITHER);
      drain_output();
      reg_read(REG_COUNTERS + 8 * 5 + CNT_LATE, late_count);
      if (late_count[15:0] == 0) outcome = "accepted";
      else outcome = "dropped as late";
      $display("%0.1f ns: queued: the hit of frame %0d with lateness 6 was %s", $realtime, frame + 5, outcome);
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // HIT LIMIT AND TOT_MIN
    // -------------------------------------------------------------------------
    task test_limit();
      int frame;
      watchdog_us = 600.0;
      chip_reset();
      enable_links(ALL_LINKS);

      // fourteen hits against a limit of ten, links two edges apart
      reg_write(REG_HIT_LIMIT, 10);
      reg_check(REG_HIT_LIMIT, 10);
      frame = frame_hi(link_edge) + 3;
      for (int i = 0; i < 5; i++) plan_hit(0, 100 + 2 * i, 50, 2, 10 + i);
      for (int i = 0; i < 3; i++) plan_hit(1, 101 + i, 51, 2, 20 + i);
      for (int i = 0; i < 4; i++) plan_hit(2, 300, 60 + 2 * i, 7, 5 + i);
      for (int i = 0; i < 2; i++) plan_hit(3, 400 + i, 70, 2, 30);
      send_plan(frame, 2);

      // a limit of zero truncates every hit
      reg_write(REG_HIT_LIMIT, 0);
      frame = frame_hi(link_edge) + 3;
      for (int l = 0; l < LINKS; l++) if (l != 2) plan_hit(l, 10 * l, 5, 1, 5);
      send_plan(frame, 1);
      wait_frame(frame + 1);
      reg_write(REG_HIT_LIMIT, 511);

      // TOT_MIN alone, then before the limit
      reg_write(REG_TOT_MIN, 6);
      reg_check(REG_TOT_MIN, 6);
      frame = frame_hi(link_edge) + 3;
      plan_hit(0, 200, 1, 3, 0);
      plan_hit(0, 202, 1, 3, 5);
      plan_hit(0, 204, 1, 3, 6);
      plan_hit(0, 206, 1, 3, 7);
      plan_hit(0, 208, 1, 3, 31);
      plan_hit(1, 200, 1, 3, 1);
      plan_hit(1, 201, 1, 3, 6);
      send_plan(frame);
      reg_write(REG_HIT_LIMIT, 3);
      frame = frame_hi(link_edge) + 3;
      plan_hit(0, 210, 1, 3, 10);
      plan_hit(0, 212, 1, 3, 2);
      plan_hit(0, 214, 1, 3, 10);
      plan_hit(0, 216, 1, 3, 10);
      plan_hit(0, 218, 1, 3, 3);
      plan_hit(0, 220, 1, 3, 10);
      plan_hit(0, 222, 1, 3, 5);
      send_plan(frame);
      wait_frame(frame + 1);

      // random traffic against a limit of twenty
      reg_write(REG_HIT_LIMIT, 512);
      reg_write(REG_TOT_MIN, 3);
      set_generators(GEN_SINGLES, 6'b000001, 0);
      set_generators(GEN_SINGLES, 6'b001000, 7);
      #6000.0;
      quiet_links();
      drain_output();
      reg_write(REG_TOT_MIN, 0);
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // SPI REGISTERS
    // -------------------------------------------------------------------------
    task test_registers();
      bit [31:0] value;
      int        number;
      realtime   cleared;
      int        address_list [$];
      watchdog_us = 600.0;
      chip_reset();

      // reset values
      address_list = '{REG_CTRL, REG_LATE_WINDOW, REG_HIT_LIMIT, REG_TOT_MIN, REG_BX_OFFSET, REG_TOT_CLASS,
                       REG_TOT_CLASS + 3, REG_BIST_INVERT};
      foreach (address_list[i]) reg_check(address_list[i], shadow_value(address_list[i]), " at reset");
      address_list = '{REG_CTRL, REG_LATE_WINDOW, REG_HIT_LIMIT, REG_TOT_MIN, REG_BX_OFFSET, REG_TOT_CLASS + 2,
                       REG_BIST_INVERT};
      if (shadow_value(REG_TOT_CLASS) != 32'h0010_0008 || shadow_value(REG_TOT_CLASS + 3) != 32'h0080_0060)
        fail("bench: ToT class reset values");
      reg_check(REG_STATUS, 0, " at reset");
      reg_check(REG_BIST_FAIL, 0, " at reset");

      // unmapped addresses
      reg_check('h40, 0, " (unmapped)");
      reg_write('h7F, 32'hFFFF_FFFF);
      reg_check('h7F, 0, " (unmapped, after a write)");

      // writes of all ones: field masks and clamps
      set_late_window(32'hFFFF_FFFF);
      reg_write(REG_HIT_LIMIT, 32'hFFFF_FFFF);
      reg_write(REG_TOT_MIN, 32'hFFFF_FFFF);
      reg_write(REG_BX_OFFSET, 32'hFFFF_FFFF);
      reg_write(REG_TOT_CLASS + 2, 32'hFFFF_FFFF);
      reg_write(REG_BIST_INVERT, 32'hFFFF_FFFF);
      reg_write(REG_CTRL, 32'hFFFF_FFC0);
      foreach (address_list[i]) reg_check(address_list[i], shadow_value(address_list[i]), " after writing all ones");
      if (shadow_value(REG_CTRL) != 'h300 || shadow_value(REG_HIT_LIMIT) != 512 || shadow_value(REG_TOT_CLASS + 2) != 32'h0FFF_0FFF)
        fail("bench: register masks");
      ctrl_write_aligned(0);
      reg_write(REG_HIT_LIMIT, 600);
      reg_check(REG_HIT_LIMIT, 512, " after writing 600");
      reg_write(REG_LATE_WINDOW, 3);
      set_late_window(7);
      reg_check(REG_LATE_WINDOW, 6, " after writing 7");
      reg_write(REG_TOT_CLASS + 2, {4'h0, 12'd64, 4'h0, 12'd48});
      reg_write(REG_BIST_INVERT, 0);

      // read-only registers ignore writes
      reg_write(REG_ID, 0);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_BIST_FAIL, 32'hFFFF_FFFF);
      reg_check(REG_ID, CHIP_ID, " after a write");
      reg_check(REG_STATUS, 0, " after a write");
      reg_check(REG_BIST_FAIL, 0, " after a write");

      // two writes and a read back with spi_cs_n high 100 ns between them
      reg_write(REG_TOT_MIN, 7);
      reg_write(REG_BX_OFFSET, 'h5A);
      reg_check(REG_BX_OFFSET, 'h5A);
      reg_check(REG_TOT_MIN, 7);

      // spi_cs_n rising right after the last edge
      reg_write(REG_TOT_MIN, 3, 1);
      reg_check(REG_TOT_MIN, 3, " after a write ended right after edge 48");

      // transactions cut short by spi_cs_n
      spi_transfer(0, REG_TOT_MIN, 9, value, 47);
      spi_transfer(1, REG_BX_OFFSET, 0, value, 20);
      reg_check(REG_TOT_MIN, 3, " after a write cut at edge 47 and a read cut at edge 20");

      // transactions that run past edge 48
      spi_transfer(0, REG_TOT_MIN, 12, value, 56);
      spi_transfer(1, REG_BX_OFFSET, 0, value, 52);
      if (value !== 'h5A) fail($sformatf("BX_OFFSET reads %h in a read of 52 edges, expected 5a", value));
      reg_check(REG_TOT_MIN, 12, " after a write of 56 edges");
      reg_check(REG_BX_OFFSET, 'h5A, " after a read of 52 edges");

      // counters read while they count: link 0 streams without an idle slot,
      // so its skipped counter steps every link cycle
      reg_write(REG_TOT_MIN, 0);
      gen_mode[0] = GEN_STREAM;
      watch_link = 0;
      watch_counter = CNT_SKIPPED;
      wait_edges(12);
      enable_links(6'b000011);
      set_generators(GEN_SINGLES, 6'b000010, 5);
      for (int i = 0; i < 3; i++) moving_check(0, CNT_SKIPPED);

      // write-to-clear while counting
      reg_write(REG_COUNTERS + CNT_SKIPPED, 0);
      cleared = spi_edge[48];
      for (int i = 0; i < 2; i++) moving_check(0, CNT_SKIPPED, cleared);

      // hits counter while link 1 sends
      watch_link = 1;
      watch_counter = CNT_HITS;
      watch_time.delete();
      watch_lo.delete();
      watch_hi.delete();
      wait_edges(2);
      for (int i = 0; i < 2; i++) moving_check(1, CNT_HITS);

      // stop, then clear while quiet
      quiet_links();
      watch_link = -1;
      wait_edges(8);
      reg_write(REG_COUNTERS + CNT_SKIPPED, 0);
      model.counters_clear(0, CNT_SKIPPED);
      drain_output();
      reg_write(REG_FRAMES, 0);
      reg_write(REG_CLUSTERS, 0);

      // traffic after the clears
      set_generators(GEN_SINGLES, 6'b000010, 5);
      #3000.0;
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // CLEAR AGAINST AN EVENT IN THE SAME CYCLE
    // -------------------------------------------------------------------------
    // Link 2 sends four hits against a limit of zero, and each step places the
    // clear of its truncated counter one core cycle later, across the cycle in
    // which the last hit is counted. The counter reads 1 while the clear comes
    // first and 0 from the event's own cycle on. An event that won over the
    // clear would leave the count from before the clear plus one, at least 4.
    task test_clears();
      bit [31:0] value;
      int        n48;
      int        last;
      int        ones;
      int        zeros;
      watchdog_us = 600.0;
      chip_reset();
      enable_links(6'b000100);
      reg_write(REG_HIT_LIMIT, 0);
      ones = 0;
      zeros = 0;
      for (int step = 0; step < 16; step++) begin
        spi_place(4, 2.0 + step * core_period, n48);
        last = n48 + 2;
        for (int i = 3; i >= 0; i--) queue_hit_at(2, 4 * step + i, 100, 5, 10, frame_hi(last - 8 * i), last - 8 * i);
        reg_write(REG_COUNTERS + 8 * 2 + CNT_TRUNCATED, 0);
        reg_read(REG_COUNTERS + 8 * 2 + CNT_TRUNCATED, value);
        $display("%0.1f ns: clear at step %0d: link 2 truncated reads %0d", $realtime, step, value);
        if (value > 1)
          fail($sformatf("link 2 truncated reads %0d after a clear at step %0d, expected 0 or 1", value, step));
        else if (value == 1 && zeros != 0)
          fail($sformatf("link 2 truncated reads 1 after a clear at step %0d, later than a clear that left 0", step));
        if (value == 0) zeros++;
        if (value == 1) ones++;
      end
      if (ones == 0 || zeros == 0)
        fail($sformatf("bench: the clears never crossed the last hit's event (%0d read 1, %0d read 0)", ones, zeros));
      reg_write(REG_HIT_LIMIT, 512);
      quiet_links();
      clear_link_counters(2);
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // SATURATING TRUNCATED COUNTERS
    // -------------------------------------------------------------------------
    // Against a limit of zero every hit is truncated and counted as a hit too.
    // A link sends a hit every eight link cycles, so the 65,536 truncations
    // that take a counter past 0xFFFF need about 13.3 ms on every link at once.
    task test_saturation();
      int value;
      bit past;
      watchdog_us = 14500.0;
      chip_reset();
      enable_links(ALL_LINKS);
      reg_write(REG_HIT_LIMIT, 0);
      set_generators(GEN_SINGLES, ALL_LINKS, 0);
      do begin
        wait_edges(64);
        past = 1;
        for (int l = 0; l < LINKS; l++) if (model.completed[l] <= 'h10000) past = 0;
      end while (!past);

      // saturated while the links still send, and after they stop
      for (int l = 0; l < LINKS; l++) counter_check(l, CNT_TRUNCATED, value);
      quiet_links();
      for (int l = 0; l < LINKS; l++) begin
        counter_check(l, CNT_TRUNCATED, value);
        if (value != 'hFFFF)
          fail($sformatf("link %0d truncated reads %0d after %0d truncations, expected 65535", l, value,
                         model.completed[l]));
      end

      // the hits counters wrap
      for (int l = 0; l < LINKS; l++) begin
        counter_check(l, CNT_HITS, value);
        if (value != (model.completed[l] & 'hFFFF))
          fail($sformatf("link %0d hits reads %0d after %0d hits, expected %0d", l, value, model.completed[l],
                         model.completed[l] & 'hFFFF));
      end

      // a clear restarts a saturated counter from zero
      reg_write(REG_COUNTERS + CNT_TRUNCATED, 0);
      reg_check(REG_COUNTERS + CNT_TRUNCATED, 0, " after a clear of the saturated counter");
      set_generators(GEN_SINGLES, 6'b000001, 0);
      #4000.0;
      quiet_links();
      counter_check(0, CNT_TRUNCATED, value);
      if (value == 0 || value == 'hFFFF) fail($sformatf("link 0 truncated reads %0d after new truncations", value));

      reg_write(REG_HIT_LIMIT, 512);
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // MEMORY BIST
    // -------------------------------------------------------------------------
    task bist_run(bit [9:0] invert);
      bit [31:0] status;
      realtime   busy_seen;
      reg_write(REG_BIST_INVERT, invert);
      reg_write(REG_COMMAND, 2);
      busy_seen = 0;
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1 || status[2] !== 1'b0)
        fail($sformatf("BIST: STATUS %h right after an accepted start, busy expected", status));
      while (status[0] === 1'b1) begin
        busy_seen = spi_edge[17];
        if (busy_seen - bist_start_time > 12000 * core_period) begin
          fail($sformatf("BIST: still busy %0.0f ns after the start", busy_seen - bist_start_time));
          break;
        end
        reg_read(REG_STATUS, status);
      end
      if (status !== {28'b0, bx_refused, 1'b0, 2'b10})
        fail($sformatf("BIST: STATUS %h at the end, expected done", status));
      reg_check(REG_BIST_FAIL, invert, $sformatf(" after a run with BIST_INVERT %h", invert));
      $display("%0.1f ns: BIST with BIST_INVERT %h ended between %0.0f and %0.0f ns after its start", $realtime, invert,
               busy_seen - bist_start_time, spi_edge[8] - bist_start_time);
    endtask

    task test_bist();
      watchdog_us = 600.0;
      chip_reset();
      reg_write(REG_CTRL, CORE_RESET);
      bist_run(0);
      bist_run('h109);

      // refused with a link enabled, and without core_reset
      reg_write(REG_CTRL, CORE_RESET | 1);
      reg_write(REG_COMMAND, 2);
      reg_check(REG_STATUS, 32'h6, " after BIST_START with link 0 enabled");
      ctrl_write_aligned(0);
      reg_write(REG_COMMAND, 3);
      reg_check(REG_STATUS, 32'hE, " after BIST_START and BX_LOAD without core_reset");
      reg_check(REG_BIST_FAIL, 'h109, " after refused starts");

      // an accepted start clears the refused bit
      reg_write(REG_CTRL, CORE_RESET);
      bist_run('h2F0);

      // the banks and sort buffers carry no frame data afterwards
      ctrl_write_aligned(6'b000011);
      set_generators(GEN_WORKLOAD, 6'b000011);
      #5000.0;
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // RST_N DURING A BIST RUN
    // -------------------------------------------------------------------------
    // rst_n falls at a random core cycle of a march, in three rounds: one early in the run and two
    // after a read of STATUS that shows the run busy. The SRAM wrappers' assertions stay on. After
    // each reset the registers read their reset values; then a whole BIST passes on the arrays and
    // traffic comes out whole. A run is busy for 5,123 core cycles from its start.
    task test_bistreset();
      bit [31:0] status;
      int        cycles;
      int        address_list [$];
      watchdog_us = 600.0;
      chip_reset();
      address_list = '{REG_CTRL, REG_LATE_WINDOW, REG_HIT_LIMIT, REG_TOT_MIN, REG_BX_OFFSET, REG_TOT_CLASS,
                       REG_TOT_CLASS + 1, REG_TOT_CLASS + 2, REG_TOT_CLASS + 3, REG_BIST_INVERT};
      for (int round = 0; round < 3; round++) begin
        reg_write(REG_CTRL, CORE_RESET);
        reg_write(REG_BIST_INVERT, $urandom_range(0, 1023));
        reg_write(REG_COMMAND, 2);
        if (round == 0) begin
          cycles = $urandom_range(2, 600);
        end else begin
          reg_read(REG_STATUS, status);
          if (status[0] !== 1'b1)
            fail($sformatf("BIST: STATUS %h right after an accepted start, busy expected", status));
          cycles = $urandom_range(int'(($realtime - bist_start_time) / core_period) + 1, 5000);
        end
        // chip_reset lowers rst_n within five link cycles of this point, at a phase of the link clock
        #(bist_start_time + (cycles + $urandom_range(0, 99) / 100.0) * core_period - $realtime);
        $display("%0.1f ns: rst_n falls about %0d core cycles after the BIST start", $realtime, cycles);
        chip_reset(100.0 + $urandom_range(0, 150));
        foreach (address_list[i]) reg_check(address_list[i], shadow_value(address_list[i]), " after rst_n during BIST");
        reg_check(REG_STATUS, 0, " after rst_n during BIST");
        reg_check(REG_BIST_FAIL, 0, " after rst_n during BIST");
      end

      // a whole run on the same arrays, then traffic
      reg_write(REG_CTRL, CORE_RESET);
      bist_run(0);
      ctrl_write_aligned(ALL_LINKS);
      set_generators(GEN_WORKLOAD, ALL_LINKS);
      #5000.0;
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // RESETS IN MID-TRAFFIC
    // -------------------------------------------------------------------------
    task first_hit_after(int value, int link);
      // the first hit that may come after a soft reset ends on edge n48+5
      int n48;
      spi_align(10);
      n48 = link_edge + SPI_LEAD_CYCLES;
      gen_mode[link] = GEN_IDLE;
      queue_hit_at(link, 1000, 400, 9, 25, frame_hi(n48 + 5), n48 + 5);
      expected_n48 = n48;
      for (int l = 0; l < LINKS; l++) begin
        hold_from[l] = n48 - 2;
        hold_to[l] = n48 + 4;
      end
      reg_write(REG_CTRL, value);
      expected_n48 = -1;
    endtask

    task test_resets();
      bit [31:0] value;
      int        busy_before;
      watchdog_us = 600.0;
      chip_reset();
      enable_links(ALL_LINKS);
      set_generators(GEN_SINGLES, ALL_LINKS, 16);
      #3000.0;

      // rst_n alone in mid-traffic, then links enabled in mid-traffic
      chip_reset();
      set_generators(GEN_SINGLES, ALL_LINKS, 16);
      ctrl_write_aligned(ALL_LINKS);
      #3000.0;

      // rst_n while both soft resets are set
      ctrl_write_aligned(CORE_RESET | LINK_RESET | ALL_LINKS);
      chip_reset();
      set_generators(GEN_SINGLES, ALL_LINKS, 16);
      ctrl_write_aligned(ALL_LINKS);

      // Full rate needs more output words than the bus carries, so the core
      // falls behind and the link FIFOs fill; out_busy shows six or more hits.
      for (int l = 0; l < LINKS; l++) model.fate[l] = FATE_OVERLOAD;
      release_fate = FATE_OVERLOAD;
      set_generators(GEN_SINGLES, ALL_LINKS, 0);
      #20000.0;
      if (busy_cycles == 0) fail("bench: no FIFO was part full before the link reset");

      // link reset alone; the core keeps its backlog, so the FIFOs fill again
      ctrl_write_aligned(LINK_RESET | ALL_LINKS);
      ctrl_write_aligned(ALL_LINKS);
      busy_before = busy_cycles;
      for (int i = 0; i < 100 && busy_cycles < busy_before + 20; i++) #200.0;
      if (busy_cycles < busy_before + 20) fail("bench: no FIFO was part full before the core reset");
      $display("%0.1f ns: out_busy high for %0d core cycles so far", $realtime, busy_cycles);

      // core reset alone, and the first hit that may follow it
      release_fate = FATE_JUDGE;
      ctrl_write_aligned(CORE_RESET | ALL_LINKS);
      set_generators(GEN_SINGLES, ALL_LINKS, 16);
      first_hit_after(ALL_LINKS, 0);
      set_generators(GEN_SINGLES, 6'b000001, 16);
      #4000.0;
      expect_verdict(0, 1000, VERDICT_ACCEPT);

      // spi_cs_n alone: a transaction cut after 20 edges, then a read 100 ns later
      spi_transfer(0, REG_CTRL, 0, value, 20);
      reg_check(REG_CTRL, ALL_LINKS, " after a write cut by spi_cs_n");

      // both soft resets together
      ctrl_write_aligned(CORE_RESET | LINK_RESET | ALL_LINKS);
      ctrl_write_aligned(ALL_LINKS);
      #4000.0;
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // CORE RESET AT EACH BEAT OF A WORD
    // -------------------------------------------------------------------------
    task test_beats();
      bit    covered [3];
      real   out_period;
      watchdog_us = 900.0;
      out_period = 2.0 * core_period;
      chip_reset();
      enable_links(ALL_LINKS);
      covered = '{0, 0, 0};
      for (int attempt = 0; attempt < 9 && !(covered[0] && covered[1] && covered[2]); attempt++) begin
        int beat_seen;
        int writes_before;
        for (int l = 0; l < LINKS; l++) model.fate[l] = FATE_OVERLOAD;
        set_generators(GEN_SINGLES, ALL_LINKS, 0);
        #2500.0;

        // start the write on an out_clk edge, one more period each attempt
        @(posedge pins.out_clk);
        spi_ready = $realtime + 1.0 + attempt * out_period;
        for (int l = 0; l < LINKS; l++) begin
          hold_from[l] = -1;
          hold_to[l] = -1;
        end
        writes_before = writes_done;
        fork
          begin
            wait (writes_done != writes_before);
            #(3 * core_period);
            beat_seen = pins.out_valid ? beat : -1;
          end
        join_none
        reg_write(REG_CTRL, CORE_RESET | ALL_LINKS);
        #500.0;
        quiet_output = 1;
        set_generators(GEN_SINGLES, ALL_LINKS, 16);
        #800.0;
        quiet_output = 0;
        $display("%0.1f ns: core reset taken with beat %0d of a word on the bus", $realtime, beat_seen);
        if (beat_seen >= 0) covered[beat_seen] = 1;
        ctrl_write_aligned(ALL_LINKS);
        #2000.0;
      end
      for (int b = 0; b < 3; b++) if (!covered[b]) fail($sformatf("bench: no core reset arrived at beat %0d", b));
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // LINK RECEIVERS: ENABLE AND RESET MID-STREAM, FRAMING, DISABLE
    // -------------------------------------------------------------------------
    function void push_partial(int link, int nibbles);
      for (int i = 0; i < nibbles; i++) push_slot(link, {1'b1, 4'($urandom)});
      push_idle(link);
    endfunction

    task test_links();
      int n48;
      int frame;
      watchdog_us = 600.0;
      chip_reset();

      // every link but link 1 streams without idles before it is enabled
      for (int l = 0; l < LINKS; l++) if (l != 1) gen_mode[l] = GEN_STREAM;
      wait_edges(20);
      spi_align(10);
      n48 = link_edge + SPI_LEAD_CYCLES;
      idle_from[1] = n48 + 1;
      idle_to[1] = n48 + 5;
      expected_n48 = n48;
      reg_write(REG_CTRL, ALL_LINKS);
      expected_n48 = -1;
      for (int l = 0; l < LINKS; l++) gen_mode[l] = GEN_IDLE;
      wait_edges(4);
      push_idle(0);
      frame = frame_hi(next_slot_edge(0) + 8);
      for (int i = 0; i < 5; i++) queue_hit(0, 20 + 3 * i, 7, 1, 9, frame);
      push_idle(0);
      wait_edges(60);

      // framing errors on every link, between good hits
      for (int l = 0; l < LINKS; l++) begin
        frame = frame_hi(next_slot_edge(l) + 30);
        push_idle(l);
        push_partial(l, 3);
        queue_hit(l, 40, 7, 2, 9, frame);
        push_partial(l, 7);
        push_partial(l, 1);
        queue_hit(l, 44, 7, 2, 9, frame);
        push_partial(l, 4);
        queue_hit(l, 48, 7, 2, 9, frame);
        push_idle(l);
      end
      wait_edges(80);

      // link reset mid-stream on links 0 to 2: back-to-back hits, no idle slot
      // near the release, so the receivers wait and count skipped nibbles
      for (int l = 0; l < 3; l++) gen_idle_every[l] = 100000;
      enable_links(6'b000111);
      set_generators(GEN_SINGLES, 6'b000111, 0);
      wait_edges(40);
      ctrl_write_aligned(LINK_RESET | 6'b000111, 10, 0);
      wait_edges(24);
      spi_align(10);
      n48 = link_edge + SPI_LEAD_CYCLES;
      for (int l = 0; l < 3; l++) begin
        idle_from[l] = n48 + 40 + 9 * l;
        idle_to[l] = n48 + 40 + 9 * l;
      end
      expected_n48 = n48;
      reg_write(REG_CTRL, 6'b000111);
      expected_n48 = -1;
      wait_edges(120);
      quiet_links();
      for (int l = 0; l < 3; l++) gen_idle_every[l] = 62;

      // disable link 4 right after a complete hit, then stream while disabled
      enable_links(6'b010111);
      spi_align(10);
      n48 = link_edge + SPI_LEAD_CYCLES;
      queue_hit_at(4, 600, 8, 4, 13, frame_hi(n48 - 3), n48 - 3);
      expected_n48 = n48;
      reg_write(REG_CTRL, 6'b000111);
      expected_n48 = -1;
      gen_mode[4] = GEN_SINGLES;
      wait_edges(80);
      gen_mode[4] = GEN_STREAM;
      wait_edges(40);
      gen_mode[4] = GEN_IDLE;
      wait_edges(12);
      enable_links(6'b111111);

      // everything on, short gaps between hits on link 5
      set_generators(GEN_SINGLES, ALL_LINKS, 1);
      #6000.0;
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // LINK RESET ACROSS THE LAST NIBBLE OF A HIT
    // A link reset drops a receiver's partial hit only. Every hit whose eight
    // nibbles were sent ends in hits, overflow or flushed, and a hit cut short
    // shows its remaining nibbles in skipped: eight where the reset falls on the
    // idle slot before a hit, so that the receiver waits for the idle after it. Edge 48 of the write moves by half
    // a link cycle a round, over more than one hit. The hits fall below TOT_MIN,
    // so none reaches the output and the model's uncertain link cycles around
    // the write stay off the pins.
    // -------------------------------------------------------------------------
    task test_linkreset();
      localparam int HITS = 26;
      localparam int ROUNDS = 24;
      localparam int CUT_HIT = 9;           // the hit whose last nibble the sweep crosses
      int        n48;
      int        first_last;
      int        counts [4];
      int        counter_of [4];
      int        total;
      int        whole_rounds;
      int        cut_rounds;
      bit [31:0] data;
      counter_of = '{CNT_HITS, CNT_OVERFLOW, CNT_FLUSHED, CNT_SKIPPED};
      watchdog_us = 2500.0;
      whole_rounds = 0;
      cut_rounds = 0;
      chip_reset();
      reg_write(REG_TOT_MIN, 31);
      ctrl_write_aligned(ALL_LINKS);
      wait_edges(8);
      for (int round = 0; round < ROUNDS; round++) begin
        // edge 48 falls 2 ns after link edge n48, or half a link cycle later,
        // and the cut hit's last nibble is sampled by edge n48 + 6 - round / 2
        spi_place(10, 2.0 + (round % 2) * link_period / 2.0, n48);
        first_last = n48 + 6 - round / 2 - 9 * CUT_HIT;
        for (int i = 0; i < HITS; i++)
          queue_hit_at(0, 3 * (round * HITS + i) % 1024, i, i % 16, $urandom_range(0, 30),
                       frame_hi(first_last + 9 * i), first_last + 9 * i);
        expected_n48 = n48;
        reg_write(REG_CTRL, LINK_RESET | ALL_LINKS);
        expected_n48 = -1;
        while (ring_count[0] != 0) wait_edges(1);
        wait_edges(48);
        ctrl_write_aligned(ALL_LINKS);
        #(300 * core_period);
        foreach (counter_of[k]) begin
          reg_read(REG_COUNTERS + counter_of[k], data);
          counts[k] = data;
        end
        foreach (counter_of[k]) reg_write(REG_COUNTERS + counter_of[k], 0);
        total = counts[0] + counts[1] + counts[2];
        $display("%0.1f ns: link reset round %0d: hits %0d, overflow %0d, flushed %0d, skipped %0d", $realtime, round,
                 counts[0], counts[1], counts[2], counts[3]);
        if (counts[3] == 0) begin
          whole_rounds++;
          if (total != HITS)
            fail($sformatf("link reset round %0d: hits %0d + overflow %0d + flushed %0d account for %0d of %0d hits, none cut short",
                           round, counts[0], counts[1], counts[2], total, HITS));
        end
        else begin
          cut_rounds++;
          if (total != HITS - 1 || counts[3] > 8)
            fail($sformatf("link reset round %0d: hits %0d + overflow %0d + flushed %0d with skipped %0d, expected %0d hits and 1 to 8 nibbles",
                           round, counts[0], counts[1], counts[2], counts[3], HITS - 1));
        end
      end
      if (whole_rounds == 0 || cut_rounds == 0)
        fail($sformatf("bench: the sweep gave %0d rounds with a hit cut short and %0d without, it needs both",
                       cut_rounds, whole_rounds));
      clear_link_counters(0);
      reg_write(REG_TOT_MIN, 0);
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // OVERLOAD: BANKS LAG BY MANY FRAMES
    // -------------------------------------------------------------------------
    task test_overload();
      int frame;
      int lag;
      int overflow;
      int number;
      watchdog_us = 900.0;
      chip_reset();
      enable_links(ALL_LINKS);

      // one bank fed alternately 5 and 12 hits
      frame = frame_hi(link_edge) + 3;
      for (int round = 0; round < 4; round++) begin
        if (round % 2 == 0) for (int l = 0; l < 5; l++) plan_hit(l, 100 + 7 * l + round, 9, l, 3 + l);
        else for (int l = 0; l < LINKS; l++) for (int i = 0; i < 2; i++) plan_hit(l, 300 + 9 * l + 3 * i, 19, i, 20 + l);
        send_plan(frame + 8 * round);
      end
      wait_frame(frame + 25);
      drain_output();

      // six links of single hits at full rate need 14 words a frame where the
      // output carries 8, so the chip falls behind and drops at its FIFOs
      for (int l = 0; l < LINKS; l++) model.fate[l] = FATE_OVERLOAD;
      set_generators(GEN_SINGLES, ALL_LINKS, 0);
      #30000.0;
      lag = frame_hi(link_edge) - board.next_frame;
      $display("%0.1f ns: the output is %0d frames behind the link count, out_busy high for %0d cycles", $realtime, lag,
               busy_cycles);
      if (lag <= 8) fail($sformatf("bench: the output is only %0d frames behind, the case needs the banks to lag by more than eight", lag));
      quiet_links();
      drain_output(150000.0);
      while (pins.out_busy) @(posedge pins.clk_core);
      wait_edges(16);
      for (int l = 0; l < LINKS; l++) model.fate[l] = FATE_JUDGE;

      // back to an exact check
      set_generators(GEN_WORKLOAD, ALL_LINKS);
      #8000.0;
      final_check();
      overflow = 0;
      for (int l = 0; l < LINKS; l++) begin
        bit [31:0] data;
        reg_read(REG_COUNTERS + 8 * l + CNT_OVERFLOW, data);
        overflow += data;
      end
      $display("overload: %0d hits dropped at full FIFOs, largest lag %0d frames", overflow, lag);
      if (overflow != 0 && busy_cycles == 0) fail("hits overflowed but out_busy never rose");
    endtask

    // -------------------------------------------------------------------------
    // BX_LOAD: ALIGN TO SENSORS ALREADY RUNNING
    // -------------------------------------------------------------------------
    task test_bxload();
      int        n48;
      bit [31:0] status;
      watchdog_us = 600.0;
      chip_reset();
      sensor_base = 3000 + $urandom_range(0, 900);
      sensor_timing = 1;
      gen_late_max = 4;
      enable_links(ALL_LINKS);
      set_generators(GEN_SINGLES, ALL_LINKS, 16);
      #4000.0;

      // load the sensors' count while the links are off and the core held
      ctrl_write_aligned(CORE_RESET);
      spi_align(6);
      n48 = link_edge + $rtoi($floor((0.5 + 2 * (50.0 + 47 * sclk_period) + 150.0) / link_period));
      reg_write(REG_BX_OFFSET, (n48 + 4 + sensor_base) & 255);
      expected_n48 = n48;
      reg_write(REG_COMMAND, 1);
      expected_n48 = -1;
      reg_check(REG_STATUS, 0, " after an accepted BX_LOAD");
      wait_edges(16);
      ctrl_write_aligned(ALL_LINKS, 14);
      #5000.0;

      // refused while links are enabled: the count runs on
      reg_write(REG_COMMAND, 1);
      reg_check(REG_STATUS, 32'h8, " after BX_LOAD with links enabled");
      #2000.0;

      // soft resets leave the count running
      ctrl_write_aligned(LINK_RESET | ALL_LINKS, 14);
      ctrl_write_aligned(ALL_LINKS, 14);
      #3000.0;
      ctrl_write_aligned(CORE_RESET | ALL_LINKS, 14);
      ctrl_write_aligned(ALL_LINKS, 14);
      #4000.0;

      // an accepted load clears the refused bit
      ctrl_write_aligned(CORE_RESET, 14);
      reg_write(REG_BX_OFFSET, 0);
      reg_write(REG_COMMAND, 1);
      reg_read(REG_STATUS, status);
      if (status !== 0) fail($sformatf("STATUS %h after an accepted BX_LOAD, expected 0", status));
      wait_edges(16);
      sensor_timing = 0;
      ctrl_write_aligned(ALL_LINKS, 14);
      #3000.0;
      final_check();
    endtask

    // ---------------------------------------------------------------------------
    // STALLS: A LINK WAITS FOR ITS BANK WHILE THE OTHERS ARE SERVED
    // ---------------------------------------------------------------------------
    task test_stalls();
      int frame;
      int start;
      watchdog_us = 600.0;
      chip_reset();
      enable_links(ALL_LINKS);

      // A frame of 84 single hits keeps the output busy for many frames, and
      // the frames after it wait in their banks to be drained. From frame + 12
      // on a new hit finds the bank's previous frame still there.
      frame = frame_hi(link_edge) + 3;
      for (int l = 0; l < LINKS; l++)
        for (int i = 0; i < 14; i++) plan_hit(l, 100 + 3 * i, 10 * l, i, 5 + l);
      send_plan(frame);

      // Link 2 sends seven hits of the current frame, which wait, and link 1
      // twelve hits of frames 9 to 11 after the big one, whose banks are free.
      // The model takes all of link 1's hits, so a router that held every link
      // behind link 2 would overflow link 1's FIFO and fail the frame checks.
      start = frame_first_edge(frame + 12);
      for (int i = 0; i < 7; i++)
        queue_hit_at(2, 600 + 3 * i, 300, i, 9, frame_hi(start + 8 * i + 4), start + 8 * i + 4);
      for (int i = 0; i < 12; i++)
        queue_hit_at(1, 700 + 3 * i, 300, i, 9, frame + 9 + i / 4, start + 8 * i);

      // out_busy follows the waiting hits on link 2: five are not enough, six are
      while (link_edge < start + 40) wait_edges(1);
      if (pins.out_busy !== 1'b0) fail("out_busy high with five hits in the FIFO of link 2");
      while (link_edge < start + 48) wait_edges(1);
      if (pins.out_busy !== 1'b1) fail("out_busy low with six hits waiting in the FIFO of link 2");
      wait_frame(frame + 40);
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // RESETS ACROSS THE LINK FIFO POINTER CROSSINGS
    // -------------------------------------------------------------------------
    // A single hit of ToT 9 on the next free slot at or after edge from_edge,
    // ending on an edge whose frame is known.
    function int queue_single(int link, int column, int row, int fine, int from_edge = 0);
      int last;
      last = next_slot_edge(link) + 9;
      if (last < from_edge) last = from_edge;
      while (!stamp_sure(last)) last++;
      queue_hit_at(link, column, row, fine, 9, frame_hi(last), last);
      return last;
    endfunction

    // Two hits on one link that pin the bunch-crossing count at both ends of
    // frame G: the first ends on the frame's first edge with coarse timestamp
    // G, the second on its last edge and as late as the window allows. A count
    // behind makes the first late by 15 frames, a count ahead the second late
    // by one more than the window, and either is then dropped. Returns the
    // second hit's last edge.
    function int queue_pair(int link, int column, int row);
      int frame;
      frame = frame_hi(next_slot_edge(link) + 24) + 1;
      if (!stamp_sure(frame_first_edge(frame)) || !stamp_sure(frame_last_edge(frame)))
        fail("bench: the frame of a counter check is not known exactly");
      queue_hit_at(link, column, row, 1, 9, frame, frame_first_edge(frame));
      queue_hit_at(link, column + 3, row, 2, 9, frame - late_window, frame_last_edge(frame));
      return frame_last_edge(frame);
    endfunction

    task test_pointers();
      int last;
      int n48;
      watchdog_us = 900.0;
      chip_reset();
      enable_links(ALL_LINKS);

      // rst_n in each core cycle of five link cycles from a hit's last nibble:
      // the write pointer's crossing into the core, the router's read and the
      // read pointer's crossing back. After each reset a pair of hits must
      // come out, which also shows that the counter started at the release.
      for (int k = 0; k < 15; k++) begin
        last = queue_single(k % LINKS, 100 + 3 * k, 20, k % 16);
        while (link_edge < last) wait_edges(1);
        placed_rst_n(k * core_period + 2.0);
        enable_links(ALL_LINKS);
        last = queue_pair((k + 1) % LINKS, 600 + 6 * k, 30);
        while (link_edge < last) wait_edges(1);
        expect_verdict((k + 1) % LINKS, 600 + 6 * k, VERDICT_ACCEPT);
        expect_verdict((k + 1) % LINKS, 603 + 6 * k, VERDICT_ACCEPT);
        drain_output();
      end

      // Soft resets whose edge 48 falls in each core cycle of the three link
      // cycles after a hit's last nibble, link reset and core reset in turn,
      // and core resets one link cycle later still. The flush then meets the
      // hit in each cycle of both pointer crossings, and the hit is flushed or
      // judged. After the clearing write the first hit that may follow it
      // must come out. A link reset leaves the receiver waiting for an idle
      // slot, so that hit starts after one. A window of 0 lets each frame
      // out soon after its hit.
      set_late_window(0);
      for (int p = 0; p < 21; p++) begin
        int kind;
        int offset;
        int link;
        int column;
        link = p % LINKS;
        offset = p < 18 ? p / 6 - 2 : 1;
        kind = p >= 18 || (p / 3) % 2 == 1 ? CORE_RESET : LINK_RESET;
        spi_place(10, 2.0 + (p % 3) * core_period, n48);
        queue_hit_at(link, 300 + 3 * p, 40, p % 16, 9, frame_hi(n48 + offset), n48 + offset);
        expected_n48 = n48;
        reg_write(REG_CTRL, kind | ALL_LINKS);
        expected_n48 = -1;

        spi_align(10);
        n48 = link_edge + SPI_LEAD_CYCLES;
        link = (p + 1) % LINKS;
        column = 700 + 3 * p;
        last = kind == LINK_RESET ? n48 + 13 : n48 + 5;
        queue_hit_at(link, column, 50, 7, 9, frame_hi(last), last);
        expected_n48 = n48;
        reg_write(REG_CTRL, ALL_LINKS);
        expected_n48 = -1;
        while (link_edge < last) wait_edges(1);
        expect_verdict(link, column, VERDICT_ACCEPT);
        drain_output();
      end
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // RESETS ACROSS THE SPI HANDSHAKE AND A BX_LOAD
    // -------------------------------------------------------------------------
    task test_handshakes();
      bit [31:0] value;
      int        n48;
      int        last;
      int        place [8] = '{0, 1, 2, 3, 5, 8, 11, 14};
      watchdog_us = 900.0;
      chip_reset();

      // rst_n in each core cycle after edge 8 of a read, where the request
      // crosses into the core and the answer is loaded, then after each of
      // SCLK edges 9 to 16, where the answer crosses back. The master ends
      // the transaction 50 ns after its last edge, before rst_n rises.
      for (int j = 0; j < 13; j++) begin
        fork
          spi_transfer(1, REG_TOT_CLASS, 0, value, j < 5 ? 8 : j + 4);
          begin
            wait (spi_count == (j < 5 ? 8 : j + 4));
            placed_rst_n(j < 5 ? j * core_period + 2.0 : 2.0);
          end
        join
      end

      // rst_n in each core cycle after edge 48 of a write, which the core may
      // or may not have taken. The register reads its reset value afterwards.
      for (int j = 0; j < 5; j++) begin
        fork
          reg_write(REG_TOT_MIN, 17);
          begin
            wait (spi_count == 48);
            placed_rst_n(j * core_period + 2.0);
          end
        join
        reg_check(REG_TOT_MIN, 0, " after rst_n during a write to it");
      end

      // both soft resets set and cleared with edge 48 in three core phases,
      // each write read back at once
      for (int s = 0; s < 3; s++) begin
        spi_place(10, 2.0 + s * core_period, n48);
        expected_n48 = n48;
        reg_write(REG_CTRL, CORE_RESET | LINK_RESET);
        expected_n48 = -1;
        reg_check(REG_CTRL, CORE_RESET | LINK_RESET, " right after setting both soft resets");
        spi_place(10, 2.0 + s * core_period, n48);
        expected_n48 = n48;
        reg_write(REG_CTRL, 0);
        expected_n48 = -1;
        reg_check(REG_CTRL, 0, " right after clearing both soft resets");
      end

      // rst_n in each core cycle of a BX_LOAD's way into the core, then once a
      // link cycle while it crosses into the link domain. The counter must run
      // from rst_n afterwards, which a pair of hits at a frame's ends and the
      // frame numbers show.
      foreach (place[i]) begin
        reg_write(REG_CTRL, CORE_RESET);
        reg_write(REG_BX_OFFSET, 'h80 + 16 * i);
        fork
          reg_write(REG_COMMAND, 1);
          begin
            wait (spi_count == 48);
            placed_rst_n(place[i] * core_period + 2.0);
          end
        join
        enable_links(ALL_LINKS);
        last = queue_pair(i % LINKS, 400 + 6 * i, 60);
        while (link_edge < last) wait_edges(1);
        expect_verdict(i % LINKS, 400 + 6 * i, VERDICT_ACCEPT);
        expect_verdict(i % LINKS, 403 + 6 * i, VERDICT_ACCEPT);
        drain_output();
      end

      // A load with both soft resets held across it. The next hit's frame
      // number shows the counter's value after the load.
      reg_write(REG_CTRL, CORE_RESET | LINK_RESET);
      reg_write(REG_BX_OFFSET, 'hA5);
      reg_write(REG_COMMAND, 1);
      reg_check(REG_STATUS, 0, " after an accepted BX_LOAD");
      wait_edges(16);
      ctrl_write_aligned(ALL_LINKS, 14);
      last = queue_single(2, 900, 70, 9, link_edge + 13);
      while (link_edge < last) wait_edges(1);
      expect_verdict(2, 900, VERDICT_ACCEPT);
      drain_output();
      final_check();
    endtask

    // -------------------------------------------------------------------------
    // RESET IN TEST MODE WITH THE CLOCK STOPPED
    // -------------------------------------------------------------------------
    // The core clock is held low and test_mode moves while clk_link is low
    // too, so the clock muxes make no edge. The receiver stays off until the
    // next rst_n, since out_data[7:0] carry the scan chains in the netlist.
    task set_test_mode(bit level);
      core_clock_held = 1;
      wait (pins.clk_core === 1'b0);
      @(negedge pins.clk_link);
      #1.0;
      receiver_on = 0;
      bus_check_off = 1;
      test_mode_level = level;
      -> levels_changed;
      if (!level) begin
        #1.0;
        core_clock_held = 0;
        repeat (4) @(posedge pins.clk_core);
        bus_check_off = 0;
      end
    endtask

    // One capture edge, at least the 40 ns scan period after the last.
    task capture_edge();
      core_clock_held = 0;
      @(posedge pins.clk_core);
      core_clock_held = 1;
      #36.0;
    endtask

    // rst_n acts directly in test mode, so a pulse with the clock stopped
    // must clear the core's copy of the frame number along with the counter.
    // The pulse comes at frame 20 or later, where a copy kept through it
    // would close frame 0 at once. Frame 0 closes no earlier than 112 edges
    // after the pulse, and its trailer later still, so out_valid stays low
    // for the first 100 edges.
    task test_testmode();
      watchdog_us = 100.0;
      chip_reset();
      wait_frame(20);
      set_test_mode(1);
      rst_n_level = 0;
      -> levels_changed;
      #100.0;
      rst_n_level = 1;
      -> levels_changed;
      #50.0;
      for (int count = 1; count <= 100; count++) begin
        capture_edge();
        if (pins.out_valid !== 1'b0) begin
          fail($sformatf("test mode: out_valid %b at capture edge %0d after rst_n with the clock stopped", pins.out_valid, count));
          break;
        end
      end
      set_test_mode(0);
      chip_reset();
    endtask

  endclass

endpackage
