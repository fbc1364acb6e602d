// Splits the sorted stream into groups and regions and finds each hit's neighbours in its region.
module cluster_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        scan_en,

  // SORTED STREAM
  input  logic        stream_valid,
  output logic        stream_ready,
  input  logic [1:0]  stream_kind,
  input  logic [31:0] stream_data,

  // HITS TO THE REGION UNITS
  input  logic [7:0]  unit_ready,
  output logic        hit_valid,
  output logic [2:0]  hit_region,
  output logic [8:0]  hit_row,
  output logic [6:0]  hit_column,
  output logic [4:0]  hit_tot,
  output logic [3:0]  hit_label,        // label of the new slot
  output logic [15:0] hit_relabel,      // slots that take hit_label, the new one among them
  output logic        hit_new_column,
  output logic [2:0]  hit_tag,
  output logic        group_close,

  // EVENT QUEUE
  input  logic        queue_full,
  output logic        queue_push,
  output logic [25:0] queue_data,

  // HITS PAST THE REGION LIMIT
  output logic        single_valid,
  input  logic        single_ready,
  output logic [6:0]  single_group,
  output logic [9:0]  single_column,
  output logic [8:0]  single_row,
  output logic [4:0]  single_tot
);

  localparam int SLOTS = 16;

  function automatic logic [3:0] lowest_set(input logic [SLOTS-1:0] bits);
    lowest_set = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (bits[slot]) begin
        lowest_set = 4'(slot);
      end
    end
  endfunction

  function automatic logic [3:0] highest_set(input logic [SLOTS-1:0] bits);
    highest_set = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (bits[slot]) begin
        highest_set = 4'(slot);
      end
    end
  endfunction

  localparam logic [1:0] KIND_HIT   = 2'd0;
  localparam logic [1:0] KIND_BEGIN = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam logic [1:0] EVENT_GROUP = 2'd1;
  localparam logic [1:0] EVENT_BEGIN = 2'd2;
  localparam logic [1:0] EVENT_END   = 2'd3;

  // INPUT REGISTER
  logic        in_valid;
  logic [1:0]  in_kind;
  logic [31:1] in_data;                 // bit 0 of a hit word and the low byte of a token are zero
  logic        take;

  assign stream_ready = ~in_valid | take;

  logic unused_stream_bit;

  assign unused_stream_bit = stream_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (soft_reset) begin
      in_valid <= 1'b0;
    end else if (stream_ready) begin
      in_valid <= stream_valid;
    end
  end

  logic input_clock;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (stream_valid & stream_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    in_kind <= stream_kind;
    in_data <= stream_data[31:1];
  end

  // DECODE
  logic [6:0] in_group;
  logic [2:0] in_region;
  logic [6:0] in_column;
  logic [8:0] in_row;
  logic [4:0] in_tot;
  logic       is_hit;
  logic       is_begin;
  logic       is_end;
  logic       is_other;

  assign in_group  = in_data[31:25];
  assign in_region = in_data[24:22];
  assign in_column = in_data[21:15];
  assign in_row    = in_data[14:6];
  assign in_tot    = in_data[5:1];
  assign is_hit    = in_valid & (in_kind == KIND_HIT);
  assign is_begin  = in_valid & (in_kind == KIND_BEGIN);
  assign is_end    = in_valid & (in_kind == KIND_END);
  assign is_other  = in_valid & (in_kind == 2'd3);

  // GROUP AND WINDOW STATE
  logic             group_open;
  logic [6:0]       open_group;
  logic [2:0]       open_tag;
  logic             window_valid;
  logic [2:0]       window_region;
  logic [4:0]       window_count;
  logic [6:0]       last_column;
  logic [8:0]       last_row;
  logic [SLOTS-1:0] previous_slots;     // previous column of the window
  logic [SLOTS-1:0] current_slots;      // column of the last hit
  logic [8:0]       window_row [SLOTS];
  logic [3:0]       window_label [SLOTS];

  // ACTIONS
  // A hit of a new group first closes the open group and opens its own, and is taken in the next
  // cycle. An end token likewise closes the open group before it is queued. The unused kind is
  // dropped, so that it cannot stall the stream.
  logic new_group;
  logic same_region;
  logic region_full;
  logic queue_room;
  logic open_now;
  logic close_now;
  logic begin_now;
  logic end_now;
  logic single_take;
  logic hit_take;

  assign new_group    = ~group_open | (in_group != open_group);
  assign same_region  = window_valid & (in_region == window_region);
  assign region_full  = same_region & window_count[4];
  assign queue_room   = ~queue_full & ~queue_push;

  assign open_now     = is_hit & new_group & (~group_open | queue_room);
  assign close_now    = ((is_hit & new_group) | is_end) & group_open & queue_room;
  assign begin_now    = is_begin & queue_room;
  assign end_now      = is_end & ~group_open & queue_room;
  assign single_valid = is_hit & ~new_group & region_full & ~queue_push;
  assign single_take  = single_valid & single_ready;
  assign hit_take     = is_hit & ~new_group & ~region_full & unit_ready[in_region];
  assign take         = begin_now | end_now | single_take | hit_take | is_other;

  // NEIGHBOURS IN THE WINDOW
  logic [SLOTS-1:0] row_near;
  logic [SLOTS-1:0] compare_slots;
  logic             last_near;
  logic             same_column;
  logic             next_column;
  logic [3:0]       window_slot;
  logic [SLOTS-1:0] slot_bit;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_compare
    row_neighbour u_row_neighbour (
      .stored_row (window_row[slot]),
      .probe_row  (in_row),
      .near       (row_near[slot])
    );
  end

  row_neighbour u_last_neighbour (
    .stored_row (last_row),
    .probe_row  (in_row),
    .near       (last_near)
  );

  assign same_column   = same_region & (in_column == last_column);
  assign next_column   = same_region & ({1'b0, in_column} == {1'b0, last_column} + 8'd1);
  assign compare_slots = same_column ? previous_slots : (next_column ? current_slots : '0);
  assign window_slot   = same_region ? window_count[3:0] : 4'd0;
  assign slot_bit      = SLOTS'(1) << window_slot;

  // STATE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_open     <= 1'b0;
      open_group     <= '0;
      open_tag       <= '0;
      window_valid   <= 1'b0;
      window_region  <= '0;
      window_count   <= '0;
      last_column    <= '0;
      last_row       <= '0;
      previous_slots <= '0;
      current_slots  <= '0;
    end else if (soft_reset) begin
      group_open     <= 1'b0;
      open_group     <= '0;
      open_tag       <= '0;
      window_valid   <= 1'b0;
      window_region  <= '0;
      window_count   <= '0;
      last_column    <= '0;
      last_row       <= '0;
      previous_slots <= '0;
      current_slots  <= '0;
    end else begin
      if (open_now) begin
        group_open   <= 1'b1;
        open_group   <= in_group;
        open_tag     <= open_tag + 3'd1;
        window_valid <= 1'b0;
      end else if (close_now) begin
        group_open   <= 1'b0;
        window_valid <= 1'b0;
      end

      if (hit_take) begin
        window_valid  <= 1'b1;
        window_region <= in_region;
        window_count  <= {1'b0, window_slot} + 5'd1;
        last_column   <= in_column;
        last_row      <= in_row;
        if (same_column) begin
          current_slots <= current_slots | slot_bit;
        end else if (next_column) begin
          previous_slots <= current_slots;
          current_slots  <= slot_bit;
        end else begin
          previous_slots <= '0;
          current_slots  <= slot_bit;
        end
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_window
    logic       row_clock;
    logic [8:0] row_q;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (hit_take & slot_bit[slot]),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_q <= in_row;
    end

    assign window_row[slot] = row_q;
  end

  // COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid   <= 1'b0;
      group_close <= 1'b0;
      queue_push  <= 1'b0;
    end else if (soft_reset) begin
      hit_valid   <= 1'b0;
      group_close <= 1'b0;
      queue_push  <= 1'b0;
    end else begin
      hit_valid   <= hit_take;
      group_close <= close_now;
      queue_push  <= close_now | begin_now | end_now;
    end
  end

  // The data fields load in every cycle, since they are read only with their valid bit.
  logic [SLOTS-1:0] hit_neighbours;     // previous-column slots next to the hit
  logic             hit_last;           // the last slot, in the hit's column, is next to it
  logic [3:0]       hit_slot;

  always_ff @(posedge clk) begin
    hit_region     <= in_region;
    hit_row        <= in_row;
    hit_column     <= in_column;
    hit_tot        <= in_tot;
    hit_neighbours <= compare_slots & row_near;
    hit_last       <= same_column & last_near;
    hit_slot       <= window_slot;
    hit_new_column <= ~same_column;
    hit_tag        <= open_tag;
    if (group_open) begin
      queue_data <= {EVENT_GROUP, 14'd0, open_tag, open_group};
    end else begin
      queue_data <= {is_begin ? EVENT_BEGIN : EVENT_END, in_data[31:8]};
    end
  end

  // LABELS
  // Labels are chosen as the command goes out, and the window keeps a copy of the region unit's. Hits
  // arrive in column order, so the slots next to a new hit carry at most two labels: those of the
  // lowest and highest matched slot of the previous column, or that of the last slot of its own
  // column. The smaller label is kept, which is the lowest slot of the joined cluster.
  logic             any_previous;
  logic [3:0]       low_label;
  logic [3:0]       high_label;
  logic [3:0]       last_label;
  logic [3:0]       first_label;
  logic [3:0]       second_label;
  logic             join_labels;
  logic [3:0]       drop_label;

  assign any_previous = |hit_neighbours;
  assign low_label    = window_label[lowest_set(hit_neighbours)];
  assign high_label   = window_label[highest_set(hit_neighbours)];
  assign last_label   = window_label[hit_slot - 4'd1];
  assign first_label  = hit_last ? last_label : low_label;
  assign second_label = any_previous ? high_label : first_label;
  assign join_labels  = any_previous | hit_last;
  assign drop_label   = (first_label < second_label) ? second_label : first_label;
  assign hit_label    = join_labels ? ((first_label < second_label) ? first_label : second_label) : hit_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit_relabel[slot] = (hit_slot == 4'(slot)) | (join_labels & (window_label[slot] == drop_label));
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_label
    logic       label_clock;
    logic [3:0] label_q;

    clock_gate u_label_gate (
      .clk         (clk),
      .enable      (hit_valid & hit_relabel[slot]),
      .test_enable (scan_en),
      .gated_clk   (label_clock)
    );

    always_ff @(posedge label_clock) begin
      label_q <= hit_label;
    end

    assign window_label[slot] = label_q;
  end

  // HITS PAST THE REGION LIMIT
  assign single_group  = in_group;
  assign single_column = in_data[24:15];
  assign single_row    = in_row;
  assign single_tot    = in_tot;

endmodule
