// Run former that drains closed frames through the sorting network into the run store.
module run_former #(
  parameter int SORT_WIDTH = 8
) (
  input  logic            scan_en,
  input  logic            clk,
  input  logic            rst_n,
  input  logic            soft_reset,

  // CLOSED FRAMES
  input  logic            close_valid,
  output logic            close_ready,
  input  logic [7:0]      close_frame,
  input  logic [9:0]      close_count,
  input  logic [5:0]      close_truncated,

  // BANK READS
  output logic [7:0]      bank_read_enable,
  output logic [8:0]      bank_read_address,
  input  logic [7:0][31:0] bank_read_data,

  // DRAIN STATUS
  output logic            drain_active,
  output logic [2:0]      drain_bank,
  output logic [9:0]      drain_read_count,
  output logic            drain_finish,

  // RUN STORE
  output logic            store_write_enable,
  output logic [8:0]      store_write_address,
  output logic [31:0]     store_write_data,
  input  logic            store_stall,
  input  logic            store_release,
  input  logic [9:0]      store_release_count,

  // RUN DESCRIPTORS
  output logic            run_valid,
  input  logic            run_ready,
  output logic [7:0]      run_frame,
  output logic [5:0]      run_truncated,
  output logic [9:0]      run_count,
  output logic [8:0]      run_base
);

  localparam int INDEX_BITS = $clog2(SORT_WIDTH);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(SORT_WIDTH - 1);
  localparam logic [31:0] PAD_WORD = 32'hFFFF_FFFF;   // sorts after every hit word, bit 0 marks it

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] WAIT_ROOM = 2'd1;
  localparam logic [1:0] DRAIN     = 2'd2;

  // FRAME SEQUENCE
  logic [1:0] state;
  logic [9:0] free_words;
  logic [8:0] alloc_pointer;
  logic       reserve;
  logic [9:0] read_pointer;
  logic [9:0] commit_count;
  logic       padding;        // the gather fills the rest of the last group

  assign close_ready      = (state == IDLE) & ~run_valid;
  assign reserve          = (state == WAIT_ROOM) & (run_count <= free_words);
  assign drain_active     = state == DRAIN;
  assign drain_bank       = run_frame[2:0];
  assign drain_read_count = commit_count;
  assign drain_finish     = drain_active & (commit_count == run_count) & ~padding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      run_valid <= 1'b0;
    end else if (soft_reset) begin
      state     <= IDLE;
      run_valid <= 1'b0;
    end else begin
      if (run_valid && run_ready) begin
        run_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (close_valid && close_ready) begin
            state <= WAIT_ROOM;
          end
        end
        WAIT_ROOM: begin
          if (reserve) begin
            state     <= DRAIN;
            run_valid <= 1'b1;
          end
        end
        default: begin
          if (drain_finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // STORE SPACE
  // Gates of registers with a reset also open while rst_n is low. A two-state simulation that
  // starts in reset sees no edge of rst_n, and these registers then take the reset on a clock.
  logic space_clock;
  logic alloc_clock;

  clock_gate u_space_gate (
    .clk         (clk),
    .enable      (~rst_n | soft_reset | reserve | store_release),
    .test_enable (scan_en),
    .gated_clk   (space_clock)
  );

  clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (~rst_n | soft_reset | reserve),
    .test_enable (scan_en),
    .gated_clk   (alloc_clock)
  );

  always_ff @(posedge space_clock or negedge rst_n) begin
    if (!rst_n) begin
      free_words <= 10'd512;
    end else if (soft_reset) begin
      free_words <= 10'd512;
    end else begin
      free_words <= free_words - (reserve ? run_count : 10'd0) + (store_release ? store_release_count : 10'd0);
    end
  end

  always_ff @(posedge alloc_clock or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= 9'd0;
    end else if (soft_reset) begin
      alloc_pointer <= 9'd0;
    end else begin
      alloc_pointer <= alloc_pointer + run_count[8:0];
    end
  end

  // DESCRIPTOR
  logic descriptor_clock;
  logic base_clock;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (close_valid & close_ready),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clock)
  );

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (reserve),
    .test_enable (scan_en),
    .gated_clk   (base_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    run_frame     <= close_frame;
    run_truncated <= close_truncated;
    run_count     <= close_count;
  end

  always_ff @(posedge base_clock) begin
    run_base <= alloc_pointer;
  end

  // DRAIN READS
  // A stall drops every read in flight and rewinds to the first word that the gather has
  // not taken. The drain count therefore covers only taken words, which are never read again.
  logic       issue;
  logic [2:0] flight_valid;   // channel register, SRAM, capture register
  logic       drain_valid;
  logic [31:0] drain_word;
  logic       accept;

  assign issue  = drain_active & (read_pointer != run_count) & ~store_stall;
  assign accept = drain_valid & ~store_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_enable <= '0;
      flight_valid     <= '0;
      drain_valid      <= 1'b0;
    end else if (soft_reset || store_stall) begin
      bank_read_enable <= '0;
      flight_valid     <= '0;
      drain_valid      <= 1'b0;
    end else begin
      bank_read_enable <= '0;
      if (issue) begin
        bank_read_enable[drain_bank] <= 1'b1;
      end
      flight_valid <= {flight_valid[1:0], |bank_read_enable};
      drain_valid  <= flight_valid[2];
    end
  end

  logic read_clock;
  logic commit_clock;
  logic address_clock;
  logic word_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reserve | store_stall | issue),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (reserve | accept),
    .test_enable (scan_en),
    .gated_clk   (commit_clock)
  );

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  // The word is read only in the cycle after its capture, when drain_valid is high, so it
  // loads only when a read leaves the bank's capture register.
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (flight_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reserve) begin
      read_pointer <= 10'd0;
    end else if (store_stall) begin
      read_pointer <= commit_count;
    end else begin
      read_pointer <= read_pointer + 10'd1;
    end
  end

  always_ff @(posedge commit_clock) begin
    if (reserve) begin
      commit_count <= 10'd0;
    end else begin
      commit_count <= commit_count + 10'd1;
    end
  end

  always_ff @(posedge address_clock) begin
    bank_read_address <= read_pointer[8:0];
  end

  always_ff @(posedge word_clock) begin
    drain_word <= bank_read_data[drain_bank];
  end

  // GATHER
  // The last group of a frame is padded one slot a cycle, as if words kept arriving, so that
  // groups reach the network at least SORT_WIDTH cycles apart and the serializer keeps up.
  logic [SORT_WIDTH-1:0][31:0] gather;
  logic [INDEX_BITS-1:0]       gather_slot;
  logic                        gather_write;
  logic                        last_word;
  logic                        group_end;
  logic                        group_ready;

  assign gather_write = (accept | padding) & ~store_stall;
  assign last_word    = commit_count + 10'd1 == run_count;
  assign group_end    = gather_slot == LAST_INDEX;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_slot <= '0;
      padding     <= 1'b0;
      group_ready <= 1'b0;
    end else if (soft_reset) begin
      gather_slot <= '0;
      padding     <= 1'b0;
      group_ready <= 1'b0;
    end else if (!store_stall) begin
      group_ready <= gather_write & group_end;
      if (gather_write) begin
        gather_slot <= group_end ? '0 : gather_slot + 1'b1;
        padding     <= ~group_end & (padding | last_word);
      end
    end
  end

  for (genvar slot = 0; slot < SORT_WIDTH; slot++) begin : gen_gather
    logic slot_clock;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (gather_write & (gather_slot == INDEX_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      gather[slot] <= padding ? PAD_WORD : drain_word;
    end
  end

  // SORTING NETWORK
  logic                        sorted_valid;
  logic [SORT_WIDTH-1:0][31:0] sorted_data;

  sort_network #(
    .SORT_WIDTH (SORT_WIDTH)
  ) u_sort_network (
    .clk        (clk),
    .rst_n      (rst_n),
    .soft_reset (soft_reset),
    .enable     (~store_stall),
    .in_valid   (group_ready),
    .in_data    (gather),
    .out_valid  (sorted_valid),
    .out_data   (sorted_data)
  );

  // RUN STORE WRITES
  // A sorted group stays in the network's output register for SORT_WIDTH cycles, and the
  // serializer takes one word of it a cycle, skipping the padding.
  logic [INDEX_BITS-1:0] serial_index;
  logic                  serial_busy;
  logic                  serial_active;
  logic [31:0]           serial_word;
  logic                  serial_write;
  logic [8:0]            write_pointer;

  assign serial_active = sorted_valid | serial_busy;
  assign serial_word   = sorted_data[serial_index];
  assign serial_write  = serial_active & ~serial_word[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_index       <= '0;
      serial_busy        <= 1'b0;
      store_write_enable <= 1'b0;
    end else if (soft_reset) begin
      serial_index       <= '0;
      serial_busy        <= 1'b0;
      store_write_enable <= 1'b0;
    end else if (!store_stall) begin
      store_write_enable <= serial_write;
      if (serial_active) begin
        serial_index <= (serial_index == LAST_INDEX) ? '0 : serial_index + 1'b1;
        serial_busy  <= serial_index != LAST_INDEX;
      end
    end
  end

  logic store_write;
  logic pointer_clock;
  logic store_clock;

  assign store_write = serial_write & ~store_stall;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (~rst_n | soft_reset | store_write),
    .test_enable (scan_en),
    .gated_clk   (pointer_clock)
  );

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_write),
    .test_enable (scan_en),
    .gated_clk   (store_clock)
  );

  always_ff @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
    end else if (soft_reset) begin
      write_pointer <= 9'd0;
    end else begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  always_ff @(posedge store_clock) begin
    store_write_address <= write_pointer;
    store_write_data    <= serial_word;
  end

endmodule
