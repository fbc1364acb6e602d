// Merge engine that merges the sorted runs of one frame at a time and streams the frame out.
module merge_engine #(
  parameter int SORT_WIDTH = 8
) (
  input  logic             scan_en,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             soft_reset,

  // RUN DESCRIPTORS
  input  logic             run_valid,
  output logic             run_ready,
  input  logic [7:0]       run_frame,
  input  logic [5:0]       run_truncated,
  input  logic [9:0]       run_count,
  input  logic [8:0]       run_base,

  // RUN STORE WRITES FROM THE RUN FORMER
  input  logic             former_write_enable,
  input  logic [8:0]       former_write_address,
  input  logic [31:0]      former_write_data,
  output logic             former_stall,
  output logic             store_release,
  output logic [9:0]       store_release_count,

  // SORT BUFFERS
  output logic [1:0]       buffer_write_enable,
  output logic [1:0][8:0]  buffer_write_address,
  output logic [1:0][31:0] buffer_write_data,
  output logic [1:0]       buffer_read_enable,
  output logic [1:0][8:0]  buffer_read_address,
  input  logic [1:0][31:0] buffer_read_data,

  // SORTED STREAM
  output logic             stream_valid,
  input  logic             stream_ready,
  output logic [1:0]       stream_kind,
  output logic [31:0]      stream_data
);

  localparam logic [9:0] FIRST_LENGTH = 10'(SORT_WIDTH);
  localparam logic [9:0] FIRST_PAIR   = 10'(2 * SORT_WIDTH);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] MERGE     = 2'd1;
  localparam logic [1:0] FRAME_END = 2'd2;

  localparam logic [1:0] KIND_HIT   = 2'd0;
  localparam logic [1:0] KIND_BEGIN = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  // DESCRIPTOR QUEUE
  logic [1:0][32:0] queue_entry;
  logic             queue_write_slot;
  logic             queue_read_slot;
  logic [1:0]       queue_level;
  logic [32:0]      queue_head;
  logic [9:0]       head_count;
  logic [8:0]       head_base;
  logic             queue_push;
  logic             frame_start;

  assign run_ready  = queue_level != 2'd2;
  assign queue_push = run_valid & run_ready;
  assign queue_head = queue_entry[queue_read_slot];
  assign head_count = queue_head[18:9];
  assign head_base  = queue_head[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_slot <= 1'b0;
      queue_read_slot  <= 1'b0;
      queue_level      <= 2'd0;
    end else if (soft_reset) begin
      queue_write_slot <= 1'b0;
      queue_read_slot  <= 1'b0;
      queue_level      <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_write_slot <= ~queue_write_slot;
      end
      if (frame_start) begin
        queue_read_slot <= ~queue_read_slot;
      end
      queue_level <= queue_level + {1'b0, queue_push} - {1'b0, frame_start};
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : gen_queue
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_write_slot == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      queue_entry[slot] <= {run_frame, run_truncated, run_count, run_base};
    end
  end

  // STORE FILL
  // A frame starts only when the run former has written all its runs.
  logic [9:0] store_fill;
  logic       former_write;
  logic [1:0] state;

  assign former_write = former_write_enable & ~former_stall;
  assign frame_start  = (state == IDLE) & (queue_level != 2'd0) & (store_fill >= head_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_fill <= 10'd0;
    end else if (soft_reset) begin
      store_fill <= 10'd0;
    end else begin
      store_fill <= store_fill + {9'd0, former_write} - (frame_start ? head_count : 10'd0);
    end
  end

  // CURRENT FRAME, PASS AND PAIR
  logic [7:0] frame_number;
  logic [5:0] frame_truncated;
  logic [9:0] frame_count;
  logic [8:0] frame_base;
  logic [9:0] run_length;     // length of the input runs of this pass
  logic [9:0] pair_offset;
  logic [9:0] pair_left;      // words of this pair still to merge
  logic       source_first;   // this pass reads sort buffer 0
  logic       final_pass;
  logic       last_pair;
  logic       begin_pending;

  // NEXT PAIR
  // Two register stages work out the next pair while the current one merges. A pair lasts
  // at least four cycles, from its first read to its first word in the capture register.
  logic [9:0]  next_offset;
  logic [9:0]  next_length;
  logic [9:0]  next_remaining;
  logic [9:0]  next_length_a;
  logic [9:0]  next_length_b;
  logic [9:0]  next_pair_left;
  logic [8:0]  next_address_a;
  logic [8:0]  next_address_b;
  logic        next_last;
  logic        next_final;
  logic [9:0]  double_length;
  logic [10:0] next_double_length;

  assign double_length      = {run_length[8:0], 1'b0};
  assign next_double_length = {next_length, 1'b0};
  assign next_remaining     = frame_count - next_offset;

  always_ff @(posedge clk) begin
    next_offset    <= last_pair ? 10'd0 : pair_offset + double_length;
    next_length    <= last_pair ? double_length : run_length;
    next_length_a  <= (next_remaining > next_length) ? next_length : next_remaining;
    next_length_b  <= (next_remaining > next_double_length[9:0]) ? next_length :
                      (next_remaining > next_length) ? next_remaining - next_length : 10'd0;
    next_pair_left <= ({1'b0, next_remaining} > next_double_length) ? next_double_length[9:0] : next_remaining;
    next_last      <= {1'b0, next_remaining} <= next_double_length;
    next_final     <= next_double_length >= {1'b0, frame_count};
    next_address_a <= frame_base + next_offset[8:0];
    next_address_b <= frame_base + next_offset[8:0] + next_length[8:0];
  end

  // RUN QUEUES
  // Each run owns up to three words, held or in flight, which covers the three cycles from a
  // read decision to its word in the capture register.
  logic [1:0][2:0][31:0] run_word;
  logic [1:0][1:0]       run_held;
  logic [1:0][8:0]       run_address;
  logic [1:0][9:0]       run_unread;
  logic [1:0][2:0]       run_owned;
  logic [1:0][31:0]      run_head;
  logic [1:0]            run_active;
  logic [1:0]            head_ready;
  logic [1:0]            arrive;
  logic [1:0]            consume;
  logic [1:0]            need;
  logic [1:0]            issue;
  logic [1:0]            push;
  logic [1:0][1:0]       push_slot;
  logic [2:0]            tag_valid;    // address register, SRAM, capture register
  logic [2:0]            tag_second;
  logic [31:0]           capture;

  assign capture = source_first ? buffer_read_data[0] : buffer_read_data[1];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      arrive[r]     = tag_valid[2] & (tag_second[2] == 1'(r));
      run_owned[r]  = {1'b0, run_held[r]} +
                      {2'd0, tag_valid[0] & (tag_second[0] == 1'(r))} +
                      {2'd0, tag_valid[1] & (tag_second[1] == 1'(r))} +
                      {2'd0, arrive[r]};
      run_head[r]   = (run_held[r] != 2'd0) ? run_word[r][0] : capture;
      head_ready[r] = (run_held[r] != 2'd0) | arrive[r];
      run_active[r] = (run_unread[r] != 10'd0) | (run_owned[r] != 3'd0);
    end
  end

  // COMPARE AND ADVANCE
  // This is the single-cycle loop: capture register, key compare, run choice, read address.
  logic        take_first;
  logic        step;
  logic        stream_free;
  logic        advance;
  logic        pair_end;
  logic [31:0] step_word;

  assign stream_free = ~stream_valid | stream_ready;
  assign advance     = ~final_pass | (stream_free & ~begin_pending);
  assign step        = (state == MERGE) & (pair_left != 10'd0) & advance &
                       (~run_active[0] | head_ready[0]) & (~run_active[1] | head_ready[1]);
  assign take_first  = run_active[0] & (~run_active[1] | (run_head[0][31:1] <= run_head[1][31:1]));
  assign consume[0]  = step & take_first;
  assign consume[1]  = step & ~take_first;
  assign pair_end    = step & (pair_left == 10'd1);
  assign step_word   = take_first ? run_head[0] : run_head[1];

  // One read a cycle: the run just consumed first, else the run that owns fewer words.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      need[r]      = (state == MERGE) & (run_unread[r] != 10'd0) & ((run_owned[r] < 3'd3) | consume[r]);
      push[r]      = arrive[r] & ~(consume[r] & (run_held[r] == 2'd0));
      push_slot[r] = run_held[r] - {1'b0, consume[r] & (run_held[r] != 2'd0)};
    end
    issue[1] = need[1] & (consume[1] | ~need[0] | (~consume[0] & (run_owned[1] < run_owned[0])));
    issue[0] = need[0] & ~issue[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_held <= '0;
    end else if (soft_reset) begin
      run_held <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        run_held[r] <= push_slot[r] + {1'b0, push[r]};
      end
    end
  end

  // RUN REGISTERS
  logic             pair_reload;
  logic [1:0][8:0]  start_address;
  logic [1:0][9:0]  start_unread;
  logic [1:0][8:0]  reload_address;
  logic [1:0][9:0]  reload_unread;

  assign pair_reload       = pair_end & ~(last_pair & final_pass);
  assign start_address[0]  = head_base;
  assign start_address[1]  = head_base + FIRST_LENGTH[8:0];
  assign start_unread[0]   = (head_count > FIRST_LENGTH) ? FIRST_LENGTH : head_count;
  assign start_unread[1]   = (head_count > FIRST_PAIR) ? FIRST_LENGTH :
                             (head_count > FIRST_LENGTH) ? head_count - FIRST_LENGTH : 10'd0;
  assign reload_address[0] = next_address_a;
  assign reload_address[1] = next_address_b;
  assign reload_unread[0]  = next_length_a;
  assign reload_unread[1]  = next_length_b;

  for (genvar r = 0; r < 2; r++) begin : gen_run
    logic pointer_clock;

    clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (frame_start | pair_reload | issue[r]),
      .test_enable (scan_en),
      .gated_clk   (pointer_clock)
    );

    always_ff @(posedge pointer_clock) begin
      if (frame_start) begin
        run_address[r] <= start_address[r];
        run_unread[r]  <= start_unread[r];
      end else if (pair_reload) begin
        run_address[r] <= reload_address[r];
        run_unread[r]  <= reload_unread[r];
      end else begin
        run_address[r] <= run_address[r] + 9'd1;
        run_unread[r]  <= run_unread[r] - 10'd1;
      end
    end

    // The last slot loads only on a push into it, since a consume would load it with itself.
    for (genvar k = 0; k < 3; k++) begin : gen_word
      logic word_load;
      logic word_clock;

      assign word_load = push[r] & (push_slot[r] == 2'(k));

      if (k < 2) begin : gen_shift
        clock_gate u_word_gate (
          .clk         (clk),
          .enable      (word_load | consume[r]),
          .test_enable (scan_en),
          .gated_clk   (word_clock)
        );

        always_ff @(posedge word_clock) begin
          run_word[r][k] <= word_load ? capture : run_word[r][k + 1];
        end
      end else begin : gen_last
        clock_gate u_word_gate (
          .clk         (clk),
          .enable      (word_load),
          .test_enable (scan_en),
          .gated_clk   (word_clock)
        );

        always_ff @(posedge word_clock) begin
          run_word[r][k] <= capture;
        end
      end
    end
  end

  // READ PORT
  logic [8:0] read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read_enable <= '0;
      tag_valid          <= '0;
    end else if (soft_reset) begin
      buffer_read_enable <= '0;
      tag_valid          <= '0;
    end else begin
      buffer_read_enable[0] <= (issue[0] | issue[1]) & source_first;
      buffer_read_enable[1] <= (issue[0] | issue[1]) & ~source_first;
      tag_valid             <= {tag_valid[1:0], issue[0] | issue[1]};
    end
  end

  logic read_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue[0] | issue[1]),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge clk) begin
    tag_second <= {tag_second[1:0], issue[1]};
  end

  always_ff @(posedge read_clock) begin
    read_address <= issue[1] ? run_address[1] : run_address[0];
  end

  assign buffer_read_address[0] = read_address;
  assign buffer_read_address[1] = read_address;

  // WRITE PORTS
  // Even passes own port A of sort buffer 0 while former_stall is high, and the run former
  // holds its write until the stall falls.
  logic        merge_write_first;
  logic        merge_write_second;
  logic [8:0]  merge_write_address;
  logic [31:0] merge_write_data;
  logic [8:0]  out_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_write_first  <= 1'b0;
      merge_write_second <= 1'b0;
      former_stall       <= 1'b0;
    end else if (soft_reset) begin
      merge_write_first  <= 1'b0;
      merge_write_second <= 1'b0;
      former_stall       <= 1'b0;
    end else begin
      merge_write_first  <= step & ~final_pass & ~source_first;
      merge_write_second <= step & ~final_pass & source_first;
      former_stall       <= (state == MERGE) & ~final_pass & ~source_first;
    end
  end

  logic merge_clock;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (step & ~final_pass),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_write_address <= out_address;
    merge_write_data    <= step_word;
  end

  assign buffer_write_enable[0]  = former_stall ? merge_write_first : former_write_enable;
  assign buffer_write_address[0] = former_stall ? merge_write_address : former_write_address;
  assign buffer_write_data[0]    = former_stall ? merge_write_data : former_write_data;
  assign buffer_write_enable[1]  = merge_write_second;
  assign buffer_write_address[1] = merge_write_address;
  assign buffer_write_data[1]    = merge_write_data;

  // FRAME SEQUENCE
  logic [31:0] frame_word;
  logic        end_send;

  assign frame_word = {frame_number, frame_truncated, frame_count, 8'd0};
  assign end_send   = (state == FRAME_END) & stream_free & ~begin_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      begin_pending <= 1'b0;
      stream_valid  <= 1'b0;
      store_release <= 1'b0;
    end else if (soft_reset) begin
      state         <= IDLE;
      begin_pending <= 1'b0;
      stream_valid  <= 1'b0;
      store_release <= 1'b0;
    end else begin
      store_release <= end_send;
      if (stream_ready) begin
        stream_valid <= 1'b0;
      end
      if ((begin_pending && stream_free) || (step && final_pass) || end_send) begin
        stream_valid <= 1'b1;
      end
      if (begin_pending && stream_free) begin
        begin_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (frame_start) begin
            state         <= (head_count == 10'd0) ? FRAME_END : MERGE;
            begin_pending <= head_count <= FIRST_PAIR;
          end
        end
        MERGE: begin
          if (pair_end && last_pair) begin
            if (final_pass) begin
              state <= FRAME_END;
            end else begin
              begin_pending <= next_final;
            end
          end
        end
        default: begin
          if (end_send) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  logic frame_clock;
  logic pass_clock;
  logic position_clock;
  logic release_clock;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (frame_start | pair_reload),
    .test_enable (scan_en),
    .gated_clk   (pass_clock)
  );

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (frame_start | step),
    .test_enable (scan_en),
    .gated_clk   (position_clock)
  );

  clock_gate u_release_gate (
    .clk         (clk),
    .enable      (end_send),
    .test_enable (scan_en),
    .gated_clk   (release_clock)
  );

  always_ff @(posedge frame_clock) begin
    frame_number    <= queue_head[32:25];
    frame_truncated <= queue_head[24:19];
    frame_count     <= head_count;
    frame_base      <= head_base;
  end

  always_ff @(posedge pass_clock) begin
    if (frame_start) begin
      run_length  <= FIRST_LENGTH;
      pair_offset <= 10'd0;
      last_pair   <= head_count <= FIRST_PAIR;
    end else begin
      run_length  <= next_length;
      pair_offset <= next_offset;
      last_pair   <= next_last;
    end
  end

  // A pair ends on a step, so the step's gate also covers the pair's reload.
  always_ff @(posedge position_clock) begin
    if (frame_start) begin
      out_address <= head_base;
    end else if (pair_end) begin
      out_address <= next_address_a;
    end else begin
      out_address <= out_address + 9'd1;
    end
    if (frame_start) begin
      pair_left <= (head_count > FIRST_PAIR) ? FIRST_PAIR : head_count;
    end else if (pair_reload) begin
      pair_left <= next_pair_left;
    end else begin
      pair_left <= pair_left - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      source_first <= 1'b1;
      final_pass   <= head_count <= FIRST_PAIR;
    end else if (pair_reload && last_pair) begin
      source_first <= ~source_first;
      final_pass   <= next_final;
    end
  end

  always_ff @(posedge release_clock) begin
    store_release_count <= frame_count;
  end

  // STREAM WORD
  logic stream_clock;

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      ((begin_pending & stream_free) | (step & final_pass) | end_send),
    .test_enable (scan_en),
    .gated_clk   (stream_clock)
  );

  always_ff @(posedge stream_clock) begin
    if (begin_pending && stream_free) begin
      stream_kind <= KIND_BEGIN;
      stream_data <= frame_word;
    end else if (step && final_pass) begin
      stream_kind <= KIND_HIT;
      stream_data <= step_word;
    end else begin
      stream_kind <= KIND_END;
      stream_data <= frame_word;
    end
  end

endmodule
