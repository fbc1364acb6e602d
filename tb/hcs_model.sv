// Reference model of the readout chip: acceptance, frames, clustering and counters.
`timescale 1ns/1ps

package hcs_model_pkg;

  localparam int LINKS = 6;
  localparam int COUNTERS = 8;
  localparam int TRAILER_TYPE = 6;
  localparam int HEADER_TYPE = 7;

  // PER-LINK COUNTER NUMBERS
  localparam int CNT_HITS = 0;
  localparam int CNT_LATE = 1;
  localparam int CNT_OVERFLOW = 2;
  localparam int CNT_TRUNCATED = 3;
  localparam int CNT_FRAMING = 4;
  localparam int CNT_SKIPPED = 5;
  localparam int CNT_LOW_TOT = 6;
  localparam int CNT_FLUSHED = 7;

  typedef bit [31:0] word32_q[$];
  typedef bit [35:0] word36_q[$];

  // Receiver state. LINK_UNSURE covers the link cycles in which a change of
  // enable or link reset may or may not have reached the receiver yet.
  typedef enum int {LINK_OFF, LINK_WAIT, LINK_RX, LINK_UNSURE} link_mode_t;

  // What the link FIFO does with a hit that completes now.
  // FATE_JUDGE: it reaches the router. FATE_OVERFLOW: dropped by a flush.
  // FATE_MAYBE: near the edge of a flush, flushed, dropped or routed into a
  // frame that the core reset then loses. FATE_OVERLOAD: routed or dropped
  // because the FIFO is full.
  typedef enum int {FATE_JUDGE, FATE_OVERFLOW, FATE_MAYBE, FATE_OVERLOAD} fate_t;

  // VERDICT_EITHER: accepted or dropped as late, for a frame that a closed frame
  // waiting for the drain may have held open across a window raise.
  typedef enum int {VERDICT_ACCEPT, VERDICT_LOW_TOT, VERDICT_LATE, VERDICT_CLOSED, VERDICT_TRUNCATED, VERDICT_OVERFLOW,
                    VERDICT_EITHER} verdict_t;

  class hcs_frame;
    int          number;          // absolute frame, modulo 256 on the pins
    bit [31:0]   words[$];        // bank words of the accepted hits
    bit [31:0]   maybe_words[$];  // bank words that may or may not be accepted
    bit [5:0]    truncated;
    int          limit_ties;      // limit reached among hits of one link edge
  endclass

  class hcs_model;

    // REGISTERS
    int        late_window;
    int        hit_limit;
    int        tot_min;
    int        tot_class[8];

    // COUNTERS, AS BOUNDS
    int        count_lo[LINKS][COUNTERS];
    int        count_hi[LINKS][COUNTERS];
    int        completed[LINKS];      // hits that left a receiver

    // FRAMES
    hcs_frame  frames[int];
    int        open_floor;            // first frame opened since the last core reset
    int        closed_horizon;        // frames up to here closed before a window raise
    int        held_floor;            // frames up to here not held open by a waiting frame
    int        judge_edge;            // link edge of the hits judged last
    int        edge_frames[$];        // frames that got a hit at judge_edge

    // RECEIVERS
    link_mode_t mode[LINKS];
    int        nibbles[LINKS];
    bit [31:0] shift[LINKS];
    bit        last_strobe[LINKS];
    fate_t     fate[LINKS];

    // LOG OF COMPLETED HITS, FOR THE BENCH
    int        log_link[$];
    bit [31:0] log_hit[$];
    int        log_edge[$];
    verdict_t  log_verdict[$];
    fate_t     log_fate[$];
    int        log_frame[$];
    bit [31:0] log_word[$];
    int        last_frame;         // frame of the hit judged last
    bit [31:0] last_word;          // its bank word

    function new();
      chip_reset();
    endfunction

    // RESET
    function void chip_reset();
      late_window = 6;
      hit_limit = 512;
      tot_min = 0;
      tot_class = '{8, 16, 24, 32, 48, 64, 96, 128};
      for (int l = 0; l < LINKS; l++) begin
        for (int k = 0; k < COUNTERS; k++) begin
          count_lo[l][k] = 0;
          count_hi[l][k] = 0;
        end
        completed[l] = 0;
        mode[l] = LINK_OFF;
        nibbles[l] = 0;
        shift[l] = 0;
        last_strobe[l] = 0;
        fate[l] = FATE_JUDGE;
      end
      frames.delete();
      log_link.delete();
      log_hit.delete();
      log_edge.delete();
      log_verdict.delete();
      log_fate.delete();
      log_frame.delete();
      log_word.delete();
      open_floor = 0;
      closed_horizon = -1000000;
      held_floor = -1000000;
      judge_edge = -1;
      edge_frames.delete();
    endfunction

    // The core leaves its reset and opens frames from first_frame on.
    function void core_restart(int first_frame);
      int stale[$];
      foreach (frames[f]) begin
        if (f >= first_frame) stale.push_back(f);
      end
      foreach (stale[i]) frames.delete(stale[i]);
      open_floor = first_frame;
    endfunction

    function void counters_clear(int link, int counter);
      count_lo[link][counter] = 0;
      count_hi[link][counter] = 0;
    endfunction

    // A raised window leaves closed frames closed. A frame whose close time
    // has passed may still be open while the frame before it waits for the
    // drain, which it does at most until its own predecessor's trailer is out.
    function void set_late_window(int value, int core_frame, int sent_frame);
      if (value > late_window) begin
        if (core_frame - 1 - late_window > closed_horizon) closed_horizon = core_frame - 1 - late_window;
        if (sent_frame + 2 > held_floor) held_floor = sent_frame + 2;
      end
      late_window = value;
    endfunction

    // The truncated counters stop at 0xFFFF, and the others wrap on the pins.
    function void add_count(int link, int counter, bit sure);
      if (sure) count_lo[link][counter]++;
      count_hi[link][counter]++;
      if (counter == CNT_TRUNCATED) begin
        if (count_lo[link][counter] > 'hFFFF) count_lo[link][counter] = 'hFFFF;
        if (count_hi[link][counter] > 'hFFFF) count_hi[link][counter] = 'hFFFF;
      end
    endfunction

    // RECEIVER
    // One slot as sampled by the link edge edge_number. The frame arguments
    // bound the frame number that the stamping counter holds right after that
    // edge; they differ only while a BX_LOAD edge is not known exactly.
    function void link_slot(int link, bit strobe, bit [3:0] nibble, int frame_lo, int frame_hi, int edge_number);
      case (mode[link])
        LINK_OFF: ;
        LINK_UNSURE: begin
          if (strobe) add_count(link, CNT_SKIPPED, 0);
          if (!strobe && last_strobe[link]) add_count(link, CNT_FRAMING, 0);
          nibbles[link] = 0;
        end
        LINK_WAIT: begin
          if (strobe) add_count(link, CNT_SKIPPED, 1);
          else begin
            mode[link] = LINK_RX;
            nibbles[link] = 0;
          end
        end
        LINK_RX: begin
          if (strobe) begin
            shift[link] = {shift[link][27:0], nibble};
            nibbles[link]++;
            if (nibbles[link] == 8) begin
              nibbles[link] = 0;
              complete_hit(link, shift[link], frame_lo, frame_hi, edge_number);
            end
          end
          else if (nibbles[link] != 0) begin
            add_count(link, CNT_FRAMING, 1);
            nibbles[link] = 0;
          end
        end
      endcase
      last_strobe[link] = strobe;
    endfunction

    // LINK FIFO
    function void complete_hit(int link, bit [31:0] hit, int frame_lo, int frame_hi, int edge_number);
      verdict_t verdict;
      int       frame;
      bit       stamp_open;
      verdict = VERDICT_OVERFLOW;
      frame = frame_lo;
      stamp_open = 0;
      if (frame_lo != frame_hi) begin
        int frame_a;
        int frame_b;
        stamp_open = decide(hit, frame_lo, frame_a) != decide(hit, frame_hi, frame_b) || frame_a != frame_b;
      end
      completed[link]++;
      case (fate[link])
        FATE_JUDGE: begin
          add_count(link, CNT_HITS, 1);
          if (stamp_open) begin
            verdict = judge(link, hit, frame_lo, edge_number, 0);
            void'(judge(link, hit, frame_hi, edge_number, 0));
          end
          else verdict = judge(link, hit, frame, edge_number, 1);
        end
        FATE_OVERFLOW: begin
          add_count(link, CNT_OVERFLOW, 1);
        end
        FATE_MAYBE: begin
          add_count(link, CNT_HITS, 0);
          add_count(link, CNT_OVERFLOW, 0);
          add_count(link, CNT_FLUSHED, 0);
          verdict = judge(link, hit, frame, edge_number, 0);
        end
        FATE_OVERLOAD: begin
          add_count(link, CNT_HITS, 0);
          add_count(link, CNT_OVERFLOW, 0);
          verdict = judge(link, hit, frame, edge_number, 0);
        end
      endcase
      log_link.push_back(link);
      log_hit.push_back(hit);
      log_edge.push_back(edge_number);
      log_verdict.push_back(verdict);
      log_fate.push_back(fate[link]);
      log_frame.push_back(last_frame);
      log_word.push_back(last_word);
    endfunction

    // Hits that completed since an edge may still sit in a FIFO when a flush
    // starts, so each of them is counted as flushed or as judged.
    function void flush_exposure(int link, int since_edge);
      for (int i = log_link.size() - 1; i >= 0 && log_edge[i] >= since_edge; i--) begin
        if (log_link[i] == link && log_fate[i] == FATE_OVERLOAD) begin
          log_fate[i] = FATE_MAYBE;
          add_count(link, CNT_FLUSHED, 0);
        end
        if (log_link[i] == link && log_fate[i] == FATE_JUDGE) begin
          log_fate[i] = FATE_MAYBE;
          add_count(link, CNT_FLUSHED, 0);
          lower_bound_down(link, CNT_HITS);
          if (log_verdict[i] == VERDICT_ACCEPT && frames.exists(log_frame[i])) begin
            int where[$];
            where = frames[log_frame[i]].words.find_first_index(w) with (w == log_word[i]);
            if (where.size() != 0) begin
              frames[log_frame[i]].words.delete(where[0]);
              frames[log_frame[i]].maybe_words.push_back(log_word[i]);
            end
          end
          case (log_verdict[i])
            VERDICT_LOW_TOT: lower_bound_down(link, CNT_LOW_TOT);
            VERDICT_LATE, VERDICT_CLOSED: lower_bound_down(link, CNT_LATE);
            VERDICT_TRUNCATED: lower_bound_down(link, CNT_TRUNCATED);
            default: ;
          endcase
        end
      end
    endfunction

    function void lower_bound_down(int link, int counter);
      if (count_lo[link][counter] > 0) count_lo[link][counter]--;
    endfunction

    // ROUTER: ACCEPTANCE RULES 1 TO 7
    // Rules 3 and 6 only delay a hit, so they do not appear here.
    function verdict_t decide(bit [31:0] hit, int stamp, output int frame);
      int late;
      late = (stamp - hit[12:9]) & 15;
      frame = stamp - late;
      if (hit[4:0] < tot_min) return VERDICT_LOW_TOT;
      if (late > late_window) return VERDICT_LATE;
      if (frame < open_floor || (frame <= closed_horizon && frame <= held_floor)) return VERDICT_CLOSED;
      if (frame <= closed_horizon) return VERDICT_EITHER;
      if (frames.exists(frame) && frames[frame].words.size() >= hit_limit) return VERDICT_TRUNCATED;
      return VERDICT_ACCEPT;
    endfunction

    function verdict_t judge(int link, bit [31:0] hit, int stamp, int edge_number, bit sure);
      int        late;
      int        frame;
      bit [4:0]  tot;
      bit [7:0]  timestamp;
      bit [31:0] bank_word;
      tot = hit[4:0];
      timestamp = hit[12:5];
      late = (stamp - timestamp[7:4]) & 15;
      frame = stamp - late;
      last_frame = frame;
      last_word = {timestamp[3:0], link[2:0], hit[31:22], hit[21:13], tot, 1'b0};
      if (tot < tot_min) begin
        add_count(link, CNT_LOW_TOT, sure);
        return VERDICT_LOW_TOT;
      end
      if (late > late_window) begin
        add_count(link, CNT_LATE, sure);
        return VERDICT_LATE;
      end
      if (frame < open_floor || (frame <= closed_horizon && frame <= held_floor)) begin
        add_count(link, CNT_LATE, sure);
        return VERDICT_CLOSED;
      end
      if (!frames.exists(frame)) begin
        frames[frame] = new;
        frames[frame].number = frame;
      end
      bank_word = {timestamp[3:0], link[2:0], hit[31:22], hit[21:13], tot, 1'b0};

      // may have been held open
      if (frame <= closed_horizon) begin
        add_count(link, CNT_LATE, 0);
        frames[frame].maybe_words.push_back(bank_word);
        return VERDICT_EITHER;
      end

      if (edge_number != judge_edge) begin
        judge_edge = edge_number;
        edge_frames.delete();
      end
      if (!sure) begin
        frames[frame].maybe_words.push_back(bank_word);
        return VERDICT_ACCEPT;
      end
      if (frames[frame].words.size() >= hit_limit) begin
        // The router's order among hits of one link edge is free.
        foreach (edge_frames[i]) begin
          if (edge_frames[i] == frame && frames[frame].words.size() == hit_limit)
            frames[frame].limit_ties++;
        end
        frames[frame].truncated = frames[frame].truncated | 6'(1 << link);
        add_count(link, CNT_TRUNCATED, 1);
        return VERDICT_TRUNCATED;
      end
      frames[frame].words.push_back(bank_word);
      edge_frames.push_back(frame);
      return VERDICT_ACCEPT;
    endfunction

    // CLUSTERING
    function int class_of(int tot_sum);
      int n = 0;
      for (int k = 0; k < 8; k++) begin
        if (tot_sum >= tot_class[k]) n++;
      end
      return n;
    endfunction

    // Cluster words of one frame's accepted bank words, in group order.
    function word36_q clusters_of(word32_q words);
      word36_q   result;
      word32_q   sorted;
      int        start;
      sorted = words;
      sorted.sort();
      start = 0;
      while (start < sorted.size()) begin
        int stop;
        stop = start;
        while (stop < sorted.size() && sorted[stop][31:25] == sorted[start][31:25]) stop++;
        group_clusters(sorted, start, stop, result);
        start = stop;
      end
      return result;
    endfunction

    // One group: hits start to stop-1 of sorted, one fine timestamp and link.
    function void group_clusters(word32_q sorted, int start, int stop, ref word36_q result);
      int  count;
      int  parent[$];
      bit  joins[$];
      int  region_count[8];
      count = stop - start;
      for (int r = 0; r < 8; r++) region_count[r] = 0;
      for (int i = 0; i < count; i++) begin
        int region;
        region = sorted[start + i][24:22];
        parent.push_back(i);
        joins.push_back(region_count[region] < 16);
        region_count[region]++;
      end

      // connected components of the hits that take part
      for (int i = 0; i < count; i++) begin
        for (int j = i + 1; j < count; j++) begin
          if (joins[i] && joins[j] && neighbours(sorted[start + i], sorted[start + j])) begin
            int a;
            int b;
            a = i;
            while (parent[a] != a) a = parent[a];
            b = j;
            while (parent[b] != b) b = parent[b];
            if (a != b) begin
              if (a < b) parent[b] = a;
              else parent[a] = b;
            end
          end
        end
      end

      // one word for each root, members in sorted order
      for (int root = 0; root < count; root++) begin
        int root_of;
        root_of = root;
        while (parent[root_of] != root_of) root_of = parent[root_of];
        if (root_of == root) begin
          int size;
          int tot_sum;
          int seed;
          int best;
          size = 0;
          tot_sum = 0;
          seed = -1;
          best = -1;
          for (int i = root; i < count; i++) begin
            int r;
            r = i;
            while (parent[r] != r) r = parent[r];
            if (r == root) begin
              int tot;
              tot = sorted[start + i][5:1];
              size++;
              tot_sum += tot;
              if (tot > best) begin
                best = tot;
                seed = i;
              end
            end
          end
          if (size > 63) size = 63;
          if (tot_sum > 4095) tot_sum = 4095;
          result.push_back({sorted[start + seed][27:25], sorted[start + seed][31:28],
                            sorted[start + seed][24:15], sorted[start + seed][14:6],
                            6'(size), 4'(class_of(tot_sum))});
        end
      end
    endfunction

    function bit neighbours(bit [31:0] a, bit [31:0] b);
      int column_a;
      int column_b;
      int row_a;
      int row_b;
      column_a = a[24:15];
      column_b = b[24:15];
      row_a = a[14:6];
      row_b = b[14:6];
      return (column_a - column_b <= 1) && (column_b - column_a <= 1) &&
             (row_a - row_b <= 1) && (row_b - row_a <= 1);
    endfunction

    // OUTPUT WORDS
    function bit [35:0] header_of(int frame);
      bit [5:0] flags;
      flags = frames.exists(frame) ? frames[frame].truncated : 6'b0;
      return {3'(HEADER_TYPE), 8'(frame), flags, 19'b0};
    endfunction

    function bit [35:0] trailer_of(int frame, int accepted, int clusters);
      return {3'(TRAILER_TYPE), 8'(frame), 10'(accepted), 10'(clusters), 5'b0};
    endfunction

    function word32_q frame_words(int frame);
      word32_q none;
      if (frames.exists(frame)) return frames[frame].words;
      return none;
    endfunction

    function word32_q frame_maybe_words(int frame);
      word32_q none;
      if (frames.exists(frame)) return frames[frame].maybe_words;
      return none;
    endfunction

    function int frame_ties(int frame);
      return frames.exists(frame) ? frames[frame].limit_ties : 0;
    endfunction

  endclass

endpackage
