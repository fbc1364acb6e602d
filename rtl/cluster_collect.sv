// Collects each closed group's clusters from the region units and sends them with the frame tokens.
module cluster_collect (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            soft_reset,
  input  logic            scan_en,
  input  logic [95:0]     thresholds,

  // EVENT QUEUE
  input  logic            queue_valid,
  input  logic [25:0]     queue_data,
  output logic            queue_pop,

  // HITS PAST THE REGION LIMIT
  input  logic            single_valid,
  output logic            single_ready,
  input  logic [6:0]      single_group,
  input  logic [9:0]      single_column,
  input  logic [8:0]      single_row,
  input  logic [4:0]      single_tot,

  // JOIN ACROSS BORDERS
  output logic            join_request,
  input  logic            join_needed,
  input  logic            join_done,

  // REGION UNITS
  output logic [2:0]      collect_tag,
  output logic [6:0]      collect_label,
  output logic            collect_pull,
  input  logic [7:0]      unit_found,
  input  logic [7:0][3:0] unit_found_slot,
  output logic            consume_valid,
  output logic [2:0]      consume_region,
  output logic [3:0]      consume_slot,
  output logic [3:0]      read_slot,
  input  logic [7:0][8:0] unit_row,
  input  logic [7:0][6:0] unit_column,
  input  logic [7:0][4:0] unit_tot,

  // CLUSTERS
  output logic            cluster_valid,
  input  logic            cluster_ready,
  output logic [1:0]      cluster_kind,
  output logic [35:0]     cluster_data
);

  localparam logic [1:0] EVENT_GROUP = 2'd1;
  localparam logic [1:0] EVENT_BEGIN = 2'd2;

  localparam logic [1:0] KIND_CLUSTER = 2'd0;
  localparam logic [1:0] KIND_BEGIN   = 2'd1;
  localparam logic [1:0] KIND_END     = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    JOIN,
    PICK,
    PULL
  } state_t;

  state_t     state;
  logic [6:0] group;                   // {fine_ts, link} of the group being collected

  // REGION CHOICE
  logic       any_found;
  logic [2:0] found_region;

  always_comb begin
    found_region = '0;
    for (int region = 7; region >= 0; region--) begin
      if (unit_found[region]) begin
        found_region = 3'(region);
      end
    end
  end

  assign any_found = |unit_found;

  // PULL PIPELINE
  // The first stage picks a slot and clears its live bit, the second reads it and adds it up. A
  // cluster is pulled region by region and slot by slot, which is stream order, so a later hit
  // replaces the seed only with a larger ToT.
  logic       token_valid;
  logic       token_end;
  logic [2:0] token_region;
  logic [3:0] token_slot;
  logic       output_free;
  logic       token_retire;
  logic       token_accept;
  logic       issue_hit;
  logic       issue_end;

  assign output_free  = ~cluster_valid | cluster_ready;
  assign token_retire = token_valid & (~token_end | output_free);
  assign token_accept = ~token_valid | token_retire;
  assign issue_hit    = (state == PULL) & token_accept & any_found;
  assign issue_end    = (state == PULL) & token_accept & ~any_found;

  assign collect_pull   = state == PULL;
  assign consume_valid  = issue_hit;
  assign consume_region = found_region;
  assign consume_slot   = unit_found_slot[found_region];
  assign read_slot      = token_slot;

  // EVENTS
  logic event_group;
  logic event_frame;
  logic load_frame;
  logic load_single;
  logic load_cluster;

  assign event_group  = queue_data[25:24] == EVENT_GROUP;
  assign event_frame  = ~event_group;
  assign queue_pop    = (state == IDLE) & ~token_valid & queue_valid & (event_group | output_free);
  assign load_frame   = queue_pop & event_frame;
  assign single_ready = (state == IDLE) & ~token_valid & ~queue_valid & output_free;
  assign load_single  = single_valid & single_ready;
  assign load_cluster = token_valid & token_end & output_free;
  assign join_request = state == JOIN;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      group         <= '0;
      collect_tag   <= '0;
      collect_label <= '0;
      token_valid   <= 1'b0;
      token_end     <= 1'b0;
      token_region  <= '0;
      token_slot    <= '0;
    end else if (soft_reset) begin
      state         <= IDLE;
      group         <= '0;
      collect_tag   <= '0;
      collect_label <= '0;
      token_valid   <= 1'b0;
      token_end     <= 1'b0;
      token_region  <= '0;
      token_slot    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (queue_pop && event_group) begin
            collect_tag <= queue_data[9:7];
            group       <= queue_data[6:0];
            state       <= JOIN;
          end
        end
        JOIN: begin
          if (!join_needed || join_done) begin
            state <= PICK;
          end
        end
        PICK: begin
          if (any_found) begin
            collect_label <= {found_region, unit_found_slot[found_region]};
            state         <= PULL;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (issue_end) begin
            state <= PICK;
          end
        end
      endcase

      if (issue_hit || issue_end) begin
        token_valid  <= 1'b1;
        token_end    <= issue_end;
        token_region <= found_region;
        token_slot   <= unit_found_slot[found_region];
      end else if (token_retire) begin
        token_valid <= 1'b0;
      end
    end
  end

  // ACCUMULATOR
  logic [7:0] sum_size;
  logic [11:0] sum_tot;
  logic [4:0] seed_tot;
  logic [9:0] seed_column;
  logic [8:0] seed_row;
  logic       sum_empty;
  logic [8:0] hit_row;
  logic [9:0] hit_column;
  logic [4:0] hit_tot;
  logic       add_hit;

  assign hit_row    = unit_row[token_region];
  assign hit_column = {token_region, unit_column[token_region]};
  assign hit_tot    = unit_tot[token_region];
  assign add_hit    = token_valid & ~token_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_empty <= 1'b1;
    end else if (soft_reset) begin
      sum_empty <= 1'b1;
    end else if (add_hit) begin
      sum_empty <= 1'b0;
    end else if (load_cluster) begin
      sum_empty <= 1'b1;
    end
  end

  logic sum_clock;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (add_hit),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_size <= sum_empty ? 8'd1 : sum_size + 8'd1;
    sum_tot  <= sum_empty ? {7'd0, hit_tot} : sum_tot + {7'd0, hit_tot};
    if (sum_empty || hit_tot > seed_tot) begin
      seed_tot    <= hit_tot;
      seed_column <= hit_column;
      seed_row    <= hit_row;
    end
  end

  // TOT CLASS
  // At most 128 hits of ToT 31 reach one cluster, so the 12-bit sum cannot overflow.
  logic [11:0] class_sum;
  logic [3:0]  tot_class;
  logic [5:0]  word_size;

  assign class_sum = token_valid ? sum_tot : {7'd0, single_tot};
  assign word_size = (sum_size > 8'd63) ? 6'd63 : sum_size[5:0];

  always_comb begin
    tot_class = '0;
    for (int threshold = 0; threshold < 8; threshold++) begin
      if (class_sum >= thresholds[12*threshold +: 12]) begin
        tot_class = tot_class + 4'd1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_valid <= 1'b0;
    end else if (soft_reset) begin
      cluster_valid <= 1'b0;
    end else if (load_frame || load_single || load_cluster) begin
      cluster_valid <= 1'b1;
    end else if (cluster_ready) begin
      cluster_valid <= 1'b0;
    end
  end

  logic word_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load_frame | load_single | load_cluster),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (load_frame) begin
      cluster_kind <= (queue_data[25:24] == EVENT_BEGIN) ? KIND_BEGIN : KIND_END;
      cluster_data <= {4'd0, queue_data[23:0], 8'd0};
    end else if (load_single) begin
      cluster_kind <= KIND_CLUSTER;
      cluster_data <= {single_group[2:0], single_group[6:3], single_column, single_row, 6'd1, tot_class};
    end else begin
      cluster_kind <= KIND_CLUSTER;
      cluster_data <= {group[2:0], group[6:3], seed_column, seed_row, word_size, tot_class};
    end
  end

endmodule
