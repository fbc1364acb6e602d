// Register file, event counters and command handling behind the SPI slave.
module csr (
  input  logic         scan_en,
  input  logic         clk,
  input  logic         rst_n,

  // SPI REQUEST AND ANSWER
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [6:0]   request_address,
  input  logic [31:0]  request_data,
  output logic         answer_toggle,
  output logic [31:0]  answer_data,

  // CONTROL
  output logic [5:0]   link_enable,
  output logic         core_reset,
  output logic         link_reset,
  output logic [2:0]   late_window,
  output logic [9:0]   hit_limit,
  output logic [4:0]   tot_min,
  output logic [7:0]   bx_offset,
  output logic         bx_load_toggle,
  output logic [95:0]  tot_class_thresholds,

  // BIST
  output logic         bist_start,
  output logic [9:0]   bist_invert,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [9:0]   bist_fail,

  // EVENTS
  input  logic [5:0]   hit_pulse,
  input  logic [5:0]   late_pulse,
  input  logic [5:0]   truncated_pulse,
  input  logic [5:0]   low_tot_pulse,
  input  logic [5:0]   flushed_pulse,
  input  logic [5:0]   framing_toggle,
  input  logic [5:0]   skipped_toggle,
  input  logic [5:0]   overflow_toggle,
  input  logic         frame_sent_pulse,
  input  logic         cluster_sent_pulse
);

  localparam int LINKS = 6;
  localparam int KINDS = 8;
  localparam int KIND_TRUNCATED = 3;

  // Every register lies below 0x40, and the upper half of the map reads zero.
  localparam logic [5:0] ADDRESS_ID          = 6'h00;
  localparam logic [5:0] ADDRESS_CTRL        = 6'h01;
  localparam logic [5:0] ADDRESS_LATE_WINDOW = 6'h02;
  localparam logic [5:0] ADDRESS_HIT_LIMIT   = 6'h03;
  localparam logic [5:0] ADDRESS_TOT_MIN     = 6'h04;
  localparam logic [5:0] ADDRESS_BX_OFFSET   = 6'h05;
  localparam logic [5:0] ADDRESS_COMMAND     = 6'h06;
  localparam logic [5:0] ADDRESS_STATUS      = 6'h07;
  localparam logic [5:0] ADDRESS_TOT_CLASS   = 6'h08;
  localparam logic [5:0] ADDRESS_BIST_FAIL   = 6'h0C;
  localparam logic [5:0] ADDRESS_BIST_INVERT = 6'h0D;
  localparam logic [5:0] ADDRESS_FRAMES      = 6'h0E;
  localparam logic [5:0] ADDRESS_CLUSTERS    = 6'h0F;
  localparam logic [5:0] ADDRESS_COUNTERS    = 6'h10;

  localparam logic [31:0] CHIP_ID      = 32'h4843_5302;
  localparam logic [31:0] LATE_MAXIMUM = 32'd6;
  localparam logic [31:0] HIT_MAXIMUM  = 32'd512;

  // REQUEST HANDSHAKE
  // The holding registers in the SPI domain are stable from the toggle until the
  // answer, so the access reads them directly.
  logic       request_sync;
  logic       access;
  logic       write_access;
  logic [5:0] register_address;

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign access       = request_sync != answer_toggle;
  assign write_access     = access & request_write & ~request_address[6];
  assign register_address = request_address[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_toggle <= 1'b0;
    end else begin
      answer_toggle <= request_sync;
    end
  end

  // WRITE DECODE
  logic write_ctrl;
  logic write_late_window;
  logic write_hit_limit;
  logic write_tot_min;
  logic write_bx_offset;
  logic write_command;
  logic write_bist_invert;
  logic write_frames;
  logic write_clusters;
  logic [3:0] write_tot_class;

  assign write_ctrl        = write_access & (register_address == ADDRESS_CTRL);
  assign write_late_window = write_access & (register_address == ADDRESS_LATE_WINDOW);
  assign write_hit_limit   = write_access & (register_address == ADDRESS_HIT_LIMIT);
  assign write_tot_min     = write_access & (register_address == ADDRESS_TOT_MIN);
  assign write_bx_offset   = write_access & (register_address == ADDRESS_BX_OFFSET);
  assign write_command     = write_access & (register_address == ADDRESS_COMMAND);
  assign write_bist_invert = write_access & (register_address == ADDRESS_BIST_INVERT);
  assign write_frames      = write_access & (register_address == ADDRESS_FRAMES);
  assign write_clusters    = write_access & (register_address == ADDRESS_CLUSTERS);

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      write_tot_class[index] = write_access & (register_address == ADDRESS_TOT_CLASS + 6'(index));
    end
  end

  // CONTROL REGISTERS
  // Every gate also runs while rst_n is low. A two-state simulation starts in reset with
  // no falling edge of rst_n, and the gated registers would otherwise miss their reset values.
  logic reset_active;
  logic commands_allowed;
  logic bist_refused;
  logic bx_load_refused;
  logic ctrl_clock;
  logic hit_limit_clock;
  logic tot_min_clock;
  logic bx_offset_clock;
  logic bist_invert_clock;

  assign reset_active     = ~rst_n;
  assign commands_allowed = (link_enable == 6'd0) & core_reset;

  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl | reset_active),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clock)
  );

  always_ff @(posedge ctrl_clock or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= 6'd0;
      core_reset  <= 1'b0;
      link_reset  <= 1'b0;
    end else begin
      link_enable <= request_data[5:0];
      core_reset  <= request_data[8];
      link_reset  <= request_data[9];
    end
  end

  // Three flops cost less than a gate, so the late window keeps its load enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_window <= 3'd6;
    end else if (write_late_window) begin
      late_window <= (request_data > LATE_MAXIMUM) ? LATE_MAXIMUM[2:0] : request_data[2:0];
    end
  end

  clock_gate u_hit_limit_gate (
    .clk         (clk),
    .enable      (write_hit_limit | reset_active),
    .test_enable (scan_en),
    .gated_clk   (hit_limit_clock)
  );

  always_ff @(posedge hit_limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      hit_limit <= 10'd512;
    end else begin
      hit_limit <= (request_data > HIT_MAXIMUM) ? HIT_MAXIMUM[9:0] : request_data[9:0];
    end
  end

  clock_gate u_tot_min_gate (
    .clk         (clk),
    .enable      (write_tot_min | reset_active),
    .test_enable (scan_en),
    .gated_clk   (tot_min_clock)
  );

  always_ff @(posedge tot_min_clock or negedge rst_n) begin
    if (!rst_n) begin
      tot_min <= 5'd0;
    end else begin
      tot_min <= request_data[4:0];
    end
  end

  clock_gate u_bx_offset_gate (
    .clk         (clk),
    .enable      (write_bx_offset | reset_active),
    .test_enable (scan_en),
    .gated_clk   (bx_offset_clock)
  );

  always_ff @(posedge bx_offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      bx_offset <= 8'd0;
    end else begin
      bx_offset <= request_data[7:0];
    end
  end

  clock_gate u_bist_invert_gate (
    .clk         (clk),
    .enable      (write_bist_invert | reset_active),
    .test_enable (scan_en),
    .gated_clk   (bist_invert_clock)
  );

  always_ff @(posedge bist_invert_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_invert <= 10'd0;
    end else begin
      bist_invert <= request_data[9:0];
    end
  end

  // TOT CLASS THRESHOLDS
  localparam logic [95:0] TOT_CLASS_RESET = {12'd128, 12'd96, 12'd64, 12'd48, 12'd32, 12'd24, 12'd16, 12'd8};

  for (genvar index = 0; index < 4; index++) begin : gen_tot_class
    logic tot_class_clock;

    clock_gate u_tot_class_gate (
      .clk         (clk),
      .enable      (write_tot_class[index] | reset_active),
      .test_enable (scan_en),
      .gated_clk   (tot_class_clock)
    );

    always_ff @(posedge tot_class_clock or negedge rst_n) begin
      if (!rst_n) begin
        tot_class_thresholds[24*index +: 24] <= TOT_CLASS_RESET[24*index +: 24];
      end else begin
        tot_class_thresholds[24*index +: 12]      <= request_data[11:0];
        tot_class_thresholds[24*index + 12 +: 12] <= request_data[27:16];
      end
    end
  end

  // COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_load_toggle  <= 1'b0;
      bx_load_refused <= 1'b0;
      bist_start      <= 1'b0;
      bist_refused    <= 1'b0;
    end else begin
      bist_start <= 1'b0;

      if (write_command & request_data[0]) begin
        if (commands_allowed) begin
          bx_load_toggle  <= ~bx_load_toggle;
          bx_load_refused <= 1'b0;
        end else begin
          bx_load_refused <= 1'b1;
        end
      end

      if (write_command & request_data[1]) begin
        if (commands_allowed) begin
          bist_start   <= 1'b1;
          bist_refused <= 1'b0;
        end else begin
          bist_refused <= 1'b1;
        end
      end
    end
  end

  // EVENT CAPTURE
  // Core pulses are registered here to keep the counter adders off the paths of
  // the units that raise them. Link toggles count on each synchronized change.
  logic [5:0] hit_event;
  logic [5:0] late_event;
  logic [5:0] truncated_event;
  logic [5:0] low_tot_event;
  logic [5:0] flushed_event;
  logic       frame_event;
  logic       cluster_event;
  logic [5:0] framing_sync;
  logic [5:0] skipped_sync;
  logic [5:0] overflow_sync;
  logic [5:0] framing_seen;
  logic [5:0] skipped_seen;
  logic [5:0] overflow_seen;

  synchronizer #(
    .WIDTH (6)
  ) u_framing_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (framing_toggle),
    .q     (framing_sync)
  );

  synchronizer #(
    .WIDTH (6)
  ) u_skipped_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (skipped_toggle),
    .q     (skipped_sync)
  );

  synchronizer #(
    .WIDTH (6)
  ) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_event       <= 6'd0;
      late_event      <= 6'd0;
      truncated_event <= 6'd0;
      low_tot_event   <= 6'd0;
      flushed_event   <= 6'd0;
      frame_event     <= 1'b0;
      cluster_event   <= 1'b0;
      framing_seen    <= 6'd0;
      skipped_seen    <= 6'd0;
      overflow_seen   <= 6'd0;
    end else begin
      hit_event       <= hit_pulse;
      late_event      <= late_pulse;
      truncated_event <= truncated_pulse;
      low_tot_event   <= low_tot_pulse;
      flushed_event   <= flushed_pulse;
      frame_event     <= frame_sent_pulse;
      cluster_event   <= cluster_sent_pulse;
      framing_seen    <= framing_sync;
      skipped_seen    <= skipped_sync;
      overflow_seen   <= overflow_sync;
    end
  end

  // COUNTERS
  // A write to a counter's address clears it, and the clear wins over an event.
  // The truncated counters stop at 0xFFFF, and every other counter wraps.
  logic [KINDS-1:0] link_event [LINKS];
  logic [LINKS-1:0][KINDS-1:0][15:0] link_count;
  logic [15:0]      frame_count;
  logic [15:0]      cluster_count;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      link_event[link][0] = hit_event[link];
      link_event[link][1] = late_event[link];
      link_event[link][2] = overflow_sync[link] ^ overflow_seen[link];
      link_event[link][3] = truncated_event[link];
      link_event[link][4] = framing_sync[link] ^ framing_seen[link];
      link_event[link][5] = skipped_sync[link] ^ skipped_seen[link];
      link_event[link][6] = low_tot_event[link];
      link_event[link][7] = flushed_event[link];
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : gen_link_counter
    for (genvar kind = 0; kind < KINDS; kind++) begin : gen_kind
      logic count_clear;
      logic count_step;
      logic count_clock;

      assign count_clear = write_access & (register_address == ADDRESS_COUNTERS + 6'(KINDS * link + kind));
      assign count_step  = link_event[link][kind] & ~(kind == KIND_TRUNCATED & (&link_count[link][kind]));

      clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_clear | count_step | reset_active),
        .test_enable (scan_en),
        .gated_clk   (count_clock)
      );

      always_ff @(posedge count_clock or negedge rst_n) begin
        if (!rst_n) begin
          link_count[link][kind] <= 16'd0;
        end else begin
          link_count[link][kind] <= count_clear ? 16'd0 : link_count[link][kind] + 16'd1;
        end
      end
    end
  end

  logic frame_count_clock;
  logic cluster_count_clock;

  clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (write_frames | frame_event | reset_active),
    .test_enable (scan_en),
    .gated_clk   (frame_count_clock)
  );

  always_ff @(posedge frame_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else begin
      frame_count <= write_frames ? 16'd0 : frame_count + 16'd1;
    end
  end

  clock_gate u_cluster_count_gate (
    .clk         (clk),
    .enable      (write_clusters | cluster_event | reset_active),
    .test_enable (scan_en),
    .gated_clk   (cluster_count_clock)
  );

  always_ff @(posedge cluster_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      cluster_count <= 16'd0;
    end else begin
      cluster_count <= write_clusters ? 16'd0 : cluster_count + 16'd1;
    end
  end

  // READ SNAPSHOT
  logic [31:0] read_word [64];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      read_word[index] = 32'd0;
    end
    read_word[ADDRESS_ID]               = CHIP_ID;
    read_word[ADDRESS_CTRL][5:0]        = link_enable;
    read_word[ADDRESS_CTRL][8]          = core_reset;
    read_word[ADDRESS_CTRL][9]          = link_reset;
    read_word[ADDRESS_LATE_WINDOW][2:0] = late_window;
    read_word[ADDRESS_HIT_LIMIT][9:0]   = hit_limit;
    read_word[ADDRESS_TOT_MIN][4:0]     = tot_min;
    read_word[ADDRESS_BX_OFFSET][7:0]   = bx_offset;
    read_word[ADDRESS_STATUS][3:0]      = {bx_load_refused, bist_refused, bist_done, bist_busy};
    for (int index = 0; index < 4; index++) begin
      read_word[ADDRESS_TOT_CLASS + 6'(index)][11:0]  = tot_class_thresholds[24*index +: 12];
      read_word[ADDRESS_TOT_CLASS + 6'(index)][27:16] = tot_class_thresholds[24*index + 12 +: 12];
    end
    read_word[ADDRESS_BIST_FAIL][9:0]   = bist_fail;
    read_word[ADDRESS_BIST_INVERT][9:0] = bist_invert;
    read_word[ADDRESS_FRAMES][15:0]     = frame_count;
    read_word[ADDRESS_CLUSTERS][15:0]   = cluster_count;
    for (int link = 0; link < LINKS; link++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        read_word[ADDRESS_COUNTERS + 6'(KINDS * link + kind)] = {16'd0, link_count[link][kind]};
      end
    end
  end

  // ANSWER
  logic read_access;
  logic answer_clock;

  assign read_access = access & ~request_write;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (read_access | reset_active),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock or negedge rst_n) begin
    if (!rst_n) begin
      answer_data <= 32'd0;
    end else begin
      answer_data <= request_address[6] ? 32'd0 : read_word[register_address];
    end
  end

endmodule
