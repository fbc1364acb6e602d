// Labels the hits of one 128-column region and holds them until the group is collected.
module region_unit #(
  parameter logic [2:0] REGION = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        scan_en,

  // HITS FROM THE FRONT END
  input  logic        hit_valid,
  input  logic [8:0]  hit_row,
  input  logic [6:0]  hit_column,       // column within the region
  input  logic [4:0]  hit_tot,
  input  logic [3:0]  hit_label,        // label of the new slot
  input  logic [15:0] hit_relabel,      // slots that take hit_label, the new one among them
  input  logic        hit_new_column,
  input  logic [2:0]  hit_tag,
  input  logic        group_close,
  output logic        ready,

  // JOIN ACROSS BORDERS
  input  logic        relabel_valid,
  input  logic [6:0]  relabel_from,
  input  logic [6:0]  relabel_to,
  output logic        active,
  output logic [4:0]  count,
  output logic [4:0]  left_count,       // slots on column 0, which come first
  output logic [3:0]  right_start,      // first slot of the last column
  output logic        right_present,    // the last column is column 127

  // COLLECTION
  input  logic [2:0]  collect_tag,
  input  logic [6:0]  collect_label,
  input  logic        collect_pull,
  input  logic        consume_valid,
  input  logic [3:0]  consume_slot,
  output logic        found,
  output logic [3:0]  found_slot,

  // READ PORT
  input  logic [3:0]  read_slot,
  output logic [8:0]  read_row,
  output logic [6:0]  read_column,
  output logic [4:0]  read_tot,
  output logic [6:0]  read_label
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

  // GROUP STATE
  logic [4:0]       slot_count;
  logic             closed;
  logic [2:0]       group_tag;
  logic [SLOTS-1:0] live;
  logic [4:0]       first_column_count;
  logic [3:0]       last_column_start;
  logic             last_column_edge;
  logic             free;

  // SLOT STORAGE
  logic [8:0]       slot_row    [SLOTS];
  logic [6:0]       slot_column [SLOTS];
  logic [4:0]       slot_tot    [SLOTS];
  logic [6:0]       slot_label  [SLOTS];
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] slot_consume;
  logic [SLOTS-1:0] label_write;

  // LABEL UPDATE
  // The front end keeps a copy of the labels of the open group and names the slots that a new hit
  // relabels. The comparator of each slot serves the border join and the collection.
  logic [6:0] compare_label;
  logic [6:0] write_label;
  logic       border_relabel;

  assign compare_label  = relabel_valid ? relabel_from : collect_label;
  assign write_label    = closed ? relabel_to : {REGION, hit_label};
  assign border_relabel = active & relabel_valid;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_write[slot]   = hit_valid & (slot_count == 5'(slot));
      slot_match[slot]   = slot_label[slot] == compare_label;
      slot_consume[slot] = consume_valid & (consume_slot == 4'(slot));
      label_write[slot]  = (hit_valid & hit_relabel[slot]) | (live[slot] & slot_match[slot] & border_relabel);
    end
  end

  assign free = closed & ~|live;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count         <= '0;
      closed             <= 1'b0;
      group_tag          <= '0;
      live               <= '0;
      first_column_count <= '0;
      last_column_start  <= '0;
      last_column_edge   <= 1'b0;
    end else if (soft_reset) begin
      slot_count         <= '0;
      closed             <= 1'b0;
      group_tag          <= '0;
      live               <= '0;
      first_column_count <= '0;
      last_column_start  <= '0;
      last_column_edge   <= 1'b0;
    end else begin
      live <= slot_write | (live & ~slot_consume);

      if (free) begin
        slot_count         <= '0;
        closed             <= 1'b0;
        first_column_count <= '0;
      end else begin
        if (hit_valid) begin
          slot_count <= slot_count + 5'd1;
        end
        if (group_close && slot_count != 5'd0) begin
          closed <= 1'b1;
        end
        if (hit_valid && hit_column == 7'd0) begin
          first_column_count <= first_column_count + 5'd1;
        end
      end

      if (hit_valid && slot_count == 5'd0) begin
        group_tag <= hit_tag;
      end
      if (hit_valid && hit_new_column) begin
        last_column_start <= slot_count[3:0];
      end
      if (hit_valid) begin
        last_column_edge <= hit_column == 7'd127;
      end
    end
  end

  // SLOTS
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic       data_clock;
    logic       label_clock;
    logic [8:0] row_q;
    logic [6:0] column_q;
    logic [4:0] tot_q;
    logic [6:0] label_q;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (slot_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    clock_gate u_label_gate (
      .clk         (clk),
      .enable      (label_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (label_clock)
    );

    always_ff @(posedge data_clock) begin
      row_q    <= hit_row;
      column_q <= hit_column;
      tot_q    <= hit_tot;
    end

    always_ff @(posedge label_clock) begin
      label_q <= write_label;
    end

    assign slot_row[slot]    = row_q;
    assign slot_column[slot] = column_q;
    assign slot_tot[slot]    = tot_q;
    assign slot_label[slot]  = label_q;
  end

  // STATUS
  // A close still in the command register already counts, or a hit of the next group could slip in.
  assign ready         = ~closed & ~(group_close & (slot_count != 5'd0));
  assign active        = closed & (group_tag == collect_tag);
  assign count         = slot_count;
  assign left_count    = first_column_count;
  assign right_start   = last_column_start;
  assign right_present = last_column_edge;

  // COLLECTION
  logic [SLOTS-1:0] collect_select;

  assign collect_select = collect_pull ? (live & slot_match) : live;
  assign found          = active & |collect_select;
  assign found_slot     = lowest_set(collect_select);

  // READ PORT
  assign read_row    = slot_row[read_slot];
  assign read_column = slot_column[read_slot];
  assign read_tot    = slot_tot[read_slot];
  assign read_label  = slot_label[read_slot];

endmodule
