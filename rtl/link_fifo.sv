// Eight-hit asynchronous link FIFO with a two-sided flush handshake.
module link_fifo (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [39:0] write_data,
  output logic        overflow_toggle,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        flush_request,
  output logic        read_valid,
  output logic [39:0] read_data,
  input  logic        read_pop,
  output logic [3:0]  read_level,
  output logic        flushed_pulse
);

  localparam int DEPTH = 8;

  // STORAGE
  logic [DEPTH-1:0][39:0] entries;

  // WRITE SIDE
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;
  logic       flush_active;
  logic       flush_seen;
  logic       flush_ack;
  logic       full;
  logic       write_accept;

  synchronizer #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  synchronizer u_flush_request_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (flush_active),
    .q     (flush_seen)
  );

  assign full               = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_accept       = write_valid & ~full & ~flush_seen;
  assign write_pointer_next = write_pointer + 4'd1;

  // The acknowledge trails the write block by one cycle, so that the last accepted
  // pointer reaches the core before the acknowledge does.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer   <= 4'd0;
      write_gray      <= 4'd0;
      flush_ack       <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      flush_ack <= flush_seen;
      if (write_accept) begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (write_valid & ~write_accept) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // ENTRY CLOCK GATES
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (write_clk),
      .enable      (write_accept & (write_pointer[2:0] == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entries[index] <= write_data;
    end
  end

  // READ SIDE
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_sync;
  logic [3:0] write_pointer_sync;
  logic       flush_ack_seen;
  logic       empty;
  logic       read_advance;

  synchronizer #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  synchronizer u_flush_ack_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (flush_ack),
    .q     (flush_ack_seen)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      write_pointer_sync[bit_index] = ^(write_gray_sync >> bit_index);
    end
  end

  assign empty             = write_gray_sync == read_gray;
  assign read_valid        = ~empty & ~flush_request & ~flush_active;
  assign read_data         = entries[read_pointer[2:0]];
  assign read_level        = write_pointer_sync - read_pointer;
  assign flushed_pulse     = ~empty & flush_active;
  assign read_advance      = (read_pop & read_valid) | flushed_pulse;
  assign read_pointer_next = read_pointer + 4'd1;

  // FLUSH REQUEST
  // A request is raised only after the previous acknowledge has fallen, and it is
  // withdrawn only once acknowledged and emptied, so a short soft reset still flushes.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
      flush_active <= 1'b0;
    end else begin
      if (read_advance) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (flush_active) begin
        flush_active <= flush_request | ~flush_ack_seen | ~empty;
      end else begin
        flush_active <= flush_request & ~flush_ack_seen;
      end
    end
  end

endmodule
