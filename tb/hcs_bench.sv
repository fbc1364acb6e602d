// Stimulus, register shadow and checks of the readout chip's testbench, shared by every test.
`timescale 1ns/1ps

package hcs_bench_pkg;

  import hcs_model_pkg::*;
  import hcs_scoreboard_pkg::*;

  // REGISTER ADDRESSES
  localparam int REG_ID = 'h00;
  localparam int REG_CTRL = 'h01;
  localparam int REG_LATE_WINDOW = 'h02;
  localparam int REG_HIT_LIMIT = 'h03;
  localparam int REG_TOT_MIN = 'h04;
  localparam int REG_BX_OFFSET = 'h05;
  localparam int REG_COMMAND = 'h06;
  localparam int REG_STATUS = 'h07;
  localparam int REG_TOT_CLASS = 'h08;
  localparam int REG_BIST_FAIL = 'h0C;
  localparam int REG_BIST_INVERT = 'h0D;
  localparam int REG_FRAMES = 'h0E;
  localparam int REG_CLUSTERS = 'h0F;
  localparam int REG_COUNTERS = 'h10;
  localparam bit [31:0] CHIP_ID = 32'h4843_5302;

  localparam int CORE_RESET = 'h100;
  localparam int LINK_RESET = 'h200;
  localparam bit [5:0] ALL_LINKS = 6'h3F;

  // Edge 48 falls this many link cycles after the fall of spi_cs_n.
  localparam int SPI_LEAD_CYCLES = 190;

  localparam int RING = 2048;

  typedef enum int {GEN_IDLE, GEN_WORKLOAD, GEN_SINGLES, GEN_STREAM} gen_mode_t;
  typedef enum int {ACT_MODE, ACT_FATE} action_kind_t;

  class hcs_bench;

    virtual hcs_pins pins;

    // PIN LEVELS
    // The simulator does not pass pin writes made through a virtual interface
    // on to the pad and cell models, so the bench keeps its levels here and
    // the top module copies them to the pins at each levels_changed.
    logic        rst_n_level = 0;
    logic [3:0]  link_data_level [LINKS];
    logic        link_strobe_level [LINKS];
    logic        spi_sclk_level = 0;
    logic        spi_cs_n_level = 1;
    logic        spi_mosi_level = 0;
    logic        test_mode_level = 0;
    event        levels_changed;

    // TEST MODE
    bit          core_clock_held = 0;   // clk_core stops low from its next fall
    bit          bus_check_off = 0;     // out_data[7:0] may carry the scan chains

    // RUN SETTINGS
    string       test_name;
    int          seed;
    real         core_period = 8.316;
    real         link_period = 24.95;
    real         sclk_period = 100.0;
    real         watchdog_us = 0.0;
    realtime     test_start = 0.0;      // a run may chain several tests
    bit          verbose = 0;
    int          errors = 0;

    hcs_model      model;
    hcs_scoreboard board;

    function new(virtual hcs_pins pins_handle);
      pins = pins_handle;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.316;
      verbose = $test$plusargs("verbose");
      void'($urandom(seed));
      model = new();
      board = new(model);
      for (int l = 0; l < LINKS; l++) begin
        link_data_level[l] = 0;
        link_strobe_level[l] = 0;
        driven[l] = 0;
        ring_head[l] = 0;
        ring_count[l] = 0;
        gen_mode[l] = GEN_IDLE;
        gen_gap[l] = 0;
        gen_since_idle[l] = 0;
        gen_idle_every[l] = 62;
        gen_column[l] = 0;
        link_offered[l] = 0;
        link_first_edge[l] = -1;
        link_last_edge[l] = -1;
        hold_from[l] = -1;
        hold_to[l] = -1;
        idle_from[l] = -1;
        idle_to[l] = -1;
      end
    endfunction

    // The simulator may stop at the first $error, so the verdict line comes first.
    function void fail(string message);
      errors++;
      $display("BENCH FAIL: %0.3f ns: %s", $realtime, message);
      $error("%0.3f ns: %s", $realtime, message);
    endfunction

    // Processes that run beside the test for the whole run.
    task start();
      fork
        watchdog();
        transmit();
        receive_output();
        count_busy();
        serve_spi();
      join_none
    endtask

    task watchdog();
      do #1000.0; while (watchdog_us <= 0.0 || $realtime - test_start < watchdog_us * 1000.0);
      fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
      finish_run();
    endtask

    // -------------------------------------------------------------------------
    // BUNCH-CROSSING COUNT
    // The stamping counter holds bx_value(n) after link edge n. After a BX_LOAD
    // the loading edge is known only within a window, so bx_spread bounds it.
    // -------------------------------------------------------------------------
    int          link_edge = 0;         // link edges since rst_n rose, edge 1 the first
    realtime     edge_one_time;
    int          bx_ref_edge = 2;
    int          bx_ref_value = 0;
    int          bx_spread = 0;
    int          bx_blind_from = -1;    // edges of a load in progress
    int          bx_blind_to = -1;
    int          edges_done = 0;        // link edges handed to the model

    function int bx_hi(int edge_number);
      return bx_ref_value + edge_number - bx_ref_edge;
    endfunction

    function int frame_hi(int edge_number);
      return bx_hi(edge_number) >>> 4;
    endfunction

    function int frame_lo(int edge_number);
      return (bx_hi(edge_number) - bx_spread) >>> 4;
    endfunction

    function bit stamp_sure(int edge_number);
      if (edge_number >= bx_blind_from && edge_number <= bx_blind_to) return 0;
      return frame_lo(edge_number) == frame_hi(edge_number);
    endfunction

    // First and last link edge of a frame.
    function int frame_first_edge(int frame);
      return frame * 16 - bx_ref_value + bx_ref_edge;
    endfunction

    function int frame_last_edge(int frame);
      return frame_first_edge(frame) + 15;
    endfunction

    function realtime edge_time(int edge_number);
      return edge_one_time + (edge_number - 1) * link_period;
    endfunction

    // -------------------------------------------------------------------------
    // LINK TRANSMITTERS
    // Each queue holds {strobe, nibble} for the coming link edges. The slot
    // driven now is sampled by edge driven_edge, queue entry i by driven_edge+1+i.
    // -------------------------------------------------------------------------
    bit [4:0]    ring [LINKS][RING];    // {strobe, nibble} slots waiting to go out
    int          ring_head [LINKS];
    int          ring_count [LINKS];
    bit [4:0]    driven [LINKS];
    int          driven_edge = 1;
    real         tx_delay_fixed = 0.0;  // 0 for a random delay from 2 to 13 ns
    gen_mode_t   gen_mode [LINKS];
    int          gen_gap [LINKS];       // idle slots after each single hit
    int          gen_late_max = 6;
    int          sensor_base = 0;       // the sensors' own count is edge + sensor_base
    bit          sensor_timing = 0;     // single hits take the sensors' count as timestamp
    int          expected_n48 = -1;     // link edge at which the next write must be taken
    int          writes_done = 0;       // complete writes since the start
    int          gen_tot_low = 0;       // ToT range of generated hits
    int          gen_tot_high = 31;
    int          gen_since_idle [LINKS];
    int          gen_idle_every [LINKS];
    int          gen_column [LINKS];
    int          hold_from [LINKS];     // no hit ends and no idle falls in this window
    int          hold_to [LINKS];
    int          idle_from [LINKS];     // only idle slots in this window
    int          idle_to [LINKS];
    int          offered = 0;           // hits queued by the generators
    int          offered_first_edge = -1;
    int          offered_last_edge = -1;
    int          link_offered [LINKS];
    int          link_first_edge [LINKS];
    int          link_last_edge [LINKS];
    int          last_hit_edge = 0;     // last edge of any queued hit

    function void push_slot(int link, bit [4:0] slot);
      if (ring_count[link] == RING) fail($sformatf("bench: slot queue of link %0d overflows", link));
      else begin
        ring[link][(ring_head[link] + ring_count[link]) % RING] = slot;
        ring_count[link]++;
      end
    endfunction

    function bit [4:0] pop_slot(int link);
      bit [4:0] slot;
      if (ring_count[link] == 0) return {1'b0, 4'($urandom)};
      slot = ring[link][ring_head[link]];
      ring_head[link] = (ring_head[link] + 1) % RING;
      ring_count[link]--;
      return slot;
    endfunction

    function int next_slot_edge(int link);
      return driven_edge + 1 + ring_count[link];
    endfunction

    function bit [31:0] make_hit(int column, int row, int timestamp, int tot);
      return {10'(column), 9'(row), 8'(timestamp), 5'(tot)};
    endfunction

    function void push_idle(int link);
      push_slot(link, {1'b0, 4'($urandom)});
    endfunction

    function void push_hit(int link, bit [31:0] hit);
      int last;
      last = next_slot_edge(link) + 7;
      for (int i = 7; i >= 0; i--) push_slot(link, {1'b1, hit[4 * i +: 4]});
      if (last > last_hit_edge) last_hit_edge = last;
    endfunction

    // Idles needed before a hit starting now may go out.
    function bit must_wait(int link);
      int first;
      first = next_slot_edge(link);
      if (idle_from[link] <= first + 7 && idle_to[link] >= first) return 1;
      if (first + 7 >= hold_from[link] && first + 7 <= hold_to[link]) return 1;
      if (!stamp_sure(first + 7)) return 1;
      return 0;
    endfunction

    // Hit for a frame, queued to end at the next free edge.
    function void queue_hit(int link, int column, int row, int fine, int tot, int frame);
      push_hit(link, make_hit(column, row, {frame[3:0], fine[3:0]}, tot));
    endfunction

    // Hit for a frame whose last nibble is sampled by edge last.
    function void queue_hit_at(int link, int column, int row, int fine, int tot, int frame, int last);
      if (next_slot_edge(link) + 7 > last)
        fail($sformatf("bench: link %0d cannot end a hit at edge %0d", link, last));
      while (next_slot_edge(link) + 7 < last) push_idle(link);
      queue_hit(link, column, row, fine, tot, frame);
    endfunction

    function void clear_slots();
      for (int l = 0; l < LINKS; l++) begin
        ring_count[l] = 0;
        gen_mode[l] = GEN_IDLE;
        hold_from[l] = -1;
        hold_to[l] = -1;
        idle_from[l] = -1;
        idle_to[l] = -1;
      end
    endfunction

    // A random cluster of neighbouring pixels, one timestamp, one link.
    function void generate_cluster(int link);
      int size;
      int columns[$];
      int rows[$];
      int first;
      int last;
      int late_low;
      int frame;
      int timestamp;
      size = 1 + $urandom_range(0, 4);
      columns.push_back($urandom_range(0, 1023));
      rows.push_back($urandom_range(0, 511));
      for (int tries = 0; columns.size() < size && tries < 40; tries++) begin
        int pick;
        int column;
        int row;
        bit taken;
        pick = $urandom_range(0, columns.size() - 1);
        column = columns[pick] + $urandom_range(0, 2) - 1;
        row = rows[pick] + $urandom_range(0, 2) - 1;
        taken = column < 0 || column > 1023 || row < 0 || row > 511;
        foreach (columns[i]) if (columns[i] == column && rows[i] == row) taken = 1;
        if (!taken) begin
          columns.push_back(column);
          rows.push_back(row);
        end
      end

      // lateness inside the window for every hit of the cluster
      first = next_slot_edge(link) + 7;
      last = first + 8 * (columns.size() - 1) + 3;
      late_low = frame_hi(last) - frame_hi(first);
      frame = frame_hi(last) - $urandom_range(late_low, gen_late_max);
      timestamp = {frame[3:0], 4'($urandom)};
      foreach (columns[i]) begin
        if (gen_since_idle[link] >= gen_idle_every[link]) begin
          push_idle(link);
          gen_since_idle[link] = 0;
          gen_idle_every[link] = gen_idle_every[link] == 62 ? 63 : 62;
        end
        if (link_first_edge[link] < 0) link_first_edge[link] = next_slot_edge(link);
        push_hit(link, make_hit(columns[i], rows[i], timestamp, $urandom_range(gen_tot_low, gen_tot_high)));
        link_last_edge[link] = next_slot_edge(link) - 1;
        link_offered[link]++;
        gen_since_idle[link]++;
        offered++;
      end
    endfunction

    // A hit with no neighbour among the link's recent hits: columns step by three.
    function void generate_single(int link);
      int last;
      int frame;
      int timestamp;
      last = next_slot_edge(link) + 7;
      frame = frame_hi(last) - $urandom_range(0, gen_late_max);
      timestamp = {frame[3:0], 4'($urandom)};
      if (sensor_timing) timestamp = (last + sensor_base - $urandom_range(0, 16 * gen_late_max)) & 255;
      gen_column[link] = (gen_column[link] + 3) % 1023;
      push_hit(link, make_hit(gen_column[link], $urandom_range(0, 511), timestamp, $urandom_range(gen_tot_low, gen_tot_high)));
      offered++;
      for (int i = 0; i < gen_gap[link]; i++) push_idle(link);
      if (gen_gap[link] == 0) begin
        gen_since_idle[link]++;
        if (gen_since_idle[link] >= gen_idle_every[link]) begin
          push_idle(link);
          gen_since_idle[link] = 0;
          gen_idle_every[link] = gen_idle_every[link] == 62 ? 63 : 62;
        end
      end
    endfunction

    function void refill(int link);
      int guard;
      guard = 0;
      while (ring_count[link] < 10 && gen_mode[link] != GEN_IDLE && guard < 40) begin
        guard++;
        if (gen_mode[link] == GEN_STREAM) push_slot(link, {1'b1, 4'($urandom)});
        else if (must_wait(link)) push_idle(link);
        else begin
          if (offered_first_edge < 0) offered_first_edge = next_slot_edge(link);
          if (gen_mode[link] == GEN_WORKLOAD) generate_cluster(link);
          else generate_single(link);
          offered_last_edge = last_hit_edge;
        end
      end
    endfunction

    // The transmitters drive the slot of the next edge 2 to 13 ns after an edge.
    task transmit();
      forever begin
        @(posedge pins.clk_link);
        on_link_edge();
        if (tx_delay_fixed > 0.0) #(tx_delay_fixed);
        else #(2.0 + $urandom_range(0, 1100) / 100.0);
        for (int l = 0; l < LINKS; l++) begin
          driven[l] = pop_slot(l);
          link_data_level[l] = driven[l][3:0];
          link_strobe_level[l] = driven[l][4];
        end
        -> levels_changed;
        driven_edge = link_edge + 1;
        for (int l = 0; l < LINKS; l++) refill(l);
      end
    endtask

    // -------------------------------------------------------------------------
    // LINK EDGES: WHAT THE CHIP SAMPLED GOES TO THE MODEL
    // -------------------------------------------------------------------------
    int           action_edge [$];
    int           action_link [$];
    action_kind_t action_kind [$];
    int           action_value [$];

    int           watch_link = -1;      // counter whose history reads are checked against
    int           watch_counter = 0;
    realtime      watch_time [$];
    int           watch_lo [$];
    int           watch_hi [$];

    function void schedule(int edge_number, int link, action_kind_t kind, int value);
      action_edge.push_back(edge_number);
      action_link.push_back(link);
      action_kind.push_back(kind);
      action_value.push_back(value);
    endfunction

    function void on_link_edge();
      if (!pins.rst_n) begin
        link_edge = 0;
        return;
      end
      link_edge++;
      if (link_edge == 1) edge_one_time = $realtime;
      for (int i = action_edge.size() - 1; i >= 0; i--) begin
        if (action_edge[i] == link_edge) begin
          if (action_kind[i] == ACT_MODE) model.mode[action_link[i]] = link_mode_t'(action_value[i]);
          else model.fate[action_link[i]] = fate_t'(action_value[i]);
          action_edge.delete(i);
          action_link.delete(i);
          action_kind.delete(i);
          action_value.delete(i);
        end
      end
      for (int l = 0; l < LINKS; l++) begin
        int done_before;
        done_before = model.completed[l];
        model.link_slot(l, driven[l][4], driven[l][3:0], frame_lo(link_edge), frame_hi(link_edge), link_edge);
        if (model.completed[l] != done_before && !stamp_sure(link_edge) && bx_spread == 0)
          fail($sformatf("bench: link %0d completed a hit during a BX_LOAD", l));
      end
      if (watch_link >= 0) begin
        watch_time.push_back($realtime);
        watch_lo.push_back(model.count_lo[watch_link][watch_counter]);
        watch_hi.push_back(model.count_hi[watch_link][watch_counter]);
      end
      edges_done++;
    endfunction

    task wait_edges(int count);
      int target;
      target = edges_done + count;
      wait (edges_done >= target);
    endtask

    // Waits for the edge that starts frame phase (bunch crossing modulo 16).
    task wait_phase(int phase);
      do wait_edges(1); while ((bx_hi(link_edge) & 15) != phase);
    endtask

    task wait_frame(int frame);
      while (frame_hi(link_edge) < frame) wait_edges(1);
    endtask

    // -------------------------------------------------------------------------
    // OUTPUT RECEIVER
    // -------------------------------------------------------------------------
    int          beat = 0;
    bit [35:0]   word;
    bit          receiver_on = 0;
    bit          quiet_output = 0;      // core_reset holds the framer
    int          busy_cycles = 0;

    task receive_output();
      forever begin
        @(posedge pins.out_clk);
        if (quiet_output && pins.out_valid === 1'b1) fail("out_valid high while core_reset holds the framer");
        if (receiver_on && pins.rst_n) begin
          if ($isunknown(pins.out_valid)) fail("out_valid is unknown");
          else if (pins.out_valid) begin
            if ($isunknown(pins.out_data)) fail($sformatf("out_data %h is unknown on a valid beat", pins.out_data));
            word[35 - 12 * beat -: 12] = pins.out_data;
            if (beat == 2) begin
              beat = 0;
              if (verbose) $display("%0.1f ns: word %h", $realtime, word);
              board.word_in(word, $realtime);
            end
            else beat++;
          end
          else begin
            if (beat != 0) fail($sformatf("out_valid fell after beat %0d of word %h", beat, word[35:12]));
            beat = 0;
            if (pins.out_data !== 12'h000) fail($sformatf("out_data %h while out_valid is low", pins.out_data));
          end
        end
        else beat = 0;
      end
    endtask

    task count_busy();
      forever begin
        @(posedge pins.clk_core);
        if (receiver_on && pins.rst_n) begin
          if ($isunknown(pins.out_busy)) fail("out_busy is unknown");
          else if (pins.out_busy) busy_cycles++;
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // SPI MASTER
    // -------------------------------------------------------------------------
    realtime     spi_ready = 0;         // spi_cs_n stays high until then
    realtime     spi_edge [49];         // time of each rising SCLK edge
    int          spi_count = 0;         // rising SCLK edges of the transaction in progress

    // Requests go to one process that drives the pins, so every transaction
    // and its write effects come from one place.
    bit          spi_pending = 0;
    bit          spi_read;
    int          spi_address;
    bit [31:0]   spi_data;
    bit [31:0]   spi_result;
    int          spi_edges;
    bit          spi_early_rise;

    // One transaction of edges rising SCLK edges. With early_rise spi_cs_n
    // rises 1 ns after edge 48, while SCLK is still high.
    task spi_transfer(input bit read, input int address, input bit [31:0] data, output bit [31:0] result,
                      input int edges = 48, input bit early_rise = 0);
      spi_read = read;
      spi_address = address;
      spi_data = data;
      spi_edges = edges;
      spi_early_rise = early_rise;
      spi_pending = 1;
      wait (spi_pending == 0);
      result = spi_result;
    endtask

    task serve_spi();
      bit [47:0] frame_out;
      realtime half;
      forever begin
        wait (spi_pending == 1);
        half = sclk_period / 2.0;
        frame_out = {spi_read, 7'(spi_address), 8'h00, spi_data};
        spi_result = 0;
        if ($realtime < spi_ready) #(spi_ready - $realtime);
        spi_sclk_level = 0;
        spi_cs_n_level = 0;
        // edges past 48 carry ones on MOSI and must find MISO low
        for (int i = 1; i <= spi_edges; i++) begin
          spi_mosi_level = i <= 48 ? frame_out[48 - i] : 1'b1;
          -> levels_changed;
          #(half);
          if ($isunknown(pins.spi_miso)) fail($sformatf("spi_miso unknown before edge %0d", i));
          else if (i >= 17 && i <= 48 && spi_read) spi_result[48 - i] = pins.spi_miso;
          else if (pins.spi_miso !== 1'b0)
            fail($sformatf("spi_miso high before edge %0d of a %s", i, spi_read ? "read" : "write"));
          spi_sclk_level = 1;
          -> levels_changed;
          spi_count = i;
          if (i <= 48) spi_edge[i] = $realtime;
          if (i == 48 && !spi_read) write_taken(spi_address, spi_data);
          if (i == 48 && spi_early_rise) begin
            #1.0;
            spi_cs_n_level = 1;
            -> levels_changed;
            #(half - 1.0);
            spi_sclk_level = 0;
          end
          else begin
            #(half);
            spi_sclk_level = 0;
          end
          -> levels_changed;
        end
        spi_cs_n_level = 1;
        spi_mosi_level = 0;
        -> levels_changed;
        spi_count = 0;
        spi_ready = $realtime + 100.0;
        if (verbose) $display("%0.1f ns: SPI %s %02h %h -> %h (%0d edges)", $realtime, spi_read ? "read" : "write",
                              spi_address, spi_data, spi_result, spi_edges);
        spi_pending = 0;
      end
    endtask

    task reg_write(int address, bit [31:0] data, bit early_rise = 0);
      bit [31:0] unused;
      spi_transfer(0, address, data, unused, 48, early_rise);
    endtask

    task reg_read(int address, output bit [31:0] data);
      spi_transfer(1, address, 0, data);
    endtask

    task reg_check(int address, bit [31:0] expected, string what = "");
      bit [31:0] value;
      reg_read(address, value);
      if (value !== expected)
        fail($sformatf("register %02h%s reads %h, expected %h", address, what, value, expected));
    endtask

    // Starts the next transaction so that its edge 48 falls 0.4 link cycles
    // after the edge of frame phase phase.
    task spi_align(int phase);
      do wait_phase((phase - SPI_LEAD_CYCLES) & 15); while ($realtime < spi_ready);
      spi_ready = $realtime + 0.5;
    endtask

    // As spi_align, with edge 48 falling offset_ns after the link edge of
    // frame phase phase. Returns that edge's number.
    task spi_place(int phase, real offset_ns, output int n48);
      do wait_phase((phase - SPI_LEAD_CYCLES - 1) & 15); while ($realtime < spi_ready);
      n48 = link_edge + SPI_LEAD_CYCLES + 1;
      spi_ready = $realtime + offset_ns + (SPI_LEAD_CYCLES + 1) * link_period - 47.5 * sclk_period;
    endtask

    // -------------------------------------------------------------------------
    // PLACED RESETS
    // Clock edges of both polarities lie at fixed steps from the clocks' start
    // in hcs_tb. A reset that moves within a nanosecond of one of them would
    // race the bench's own sampling, so placed resets keep clear of them.
    // -------------------------------------------------------------------------
    function real edge_distance(realtime at);
      real core_half;
      real link_half;
      real core_phase;
      real link_phase;
      core_half = core_period / 2.0;
      link_half = link_period / 2.0;
      core_phase = (at - 1.3) / core_half - $floor((at - 1.3) / core_half);
      link_phase = (at - 3.7) / link_half - $floor((at - 3.7) / link_half);
      core_phase = core_half * (core_phase < 0.5 ? core_phase : 1.0 - core_phase);
      link_phase = link_half * (link_phase < 0.5 ? link_phase : 1.0 - link_phase);
      return core_phase < link_phase ? core_phase : link_phase;
    endfunction

    // rst_n falls delay_ns from now, or just after that if an edge is close,
    // and stays low for at least 100 ns.
    task placed_rst_n(real delay_ns);
      real low_ns;
      while (edge_distance($realtime + delay_ns) < 1.0) delay_ns += 0.5;
      #(delay_ns);
      low_ns = 100.0;
      while (edge_distance($realtime + low_ns) < 1.0) low_ns += 0.5;
      pulse_rst_n(low_ns);
    endtask

    // -------------------------------------------------------------------------
    // REGISTER SHADOW AND WRITE EFFECTS
    // -------------------------------------------------------------------------
    bit [5:0]    link_enable = 0;
    bit          core_reset = 0;
    bit          link_reset = 0;
    int          late_window = 6;
    int          hit_limit = 512;
    int          tot_min = 0;
    int          bx_offset = 0;
    int          tot_class [8];
    bit [9:0]    bist_invert = 0;
    bit          bist_refused = 0;
    bit          bx_refused = 0;
    realtime     bist_start_time;
    realtime     frames_cleared = 0;
    realtime     clusters_cleared = 0;
    int          core_resets = 0;
    int          last_restart_frame = 0;
    bit          counters_cleared [LINKS];
    bit          frames_lost = 0;
    fate_t       release_fate = FATE_JUDGE; // fate of new hits once a flush has ended

    function void shadow_reset();
      link_enable = 0;
      core_reset = 0;
      link_reset = 0;
      late_window = 6;
      hit_limit = 512;
      tot_min = 0;
      bx_offset = 0;
      tot_class = '{8, 16, 24, 32, 48, 64, 96, 128};
      bist_invert = 0;
      bist_refused = 0;
      bx_refused = 0;
      frames_cleared = 0;
      clusters_cleared = 0;
      frames_lost = 0;
      for (int l = 0; l < LINKS; l++) counters_cleared[l] = 0;
    endfunction

    function int link_state(bit enable, bit reset);
      return !enable ? 0 : reset ? 1 : 2;
    endfunction

    // Core frame seen right after the edge-48 time of a write: the core copy
    // lags four link cycles and a synchronizer.
    function int core_frame_now();
      if (frame_lo(link_edge - 6) != frame_hi(link_edge + 1))
        fail($sformatf("bench: write at frame phase %0d is too close to a frame boundary", bx_hi(link_edge) & 15));
      return frame_hi(link_edge - 4);
    endfunction

    // Called at rising edge 48 of a complete write; the chip takes it after it.
    function void write_taken(int address, bit [31:0] data);
      int window_end;
      int exposed;
      window_end = link_edge + 5;
      if (expected_n48 >= 0 && link_edge != expected_n48)
        fail($sformatf("bench: write taken after link edge %0d, planned for %0d", link_edge, expected_n48));
      exposed = link_edge - 2;
      for (int l = 0; l < LINKS; l++) if (model.fate[l] == FATE_OVERLOAD) exposed = link_edge - 80;
      writes_done++;
      case (address)
        REG_CTRL: begin
          bit [5:0] new_enable;
          bit       new_core;
          bit       new_link;
          bit       flush_before;
          bit       flush_after;
          new_enable = data[5:0];
          new_core = data[8];
          new_link = data[9];
          for (int l = 0; l < LINKS; l++) begin
            int state_before;
            int state_after;
            state_before = link_state(link_enable[l], link_reset);
            state_after = link_state(new_enable[l], new_link);
            if (state_before != state_after) begin
              model.mode[l] = LINK_UNSURE;
              if (state_after == 0) schedule(window_end, l, ACT_MODE, LINK_OFF);
              if (state_after == 2) schedule(window_end, l, ACT_MODE, LINK_WAIT);
            end
          end
          flush_before = core_reset || link_reset;
          flush_after = new_core || new_link;
          if (!flush_before && flush_after) begin
            for (int l = 0; l < LINKS; l++) begin
              model.flush_exposure(l, exposed);
              if (model.fate[l] != FATE_OVERLOAD) model.fate[l] = FATE_MAYBE;
              schedule(window_end, l, ACT_FATE, FATE_OVERFLOW);
            end
          end
          if (flush_before && !flush_after) begin
            for (int l = 0; l < LINKS; l++) begin
              model.fate[l] = FATE_MAYBE;
              schedule(window_end, l, ACT_FATE, release_fate);
            end
          end
          if (!core_reset && new_core) begin
            board.core_reset_begins();
            core_resets++;
            frames_lost = 1;
          end
          if (core_reset && !new_core) begin
            last_restart_frame = core_frame_now();
            model.core_restart(last_restart_frame);
            board.core_reset_ends(last_restart_frame);
          end
          link_enable = new_enable;
          core_reset = new_core;
          link_reset = new_link;
        end
        REG_LATE_WINDOW: begin
          int window;
          window = data[2:0] > 6 ? 6 : int'(data[2:0]);
          model.set_late_window(window, window > late_window ? core_frame_now() : 0, board.last_trailer());
          late_window = window;
        end
        REG_HIT_LIMIT: begin
          hit_limit = data[9:0] > 512 ? 512 : int'(data[9:0]);
          model.hit_limit = hit_limit;
        end
        REG_TOT_MIN: begin
          tot_min = data[4:0];
          model.tot_min = tot_min;
        end
        REG_BX_OFFSET: bx_offset = data[7:0];
        REG_COMMAND: begin
          bit allowed;
          allowed = link_enable == 0 && core_reset;
          if (data[0]) begin
            bx_refused = !allowed;
            if (allowed) begin
              int base;
              base = ((bx_hi(link_edge) >>> 12) + 2) << 12;
              bx_ref_edge = link_edge + 1;
              bx_ref_value = base + bx_offset;
              bx_spread = 7;
              bx_blind_from = link_edge + 1;
              bx_blind_to = link_edge + 8;
            end
          end
          if (data[1]) begin
            bist_refused = !allowed;
            if (allowed) bist_start_time = $realtime;
          end
        end
        REG_TOT_CLASS, REG_TOT_CLASS + 1, REG_TOT_CLASS + 2, REG_TOT_CLASS + 3: begin
          tot_class[2 * (address - REG_TOT_CLASS)] = data[11:0];
          tot_class[2 * (address - REG_TOT_CLASS) + 1] = data[27:16];
          model.tot_class = tot_class;
        end
        REG_BIST_INVERT: bist_invert = data[9:0];
        REG_FRAMES: frames_cleared = $realtime;
        REG_CLUSTERS: clusters_cleared = $realtime;
        default: begin
          if (address >= REG_COUNTERS && address < REG_COUNTERS + 8 * LINKS) begin
            model.counters_clear((address - REG_COUNTERS) / 8, (address - REG_COUNTERS) % 8);
            counters_cleared[(address - REG_COUNTERS) / 8] = 1;
          end
        end
      endcase
    endfunction

    function bit [31:0] shadow_value(int address);
      case (address)
        REG_ID: return CHIP_ID;
        REG_CTRL: return {22'b0, link_reset, core_reset, 2'b0, link_enable};
        REG_LATE_WINDOW: return late_window;
        REG_HIT_LIMIT: return hit_limit;
        REG_TOT_MIN: return tot_min;
        REG_BX_OFFSET: return bx_offset;
        REG_TOT_CLASS, REG_TOT_CLASS + 1, REG_TOT_CLASS + 2, REG_TOT_CLASS + 3:
          return {4'b0, 12'(tot_class[2 * (address - REG_TOT_CLASS) + 1]), 4'b0, 12'(tot_class[2 * (address - REG_TOT_CLASS)])};
        REG_BIST_INVERT: return bist_invert;
        default: return 0;
      endcase
    endfunction

    // Writes every counter of a link at a quiet time, so the model starts again.
    task clear_link_counters(int link);
      for (int k = 0; k < COUNTERS; k++) reg_write(REG_COUNTERS + 8 * link + k, 0);
      model.completed[link] = 0;
      board.accepted_seen[link] = 0;
      counters_cleared[link] = 0;
    endtask

    // -------------------------------------------------------------------------
    // COUNTER CHECKS
    // -------------------------------------------------------------------------
    function bit in_bounds(int value, int low, int high);
      return ((value - low) & 'hFFFF) <= high - low;
    endfunction

    task counter_check(int link, int counter, output int value);
      bit [31:0] data;
      reg_read(REG_COUNTERS + 8 * link + counter, data);
      value = data;
      if (data[31:16] != 0) fail($sformatf("link %0d counter %0d reads %h, bits [31:16] set", link, counter, data));
      if (!in_bounds(data[15:0], model.count_lo[link][counter], model.count_hi[link][counter]))
        fail($sformatf("link %0d counter %0d reads %0d, expected %0d to %0d", link, counter, data[15:0],
                       model.count_lo[link][counter], model.count_hi[link][counter]));
    endtask

    // FRAMES and CLUSTERS step while they are read: the snapshot falls between
    // edge 8 and edge 17, and a word may wait a while in the output FIFO.
    task sent_check(int address);
      bit [31:0] data;
      int        low;
      int        high;
      realtime   cleared;
      reg_read(address, data);
      #2000.0;
      cleared = address == REG_FRAMES ? frames_cleared : clusters_cleared;
      if (address == REG_FRAMES) begin
        low = board.trailers_by(spi_edge[8]) - board.trailers_by(cleared + 200.0);
        high = board.trailers_by(spi_edge[17] + 2000.0) - board.trailers_by(cleared - 200.0) + 2 * core_resets;
      end
      else begin
        low = board.clusters_by(spi_edge[8]) - board.clusters_by(cleared + 200.0);
        high = board.clusters_by(spi_edge[17] + 2000.0) - board.clusters_by(cleared - 200.0) + 32 * core_resets;
      end
      if (data[31:16] != 0 || !in_bounds(data[15:0], low, high))
        fail($sformatf("%s reads %0d, expected %0d to %0d", address == REG_FRAMES ? "FRAMES" : "CLUSTERS", data, low, high));
    endtask

    // A counter that steps while it is read, checked against its history.
    task moving_check(int link, int counter, realtime cleared_at = -1.0);
      bit [31:0] data;
      int        low;
      int        high;
      reg_read(REG_COUNTERS + 8 * link + counter, data);
      low = history_lo(spi_edge[8] - 4 * link_period);
      high = history_hi(spi_edge[17]);
      if (cleared_at >= 0) begin
        low = low - history_hi(cleared_at + 4 * link_period);
        if (low < 0) low = 0;
      end
      if (!in_bounds(data[15:0], low, high))
        fail($sformatf("link %0d counter %0d read while counting: %0d, expected %0d to %0d", link, counter,
                       data[15:0], low, high));
      else $display("%0.1f ns: link %0d counter %0d read while counting: %0d (bounds %0d to %0d)", $realtime, link,
                    counter, data[15:0], low, high);
    endtask

    function int history_lo(realtime at);
      int value;
      value = 0;
      foreach (watch_time[i]) if (watch_time[i] <= at) value = watch_lo[i];
      return value;
    endfunction

    function int history_hi(realtime at);
      int value;
      value = 0;
      foreach (watch_time[i]) if (watch_time[i] <= at) value = watch_hi[i];
      return value;
    endfunction

    // -------------------------------------------------------------------------
    // RESET AND START
    // -------------------------------------------------------------------------
    // rst_n low for low_ns, released 12 ns after a link edge. The first SPI
    // transaction starts 100 ns after the release and reads ID.
    task chip_reset(real low_ns = 100.0);
      @(posedge pins.clk_link);
      #(12.0 + 4 * link_period - low_ns + link_period * $floor(low_ns / link_period));
      pulse_rst_n(low_ns);
    endtask

    // rst_n low for low_ns from now, then the first SPI transaction as above.
    task pulse_rst_n(real low_ns = 100.0);
      rst_n_level = 0;
      -> levels_changed;
      receiver_on = 0;
      clear_slots();
      action_edge.delete();
      action_link.delete();
      action_kind.delete();
      action_value.delete();
      model.chip_reset();
      board.chip_restart();
      shadow_reset();
      bx_ref_edge = 2;
      bx_ref_value = 0;
      bx_spread = 0;
      bx_blind_from = -1;
      bx_blind_to = -1;
      core_resets = 0;
      last_hit_edge = 0;
      beat = 0;
      #(low_ns);
      rst_n_level = 1;
      -> levels_changed;
      #(2 * core_period);
      receiver_on = 1;
      spi_ready = $realtime - 2 * core_period + 100.0;
      reg_check(REG_ID, CHIP_ID, " (first access after rst_n)");
    endtask

    task enable_links(bit [5:0] mask);
      reg_write(REG_CTRL, {link_reset, core_reset} << 8 | mask);
      wait_edges(6);
    endtask

    task set_generators(gen_mode_t mode, bit [5:0] mask, int gap = 0);
      for (int l = 0; l < LINKS; l++) begin
        if (mask[l]) begin
          gen_mode[l] = mode;
          gen_gap[l] = gap;
        end
      end
    endtask

    // Stops the generators and waits for the queues to run dry.
    task quiet_links();
      for (int l = 0; l < LINKS; l++) gen_mode[l] = GEN_IDLE;
      for (int l = 0; l < LINKS; l++) while (ring_count[l] != 0) wait_edges(1);
      wait_edges(3);
    endtask

    // Waits until the frames that can hold the hits sent so far are out.
    task drain_output(real limit_ns = 40000.0);
      int target;
      realtime limit;
      target = frame_hi(last_hit_edge > link_edge ? last_hit_edge : link_edge) + late_window + 2;
      limit = $realtime + limit_ns;
      while (board.next_frame <= target && $realtime < limit) #(16 * link_period);
      if (board.next_frame <= target)
        fail($sformatf("output stalled: next frame %0d, frames up to %0d should be out by now", board.next_frame, target));
    endtask

    // -------------------------------------------------------------------------
    // FINAL CHECK
    // -------------------------------------------------------------------------
    task final_check();
      int value [COUNTERS];
      quiet_links();
      drain_output();
      // A read costs 4.9 us of simulated time, so only the counters that the
      // model lets move are read. Odd seeds also read all eight of one link,
      // so seeds 1 to 11 cover every link.
      for (int l = 0; l < LINKS; l++) begin
        for (int k = 0; k < COUNTERS; k++) begin
          if ((seed % 2 == 1 && l == (seed / 2) % LINKS) || model.count_hi[l][k] != 0) counter_check(l, k, value[k]);
          else value[k] = 0;
        end

        // every completed hit is counted once: judged, dropped at the FIFO or flushed
        if (!counters_cleared[l] && ((value[CNT_HITS] + value[CNT_OVERFLOW] + value[CNT_FLUSHED] - model.completed[l]) & 'hFFFF) != 0)
          fail($sformatf("link %0d: hits %0d + overflow %0d + flushed %0d differ from the %0d hits received", l,
                         value[CNT_HITS], value[CNT_OVERFLOW], value[CNT_FLUSHED], model.completed[l]));

        // every judged hit is accepted into a frame on the pins or dropped by one rule,
        // which a saturated truncated counter no longer shows
        if (!counters_cleared[l] && !frames_lost && model.count_hi[l][CNT_TRUNCATED] < 'hFFFF &&
            ((value[CNT_HITS] - board.accepted_seen[l] - value[CNT_LATE] - value[CNT_TRUNCATED] - value[CNT_LOW_TOT]) & 'hFFFF) != 0)
          fail($sformatf("link %0d: hits %0d differ from %0d accepted + %0d late + %0d truncated + %0d low_tot", l,
                         value[CNT_HITS], board.accepted_seen[l], value[CNT_LATE], value[CNT_TRUNCATED], value[CNT_LOW_TOT]));
      end
      sent_check(REG_FRAMES);
      sent_check(REG_CLUSTERS);
      $display("%0.1f ns: %0d words, %0d trailers, %0d cluster words, %0d frames of open content, %0d frames cut",
               $realtime, board.words, board.trailer_time.size(), board.cluster_words, board.loose_frames, board.cut_frames);
    endtask

    task finish_run();
      int total;
      total = errors + board.errors;
      if (total == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: test %s, %0d errors", test_name, total);
      $finish;
    endtask

    // -------------------------------------------------------------------------
    // STIMULUS TASKS
    // -------------------------------------------------------------------------
    int          plan_link [$];         // hits of a coming frame, coarse timestamp left open
    bit [31:0]   plan_hits [$];

    function void plan_hit(int link, int column, int row, int fine, int tot);
      plan_link.push_back(link);
      plan_hits.push_back(make_hit(column, row, fine & 15, tot));
    endfunction

    // The model's verdict on the last hit sent on a link from a column must be
    // the one that the directed case is built for.
    function void expect_verdict(int link, int column, verdict_t verdict);
      for (int i = model.log_link.size() - 1; i >= 0; i--) begin
        if (model.log_link[i] == link && model.log_hit[i][31:22] == column) begin
          if (model.log_verdict[i] != verdict)
            fail($sformatf("bench: hit of link %0d at column %0d judged %s, the case needs %s", link, column,
                           model.log_verdict[i].name(), verdict.name()));
          return;
        end
      end
      fail($sformatf("bench: no hit of link %0d at column %0d was received", link, column));
    endfunction

    // A line of hits along a row whose ToT adds up to tot_sum.
    function void plan_line(int link, int column, int row, int fine, int tot_sum);
      int count;
      count = (tot_sum + 30) / 31;
      if (count == 0) count = 1;
      for (int i = 0; i < count; i++) plan_hit(link, column + i, row, fine, tot_sum / count + (i < tot_sum % count));
    endfunction

    // Sends the planned hits of a frame: link l's first hit ends stagger*l edges
    // after the frame's first edge, the rest follow back to back.
    task send_plan(int frame, int stagger = 0);
      int target;
      target = frame_first_edge(frame);
      while (link_edge < target - 40) wait_edges(1);
      for (int l = 0; l < LINKS; l++) begin
        int count;
        count = 0;
        foreach (plan_hits[i]) begin
          bit [31:0] hit;
          if (plan_link[i] == l) begin
            hit = plan_hits[i];
            hit[12:9] = frame[3:0];
            if (count == 0) begin
              if (next_slot_edge(l) + 7 > target + stagger * l)
                fail($sformatf("bench: frame %0d planned too late for link %0d", frame, l));
              while (next_slot_edge(l) + 7 < target + stagger * l) push_idle(l);
            end
            push_hit(l, hit);
            count++;
          end
        end
        if (count > 14) fail($sformatf("bench: %0d hits planned on link %0d for one frame", count, l));
      end
      check_plan(frame, last_hit_edge);
      plan_link.delete();
      plan_hits.delete();
    endtask

    // Every planned hit must reach the model's receivers.
    task check_plan(int frame, int last);
      bit [31:0] hits [$];
      int        links [$];
      int        since;
      foreach (plan_hits[i]) begin
        bit [31:0] hit;
        hit = plan_hits[i];
        hit[12:9] = frame[3:0];
        hits.push_back(hit);
        links.push_back(plan_link[i]);
      end
      since = model.log_link.size();
      fork
        begin
          int missing;
          while (link_edge <= last) wait_edges(1);
          missing = 0;
          foreach (hits[k]) begin
            bit found;
            found = 0;
            for (int i = since; i < model.log_link.size(); i++)
              if (model.log_link[i] == links[k] && model.log_hit[i] == hits[k]) found = 1;
            if (!found) missing++;
          end
          if (missing != 0) fail($sformatf("bench: %0d of %0d hits planned for frame %0d did not reach the model", missing,
                                           hits.size(), frame));
        end
      join_none
    endtask

    // A CTRL write whose edge 48 falls at the given frame phase. Around it no
    // hit ends while a flush may start or stop, and a link whose receiver
    // changes state sees only idle slots until the change has surely arrived.
    // While link_reset is held the links stay idle too, unless idle_hold is
    // clear: a receiver may be held in reset or may wait for an idle slot and
    // then take hits that the flush drops, and idle slots give both the same
    // counts.
    task ctrl_write_aligned(int value, int phase = 10, bit idle_hold = 1);
      int n48;
      bit flush_change;
      spi_align(phase);
      n48 = link_edge + SPI_LEAD_CYCLES;
      flush_change = (core_reset || link_reset) != (value[8] || value[9]);
      for (int l = 0; l < LINKS; l++) begin
        if (flush_change || link_state(link_enable[l], link_reset) != link_state(value[l], value[9])) begin
          hold_from[l] = n48 - 2;
          hold_to[l] = n48 + 4;
        end
        if (link_state(link_enable[l], link_reset) != link_state(value[l], value[9]) && value[l] && !value[9]) begin
          if (idle_to[l] <= n48) idle_from[l] = n48 + 1;
          idle_to[l] = n48 + 5;
        end
        if (value[9] && !link_reset && idle_hold) begin
          idle_from[l] = n48 - 1;
          idle_to[l] = 32'h3FFF_FFFF;
        end
      end
      expected_n48 = n48;
      reg_write(REG_CTRL, value);
      expected_n48 = -1;
    endtask

    task set_late_window(int value);
      spi_align(10);
      expected_n48 = link_edge + SPI_LEAD_CYCLES;
      reg_write(REG_LATE_WINDOW, value);
      expected_n48 = -1;
    endtask

  endclass

endpackage
