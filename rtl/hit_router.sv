// Hit router with the acceptance rules, bank state, frame close order and bank reuse interlock.
module hit_router (
  input  logic             scan_en,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             soft_reset,
  input  logic [2:0]       late_window,
  input  logic [9:0]       hit_limit,
  input  logic [4:0]       tot_min,
  input  logic [7:0]       frame_core,

  // LINK FIFO HEADS
  input  logic [5:0]       head_valid,
  input  logic [5:0][39:0] head_hit,
  output logic [5:0]       head_pop,

  // BANK WRITES
  output logic [7:0]       bank_write_enable,
  output logic [8:0]       bank_write_address,
  output logic [31:0]      bank_write_data,

  // DRAIN STATUS
  input  logic             drain_active,
  input  logic [2:0]       drain_bank,
  input  logic [9:0]       drain_read_count,
  input  logic             drain_finish,

  // CLOSED FRAMES
  output logic             close_valid,
  input  logic             close_ready,
  output logic [7:0]       close_frame,
  output logic [9:0]       close_count,
  output logic [5:0]       close_truncated,

  // COUNTER EVENTS
  output logic [5:0]       hit_pulse,
  output logic [5:0]       late_pulse,
  output logic [5:0]       truncated_pulse,
  output logic [5:0]       low_tot_pulse
);

  localparam int LINKS = 6;
  localparam int BANKS = 8;

  // BANK STATE
  logic [BANKS-1:0][4:0] open_high;       // frame bits [7:3] that each bank is open for
  logic [BANKS-1:0][9:0] hit_count;
  logic [BANKS-1:0][5:0] truncated;
  logic [BANKS-1:0]      drained;         // the bank's previous frame has been read completely
  logic                  starting;        // banks wait to be opened from frame_core
  logic [7:0]            close_next;
  logic [BANKS-1:0]      channel_write;   // write enables now held in the frame bank channels

  // WRITE CONDITIONS PER BANK
  logic [BANKS-1:0] bank_full;
  logic [BANKS-1:0] bank_free;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_full[b] = hit_count[b] >= hit_limit;
      bank_free[b] = drained[b] | (drain_active & (drain_bank == 3'(b)) & (hit_count[b] < drain_read_count));
    end
  end

  // HEAD DECODE
  logic [LINKS-1:0][7:0]  head_stamp;
  logic [LINKS-1:0][3:0]  head_coarse;
  logic [LINKS-1:0][3:0]  head_late;
  logic [LINKS-1:0][4:0]  head_frame_high;
  logic [LINKS-1:0][2:0]  head_bank;
  logic [LINKS-1:0][4:0]  frame_offset;
  logic [LINKS-1:0][31:1] head_word;
  logic [LINKS-1:0]       head_matches;
  logic [LINKS-1:0]       head_in_time;
  logic [LINKS-1:0]       rule_low_tot;
  logic [LINKS-1:0]       rule_late;
  logic [LINKS-1:0]       rule_wait;
  logic [LINKS-1:0]       rule_truncate;
  logic [LINKS-1:0]       rule_write;
  logic [LINKS-1:0]       request;

  // The hit's frame is {stamp[7:4] - borrow, coarse timestamp}, so no full subtraction is needed.
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      head_stamp[l]      = head_hit[l][39:32];
      head_coarse[l]     = head_hit[l][12:9];
      head_bank[l]       = head_hit[l][11:9];
      head_late[l]       = head_stamp[l][3:0] - head_coarse[l];
      head_frame_high[l] = {head_stamp[l][7:4] - {3'd0, head_stamp[l][3:0] < head_coarse[l]}, head_coarse[l][3]};
      frame_offset[l]    = head_frame_high[l] - open_high[head_bank[l]];
      head_word[l]       = {head_hit[l][8:5], 3'(l), head_hit[l][31:13], head_hit[l][4:0]};

      head_matches[l]  = frame_offset[l] == 5'd0;
      head_in_time[l]  = head_late[l] <= {1'b0, late_window};
      rule_low_tot[l]  = head_hit[l][4:0] < tot_min;
      rule_late[l]     = ~rule_low_tot[l] & (~head_in_time[l] | frame_offset[l][4]);
      rule_truncate[l] = ~rule_low_tot[l] & head_in_time[l] & head_matches[l] & bank_full[head_bank[l]];
      rule_write[l]    = ~rule_low_tot[l] & head_in_time[l] & head_matches[l] & ~bank_full[head_bank[l]] &
                         bank_free[head_bank[l]];
      rule_wait[l]     = ~rule_low_tot[l] & head_in_time[l] & ~rule_late[l] & ~rule_truncate[l] & ~rule_write[l];
      request[l]       = head_valid[l] & ~rule_wait[l] & ~starting & ~soft_reset;
    end
  end

  // ROUND-ROBIN ARBITER
  logic [2:0]       last_served;
  logic [2:0]       served;
  logic             serve;
  logic [2:0]       served_bank;
  logic             served_write;

  always_comb begin
    served = 3'd0;
    for (int l = LINKS - 1; l >= 0; l--) begin
      if (request[l]) begin
        served = 3'(l);
      end
    end
    for (int l = LINKS - 1; l >= 0; l--) begin
      if (request[l] && 3'(l) > last_served) begin
        served = 3'(l);
      end
    end
    serve = |request;
  end

  assign served_bank  = head_bank[served];
  assign served_write = serve & rule_write[served];

  always_comb begin
    head_pop = '0;
    head_pop[served] = serve;
  end

  // FRAME CLOSE
  logic [2:0]       close_bank;
  logic [7:0]       close_age;
  logic [LINKS-1:0] head_later;
  logic [LINKS-1:0][7:0] stamp_age;
  logic             close_fire;

  assign close_bank = close_next[2:0];
  assign close_age  = frame_core - close_next;

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      stamp_age[l]  = head_stamp[l] - close_next;
      head_later[l] = ~head_valid[l] | (~stamp_age[l][7] & (stamp_age[l][6:0] > {4'd0, late_window}));
    end
  end

  // A head hit of the closing frame always blocks the close through its stamp, so a
  // hit served in this cycle never touches the closing bank.
  assign close_fire = ~starting & ~soft_reset &
                      ~close_age[7] & (close_age[6:0] > {4'd0, late_window}) &
                      (&head_later) &
                      ~bank_write_enable[close_bank] & ~channel_write[close_bank] &
                      drained[close_bank] &
                      (~close_valid | close_ready);

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting          <= 1'b1;
      last_served       <= 3'd0;
      bank_write_enable <= '0;
      channel_write     <= '0;
      close_valid       <= 1'b0;
      hit_pulse         <= '0;
      late_pulse        <= '0;
      truncated_pulse   <= '0;
      low_tot_pulse     <= '0;
    end else begin
      channel_write <= bank_write_enable;
      if (soft_reset) begin
        starting          <= 1'b1;
        last_served       <= 3'd0;
        bank_write_enable <= '0;
        close_valid       <= 1'b0;
        hit_pulse         <= '0;
        late_pulse        <= '0;
        truncated_pulse   <= '0;
        low_tot_pulse     <= '0;
      end else begin
        starting        <= 1'b0;
        hit_pulse       <= head_pop;
        late_pulse      <= head_pop & rule_late;
        truncated_pulse <= head_pop & rule_truncate;
        low_tot_pulse   <= head_pop & rule_low_tot;
        bank_write_enable <= '0;
        if (served_write) begin
          bank_write_enable[served_bank] <= 1'b1;
        end
        if (serve) begin
          last_served <= served;
        end
        if (close_valid && close_ready) begin
          close_valid <= 1'b0;
        end
        if (close_fire) begin
          close_valid <= 1'b1;
        end
      end
    end
  end

  // WRITE AND CLOSE DATA
  logic write_clock;
  logic close_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (served_write),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_fire),
    .test_enable (scan_en),
    .gated_clk   (close_clock)
  );

  always_ff @(posedge write_clock) begin
    bank_write_address    <= hit_count[served_bank][8:0];
    bank_write_data[31:1] <= head_word[served];
  end

  always_ff @(posedge close_clock) begin
    close_frame     <= close_next;
    close_count     <= hit_count[close_bank];
    close_truncated <= truncated[close_bank];
  end

  assign bank_write_data[0] = 1'b0;

  // BANK STATE UPDATE
  // At the start every bank opens for the first frame at or after frame_core that maps to it.
  logic next_clock;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (starting | close_fire),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    close_next <= starting ? frame_core : close_next + 8'd1;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (starting || (drain_finish && drain_bank == 3'(b))) begin
        drained[b] <= 1'b1;
      end
      if (!starting && close_fire && close_bank == 3'(b)) begin
        drained[b] <= 1'b0;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank_state
    logic bank_close;
    logic bank_write;
    logic bank_truncate;
    logic open_clock;
    logic count_clock;
    logic truncated_clock;

    assign bank_close    = close_fire & (close_bank == 3'(b));
    assign bank_write    = served_write & (served_bank == 3'(b));
    assign bank_truncate = serve & rule_truncate[served] & (served_bank == 3'(b));

    clock_gate u_open_gate (
      .clk         (clk),
      .enable      (starting | bank_close),
      .test_enable (scan_en),
      .gated_clk   (open_clock)
    );

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (starting | bank_close | bank_write),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    clock_gate u_truncated_gate (
      .clk         (clk),
      .enable      (starting | bank_close | bank_truncate),
      .test_enable (scan_en),
      .gated_clk   (truncated_clock)
    );

    always_ff @(posedge open_clock) begin
      if (starting) begin
        open_high[b] <= frame_core[7:3] + {4'd0, 3'(b) < frame_core[2:0]};
      end else begin
        open_high[b] <= open_high[b] + 5'd1;
      end
    end

    always_ff @(posedge count_clock) begin
      if (starting || bank_close) begin
        hit_count[b] <= 10'd0;
      end else begin
        hit_count[b] <= hit_count[b] + 10'd1;
      end
    end

    always_ff @(posedge truncated_clock) begin
      if (starting || bank_close) begin
        truncated[b] <= 6'd0;
      end else begin
        truncated[b] <= truncated[b] | (6'd1 << served);
      end
    end
  end

endmodule
