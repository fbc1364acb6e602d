// Checks the received output words against the reference model.
`timescale 1ns/1ps

package hcs_scoreboard_pkg;

  import hcs_model_pkg::*;

  class hcs_scoreboard;

    hcs_model  model;
    int        errors;

    // STREAM STATE
    bit        in_frame;
    int        frame;             // absolute number of the frame being received
    int        next_frame;        // absolute number that the next header must carry
    bit [5:0]  flags;
    bit [35:0] clusters[$];
    bit        lenient;           // a core reset may cut or drop the frames in flight
    int        restart_frame;     // header that ends the lenient stretch, -1 while unknown

    // TOTALS
    int        words;
    int        cluster_words;
    int        accepted_seen[LINKS];
    int        loose_frames;
    int        cut_frames;
    realtime   trailer_time[$];   // every trailer since rst_n
    int        trailer_frame[$];
    realtime   cluster_time[$];   // every cluster word since rst_n

    function new(hcs_model model_handle);
      model = model_handle;
      errors = 0;
      chip_restart();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL: %0.3f ns: %s", $realtime, message);
      $error("%0.3f ns: %s", $realtime, message);
    endfunction

    // After rst_n the stream starts again with frame 0 and every total clears.
    function void chip_restart();
      in_frame = 0;
      next_frame = 0;
      lenient = 0;
      restart_frame = -1;
      clusters.delete();
      words = 0;
      cluster_words = 0;
      loose_frames = 0;
      cut_frames = 0;
      for (int l = 0; l < LINKS; l++) accepted_seen[l] = 0;
      trailer_time.delete();
      trailer_frame.delete();
      cluster_time.delete();
    endfunction

    // A core reset is on its way: frames in flight may be cut or lost.
    function void core_reset_begins();
      lenient = 1;
      restart_frame = -1;
    endfunction

    function void core_reset_ends(int first_frame);
      restart_frame = first_frame;
    endfunction

    // WORDS
    function void word_in(bit [35:0] word, realtime now);
      int kind;
      kind = word[35:33];
      words++;
      if (kind == HEADER_TYPE) header_in(word);
      else if (kind == TRAILER_TYPE) trailer_in(word, now);
      else if (!in_frame) fail($sformatf("cluster word %h outside a frame", word));
      else begin
        clusters.push_back(word);
        cluster_time.push_back(now);
      end
    endfunction

    function void header_in(bit [35:0] word);
      if (word[18:0] != 0) fail($sformatf("header %h has bits [18:0] set", word));
      if (in_frame) begin
        if (lenient) begin
          cut_frames++;
          check_prefix();
        end
        else fail($sformatf("header %h inside frame %0d, trailer missing", word, frame));
      end
      if (word[32:25] == 8'(next_frame) && !(lenient && restart_frame == next_frame)) frame = next_frame;
      else if (lenient && restart_frame >= 0 && word[32:25] == 8'(restart_frame)) begin
        frame = restart_frame;
        lenient = 0;
      end
      else begin
        fail($sformatf("header for frame %0d, expected frame %0d%s", word[32:25], next_frame[7:0],
                       lenient ? $sformatf(" or %0d after the core reset", restart_frame[7:0]) : ""));
        frame = next_frame + int'(8'(word[32:25] - 8'(next_frame)));
      end
      flags = word[24:19];
      in_frame = 1;
      clusters.delete();
    endfunction

    function void trailer_in(bit [35:0] word, realtime now);
      if (!in_frame) begin
        fail($sformatf("trailer %h outside a frame", word));
        return;
      end
      if (word[32:25] != 8'(frame)) fail($sformatf("trailer of frame %0d inside frame %0d", word[32:25], frame[7:0]));
      if (word[4:0] != 0) fail($sformatf("trailer %h has bits [4:0] set", word));
      check_frame(word);
      trailer_time.push_back(now);
      trailer_frame.push_back(frame);
      in_frame = 0;
      next_frame = frame + 1;
    endfunction

    // FRAME CHECKS
    function bit [6:0] group_key(bit [35:0] cluster);
      return {cluster[32:29], cluster[35:33]};
    endfunction

    function void check_order();
      for (int i = 1; i < clusters.size(); i++) begin
        if (group_key(clusters[i]) < group_key(clusters[i - 1]))
          fail($sformatf("frame %0d: group of cluster %h follows group of %h", frame, clusters[i], clusters[i - 1]));
      end
    endfunction

    function void check_frame(bit [35:0] trailer);
      word32_q   sure;
      word32_q   maybe;
      word36_q   expected;
      word36_q   seen;
      int        accepted;
      sure = model.frame_words(frame);
      maybe = model.frame_maybe_words(frame);
      check_order();
      if (model.frame_ties(frame) != 0)
        fail($sformatf("frame %0d: the hit limit fell among hits of one link edge, the stimulus leaves truncation open", frame));

      // header flags
      if (flags != model.header_of(frame)[24:19])
        fail($sformatf("frame %0d: truncation flags %b, expected %b", frame, flags, model.header_of(frame)[24:19]));

      if (maybe.size() == 0) begin
        expected = model.clusters_of(sure);
        seen = clusters;
        expected.sort();
        seen.sort();
        if (expected.size() != seen.size())
          fail($sformatf("frame %0d: %0d cluster words, expected %0d", frame, seen.size(), expected.size()));
        else begin
          foreach (seen[i]) begin
            if (seen[i] != expected[i]) begin
              fail($sformatf("frame %0d: cluster words differ, first seen %h where %h was expected%s", frame, seen[i],
                             expected[i], describe(expected, seen)));
              break;
            end
          end
        end
        accepted = sure.size();
        if (trailer != model.trailer_of(frame, accepted, expected.size()))
          fail($sformatf("frame %0d: trailer %h, expected %h", frame, trailer, model.trailer_of(frame, accepted, expected.size())));
      end
      else begin
        loose_frames++;
        accepted = decode_singles(sure, maybe);
        if (trailer != model.trailer_of(frame, accepted, clusters.size()))
          fail($sformatf("frame %0d: trailer %h, expected %h", frame, trailer, model.trailer_of(frame, accepted, clusters.size())));
      end

      foreach (clusters[i]) begin
        accepted_seen[clusters[i][35:33]] += clusters[i][9:4];
        cluster_words++;
      end
    endfunction

    function string describe(word36_q expected, word36_q seen);
      string text;
      text = "\n  expected:";
      foreach (expected[i]) text = {text, $sformatf(" %h", expected[i])};
      text = {text, "\n  seen:    "};
      foreach (seen[i]) text = {text, $sformatf(" %h", seen[i])};
      return text;
    endfunction

    // Frames whose hits may or may not have been accepted carry only hits
    // without neighbours, so every cluster word names one hit. Every sure hit
    // must be there, and every other word must name a distinct possible hit.
    function int decode_singles(word32_q sure, word32_q maybe);
      word32_q  candidates;
      bit       used[$];
      int       found;
      candidates = sure;
      foreach (maybe[i]) candidates.push_back(maybe[i]);
      foreach (candidates[i]) begin
        used.push_back(0);
        for (int j = 0; j < i; j++) begin
          if (candidates[i][31:25] == candidates[j][31:25] && model.neighbours(candidates[i], candidates[j]))
            fail($sformatf("frame %0d: the stimulus put neighbours %h and %h in a frame of open content", frame,
                           candidates[i], candidates[j]));
        end
      end
      found = 0;
      foreach (clusters[c]) begin
        bit matched;
        matched = 0;
        foreach (candidates[i]) begin
          if (!used[i] && !matched && single_word(candidates[i]) == clusters[c]) begin
            used[i] = 1;
            matched = 1;
          end
        end
        if (!matched) fail($sformatf("frame %0d: cluster word %h matches no hit sent for this frame", frame, clusters[c]));
        else found++;
      end
      foreach (sure[i]) begin
        if (!used[i]) fail($sformatf("frame %0d: accepted hit %h is missing", frame, sure[i]));
      end
      return found;
    endfunction

    function bit [35:0] single_word(bit [31:0] bank_word);
      return {bank_word[27:25], bank_word[31:28], bank_word[24:15], bank_word[14:6], 6'd1,
              4'(model.class_of(int'(bank_word[5:1])))};
    endfunction

    // A frame cut by a core reset: what arrived must be a part of it.
    function void check_prefix();
      word32_q   sure;
      word36_q   expected;
      word36_q   seen;
      int        j;
      check_order();
      sure = model.frame_words(frame);
      if (model.frame_maybe_words(frame).size() != 0) return;
      expected = model.clusters_of(sure);
      seen = clusters;
      expected.sort();
      seen.sort();
      j = 0;
      foreach (seen[i]) begin
        while (j < expected.size() && expected[j] < seen[i]) j++;
        if (j >= expected.size() || expected[j] != seen[i]) begin
          fail($sformatf("frame %0d, cut by a core reset: cluster word %h is not part of it", frame, seen[i]));
          break;
        end
        j++;
      end
    endfunction

    function int last_trailer();
      return next_frame - 1;
    endfunction

    // TRAILER AND CLUSTER COUNTS UP TO A TIME
    function int trailers_by(realtime limit);
      int n;
      n = 0;
      foreach (trailer_time[i]) begin
        if (trailer_time[i] <= limit) n++;
      end
      return n;
    endfunction

    function int clusters_by(realtime limit);
      int n;
      n = 0;
      foreach (cluster_time[i]) begin
        if (cluster_time[i] <= limit) n++;
      end
      return n;
    endfunction

  endclass

endpackage
