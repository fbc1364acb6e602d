// Eight region units and the three-level merge tree that joins their clusters across region borders.
module cluster_tree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        scan_en,
  input  logic [95:0] thresholds,

  // SORTED STREAM
  input  logic        stream_valid,
  output logic        stream_ready,
  input  logic [1:0]  stream_kind,
  input  logic [31:0] stream_data,

  // CLUSTERS
  output logic        cluster_valid,
  input  logic        cluster_ready,
  output logic [1:0]  cluster_kind,
  output logic [35:0] cluster_data
);

  localparam int REGIONS     = 8;
  localparam int BORDERS     = REGIONS - 1;
  localparam int QUEUE_DEPTH = 2;

  // Node b of the tree joins across the border between regions b and b+1. Its subtree covers
  // span(b) regions on each side, so nodes 0, 2, 4 and 6 form the first level, 1 and 5 the second
  // and node 3 is the root.
  function automatic int span(input int border);
    span = (border + 1) & -(border + 1);
  endfunction

  function automatic logic covers(input int border, input int region);
    covers = (region > border - span(border)) && (region <= border + span(border));
  endfunction

  // FRONT END
  logic [REGIONS-1:0]   unit_ready;
  logic                 hit_valid;
  logic [2:0]           hit_region;
  logic [8:0]           hit_row;
  logic [6:0]           hit_column;
  logic [4:0]           hit_tot;
  logic [3:0]           hit_label;
  logic [15:0]          hit_relabel;
  logic                 hit_new_column;
  logic [2:0]           hit_tag;
  logic                 group_close;
  logic                 queue_push;
  logic [25:0]          queue_write_data;
  logic                 queue_full;
  logic                 single_valid;
  logic                 single_ready;
  logic [6:0]           single_group;
  logic [9:0]           single_column;
  logic [8:0]           single_row;
  logic [4:0]           single_tot;

  cluster_front u_cluster_front (
    .clk            (clk),
    .rst_n          (rst_n),
    .soft_reset     (soft_reset),
    .scan_en        (scan_en),
    .stream_valid   (stream_valid),
    .stream_ready   (stream_ready),
    .stream_kind    (stream_kind),
    .stream_data    (stream_data),
    .unit_ready     (unit_ready),
    .hit_valid      (hit_valid),
    .hit_region     (hit_region),
    .hit_row        (hit_row),
    .hit_column     (hit_column),
    .hit_tot        (hit_tot),
    .hit_label      (hit_label),
    .hit_relabel    (hit_relabel),
    .hit_new_column (hit_new_column),
    .hit_tag        (hit_tag),
    .group_close    (group_close),
    .queue_full     (queue_full),
    .queue_push     (queue_push),
    .queue_data     (queue_write_data),
    .single_valid   (single_valid),
    .single_ready   (single_ready),
    .single_group   (single_group),
    .single_column  (single_column),
    .single_row     (single_row),
    .single_tot     (single_tot)
  );

  // EVENT QUEUE
  logic        queue_valid;
  logic [25:0] queue_read_data;
  logic        queue_pop;

  sync_fifo #(
    .WIDTH (26),
    .DEPTH (QUEUE_DEPTH)
  ) u_event_queue (
    .scan_en     (scan_en),
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (soft_reset),
    .write_valid (queue_push),
    .write_data  (queue_write_data),
    .full        (queue_full),
    .read_valid  (queue_valid),
    .read_data   (queue_read_data),
    .read_pop    (queue_pop)
  );

  // COLLECTION SIGNALS
  logic                     join_request;
  logic                     join_needed;
  logic                     join_done;
  logic [2:0]               collect_tag;
  logic [6:0]               collect_label;
  logic                     collect_pull;
  logic                     consume_valid;
  logic [2:0]               consume_region;
  logic [3:0]               consume_slot;
  logic [3:0]               collect_read_slot;

  // REGION UNIT SIGNALS
  logic [REGIONS-1:0]       unit_relabel_valid;
  logic [REGIONS-1:0][6:0]  unit_relabel_from;
  logic [REGIONS-1:0][6:0]  unit_relabel_to;
  logic [REGIONS-1:0]       unit_active;
  logic [REGIONS-1:0][4:0]  unit_count;
  logic [REGIONS-1:0][4:0]  unit_left_count;
  logic [REGIONS-1:0][3:0]  unit_right_start;
  logic [REGIONS-1:0]       unit_right_present;
  logic [REGIONS-1:0]       unit_found;
  logic [REGIONS-1:0][3:0]  unit_found_slot;
  logic [REGIONS-1:0][3:0]  unit_read_slot;
  logic [REGIONS-1:0][8:0]  unit_row;
  logic [REGIONS-1:0][6:0]  unit_column;
  logic [REGIONS-1:0][4:0]  unit_tot;
  logic [REGIONS-1:0][6:0]  unit_label;

  // MERGE NODE SIGNALS
  logic [BORDERS-1:0]       node_border_active;
  logic [BORDERS-1:0]       node_done;
  logic [BORDERS-1:0]       node_walking;
  logic [BORDERS-1:0][3:0]  node_left_slot;
  logic [BORDERS-1:0][3:0]  node_right_slot;
  logic [BORDERS-1:0]       node_relabel_valid;
  logic [BORDERS-1:0][6:0]  node_relabel_from;
  logic [BORDERS-1:0][6:0]  node_relabel_to;

  // REGION UNITS
  for (genvar region = 0; region < REGIONS; region++) begin : gen_region
    region_unit #(
      .REGION (3'(region))
    ) u_region_unit (
      .clk            (clk),
      .rst_n          (rst_n),
      .soft_reset     (soft_reset),
      .scan_en        (scan_en),
      .hit_valid      (hit_valid & (hit_region == 3'(region))),
      .hit_row        (hit_row),
      .hit_column     (hit_column),
      .hit_tot        (hit_tot),
      .hit_label      (hit_label),
      .hit_relabel    (hit_relabel),
      .hit_new_column (hit_new_column),
      .hit_tag        (hit_tag),
      .group_close    (group_close),
      .ready          (unit_ready[region]),
      .relabel_valid  (unit_relabel_valid[region]),
      .relabel_from   (unit_relabel_from[region]),
      .relabel_to     (unit_relabel_to[region]),
      .active         (unit_active[region]),
      .count          (unit_count[region]),
      .left_count     (unit_left_count[region]),
      .right_start    (unit_right_start[region]),
      .right_present  (unit_right_present[region]),
      .collect_tag    (collect_tag),
      .collect_label  (collect_label),
      .collect_pull   (collect_pull),
      .consume_valid  (consume_valid & (consume_region == 3'(region))),
      .consume_slot   (consume_slot),
      .found          (unit_found[region]),
      .found_slot     (unit_found_slot[region]),
      .read_slot      (unit_read_slot[region]),
      .read_row       (unit_row[region]),
      .read_column    (unit_column[region]),
      .read_tot       (unit_tot[region]),
      .read_label     (unit_label[region])
    );
  end

  // RELABEL ROUTING
  // The levels of the tree take turns, so at most one node addresses a region unit at a time.
  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      unit_relabel_valid[region] = 1'b0;
      unit_relabel_from[region]  = '0;
      unit_relabel_to[region]    = '0;
      for (int border = 0; border < BORDERS; border++) begin
        if (covers(border, region) && node_relabel_valid[border]) begin
          unit_relabel_valid[region] = 1'b1;
          unit_relabel_from[region]  = node_relabel_from[border];
          unit_relabel_to[region]    = node_relabel_to[border];
        end
      end
    end
  end

  // READ PORT ROUTING
  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      unit_read_slot[region] = collect_read_slot;
      if (region > 0 && node_walking[region - 1]) begin
        unit_read_slot[region] = node_right_slot[region - 1];
      end
      if (region < BORDERS && node_walking[region]) begin
        unit_read_slot[region] = node_left_slot[region];
      end
    end
  end

  // MERGE TREE
  for (genvar border = 0; border < BORDERS; border++) begin : gen_merge
    logic children_done;

    if (span(border) == 1) begin : gen_leaf
      assign children_done = 1'b1;
    end else begin : gen_inner
      assign children_done = node_done[border - span(border) / 2] & node_done[border + span(border) / 2];
    end

    cluster_merge u_cluster_merge (
      .clk           (clk),
      .rst_n         (rst_n),
      .soft_reset    (soft_reset),
      .join_request  (join_request),
      .children_done (children_done),
      .border_active (node_border_active[border]),
      .done          (node_done[border]),
      .left_active   (unit_active[border]),
      .left_count    (unit_count[border]),
      .left_start    (unit_right_start[border]),
      .left_present  (unit_right_present[border]),
      .left_row      (unit_row[border]),
      .left_label    (unit_label[border]),
      .left_slot     (node_left_slot[border]),
      .right_active  (unit_active[border + 1]),
      .right_count   (unit_left_count[border + 1]),
      .right_row     (unit_row[border + 1]),
      .right_label   (unit_label[border + 1]),
      .right_slot    (node_right_slot[border]),
      .walking       (node_walking[border]),
      .relabel_valid (node_relabel_valid[border]),
      .relabel_from  (node_relabel_from[border]),
      .relabel_to    (node_relabel_to[border])
    );
  end

  // The outer columns of regions 0 and 7 meet no other region.
  logic unused_outer_columns;

  assign unused_outer_columns = ^{unit_count[REGIONS-1], unit_right_start[REGIONS-1], unit_right_present[REGIONS-1],
                                  unit_left_count[0]};

  assign join_needed = |node_border_active;
  assign join_done   = node_done[3];

  // COLLECTION
  cluster_collect u_cluster_collect (
    .clk             (clk),
    .rst_n           (rst_n),
    .soft_reset      (soft_reset),
    .scan_en         (scan_en),
    .thresholds      (thresholds),
    .queue_valid     (queue_valid),
    .queue_data      (queue_read_data),
    .queue_pop       (queue_pop),
    .single_valid    (single_valid),
    .single_ready    (single_ready),
    .single_group    (single_group),
    .single_column   (single_column),
    .single_row      (single_row),
    .single_tot      (single_tot),
    .join_request    (join_request),
    .join_needed     (join_needed),
    .join_done       (join_done),
    .collect_tag     (collect_tag),
    .collect_label   (collect_label),
    .collect_pull    (collect_pull),
    .unit_found      (unit_found),
    .unit_found_slot (unit_found_slot),
    .consume_valid   (consume_valid),
    .consume_region  (consume_region),
    .consume_slot    (consume_slot),
    .read_slot       (collect_read_slot),
    .unit_row        (unit_row),
    .unit_column     (unit_column),
    .unit_tot        (unit_tot),
    .cluster_valid   (cluster_valid),
    .cluster_ready   (cluster_ready),
    .cluster_kind    (cluster_kind),
    .cluster_data    (cluster_data)
  );

endmodule
