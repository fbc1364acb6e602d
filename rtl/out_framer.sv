// Frames each frame's clusters with a header and a trailer and sends every word as three beats.
module out_framer (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        out_phase,

  // CLUSTERS
  input  logic        cluster_valid,
  output logic        cluster_ready,
  input  logic [1:0]  cluster_kind,
  input  logic [35:0] cluster_data,

  // OUTPUT BUS
  output logic [11:0] out_data,
  output logic        out_valid,

  // COUNTER EVENTS
  output logic        frame_sent_pulse,
  output logic        cluster_sent_pulse
);

  localparam logic [1:0] KIND_CLUSTER = 2'd0;
  localparam logic [1:0] KIND_BEGIN   = 2'd1;

  localparam logic [2:0] TYPE_TRAILER = 3'd6;
  localparam logic [2:0] TYPE_HEADER  = 3'd7;

  // WORD FORMAT
  logic        fifo_full;
  logic        fifo_valid;
  logic [35:0] fifo_word;
  logic        fifo_pop;
  logic [35:0] word;
  logic        word_take;
  logic [9:0]  frame_clusters;

  assign cluster_ready = ~fifo_full & ~soft_reset;
  assign word_take     = cluster_valid & cluster_ready;

  always_comb begin
    case (cluster_kind)
      KIND_CLUSTER: word = cluster_data;
      KIND_BEGIN:   word = {TYPE_HEADER, cluster_data[31:24], cluster_data[23:18], 19'd0};
      default:      word = {TYPE_TRAILER, cluster_data[31:24], cluster_data[17:8], frame_clusters, 5'd0};
    endcase
  end

  // CLUSTERS PER FRAME
  logic count_clock;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (soft_reset | word_take),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_clusters <= '0;
    end else if (soft_reset) begin
      frame_clusters <= '0;
    end else if (cluster_kind == KIND_CLUSTER) begin
      frame_clusters <= frame_clusters + 10'd1;
    end else begin
      frame_clusters <= '0;
    end
  end

  // WORD BUFFER
  sync_fifo #(
    .WIDTH (36),
    .DEPTH (32)
  ) u_word_fifo (
    .scan_en     (scan_en),
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (soft_reset),
    .write_valid (word_take),
    .write_data  (word),
    .full        (fifo_full),
    .read_valid  (fifo_valid),
    .read_data   (fifo_word),
    .read_pop    (fifo_pop)
  );

  // BEAT SERIALIZER
  // Beats change on the core edge at which out_phase falls, which is the edge on which out_clk
  // falls. A soft reset waits for the word in progress, so the receiver never sees a partial word.
  logic [1:0]  beats_left;
  logic [23:0] beats_rest;
  logic [2:0]  word_type;
  logic        beat_edge;
  logic        word_start;
  logic        word_end;

  assign beat_edge  = out_phase;
  assign word_start = beat_edge & (beats_left == 2'd0) & fifo_valid & ~soft_reset;
  assign word_end   = beat_edge & (beats_left == 2'd1);
  assign fifo_pop   = word_start;

  logic        shift_enable;
  logic        shift_clock;

  assign shift_enable = (beat_edge & (beats_left != 2'd0)) | word_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_type          <= '0;
      frame_sent_pulse   <= 1'b0;
      cluster_sent_pulse <= 1'b0;
    end else begin
      frame_sent_pulse   <= word_end & (word_type == TYPE_TRAILER);
      cluster_sent_pulse <= word_end & (word_type < TYPE_TRAILER);

      if (word_start) begin
        word_type <= fifo_word[35:33];
      end
    end
  end

  // BEAT SHIFT REGISTER
  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= '0;
      beats_rest <= '0;
    end else if (beats_left != 2'd0) begin
      beats_rest <= {beats_rest[11:0], 12'd0};
      beats_left <= beats_left - 2'd1;
    end else begin
      beats_rest <= fifo_word[23:0];
      beats_left <= 2'd2;
    end
  end

  // OUTPUT BUS
  // The bus registers stand by their pads along one side of the die, so they stay on the free
  // clock, which keeps them with the other port registers in one branch of the tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_valid <= 1'b0;
    end else if (beat_edge) begin
      if (beats_left != 2'd0) begin
        out_data <= beats_rest[23:12];
      end else if (word_start) begin
        out_data  <= fifo_word[35:24];
        out_valid <= 1'b1;
      end else begin
        out_data  <= '0;
        out_valid <= 1'b0;
      end
    end
  end

endmodule
