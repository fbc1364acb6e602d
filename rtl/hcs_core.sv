// Core of the readout chip: link front ends, frame banks, sorter, clusterer and control.
module hcs_core #(
  parameter int SORT_WIDTH = 4
) (
  input  logic [3:0]  link0_data,
  input  logic        link0_strobe,
  input  logic [3:0]  link1_data,
  input  logic        link1_strobe,
  input  logic [3:0]  link2_data,
  input  logic        link2_strobe,
  input  logic [3:0]  link3_data,
  input  logic        link3_strobe,
  input  logic [3:0]  link4_data,
  input  logic        link4_strobe,
  input  logic [3:0]  link5_data,
  input  logic        link5_strobe,
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [11:0] out_data,
  output logic        out_valid,
  output logic        out_clk,
  output logic        out_busy
);

  localparam int LINKS = 6;
  localparam int BANKS = 8;
  localparam int MACROS = 10;

  // CLOCKS AND RESETS
  logic clk_link_muxed;
  logic clk_spi;
  logic rst_core_n;
  logic rst_link_n;
  logic out_phase;

  clk_rst u_clk_rst (
    .clk_core    (clk_core),
    .clk_link_in (clk_link),
    .spi_sclk_in (spi_sclk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clk_link    (clk_link_muxed),
    .clk_spi     (clk_spi),
    .rst_core_n  (rst_core_n),
    .rst_link_n  (rst_link_n),
    .out_clk     (out_clk),
    .out_phase   (out_phase)
  );

  // REGISTER FILE OUTPUTS
  logic [LINKS-1:0] link_enable;
  logic             core_reset;
  logic             link_reset;
  logic [2:0]       late_window;
  logic [9:0]       hit_limit;
  logic [4:0]       tot_min;
  logic [7:0]       bx_offset;
  logic             bx_load_toggle;
  logic [95:0]      tot_class_thresholds;
  logic             bist_start;
  logic [MACROS-1:0] bist_invert;

  // LINK FRONT ENDS
  logic [LINKS-1:0][3:0]  link_data;
  logic [LINKS-1:0]  link_strobe;
  logic [7:0]        frame_stamp;
  logic [7:0]        frame_core;
  logic [LINKS-1:0]  rx_valid;
  logic [LINKS-1:0][39:0] rx_hit;
  logic [LINKS-1:0]  framing_toggle;
  logic [LINKS-1:0]  skipped_toggle;
  logic [LINKS-1:0]  overflow_toggle;
  logic [LINKS-1:0]  head_valid;
  logic [LINKS-1:0][39:0] head_hit;
  logic [LINKS-1:0]  head_pop;
  logic [LINKS-1:0][3:0]  fifo_level;
  logic [LINKS-1:0]  flushed_pulse;
  logic              flush_request;

  assign link_data[0] = link0_data;
  assign link_data[1] = link1_data;
  assign link_data[2] = link2_data;
  assign link_data[3] = link3_data;
  assign link_data[4] = link4_data;
  assign link_data[5] = link5_data;
  assign link_strobe  = {link5_strobe, link4_strobe, link3_strobe, link2_strobe, link1_strobe, link0_strobe};

  assign flush_request = core_reset | link_reset;

  frame_timer u_frame_timer (
    .clk_link       (clk_link_muxed),
    .rst_link_n     (rst_link_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .load_toggle    (bx_load_toggle),
    .offset         (bx_offset),
    .frame_stamp    (frame_stamp),
    .frame_core     (frame_core)
  );

  for (genvar link = 0; link < LINKS; link++) begin : gen_link
    link_rx u_link_rx (
      .clk             (clk_link_muxed),
      .rst_n           (rst_link_n),
      .enable_async    (link_enable[link]),
      .reset_async     (link_reset),
      .data            (link_data[link]),
      .strobe          (link_strobe[link]),
      .frame_stamp     (frame_stamp),
      .hit_valid       (rx_valid[link]),
      .hit             (rx_hit[link]),
      .framing_toggle  (framing_toggle[link]),
      .skipped_toggle  (skipped_toggle[link])
    );

    link_fifo u_link_fifo (
      .scan_en         (scan_en),
      .write_clk       (clk_link_muxed),
      .write_rst_n     (rst_link_n),
      .write_valid     (rx_valid[link]),
      .write_data      (rx_hit[link]),
      .overflow_toggle (overflow_toggle[link]),
      .read_clk        (clk_core),
      .read_rst_n      (rst_core_n),
      .flush_request   (flush_request),
      .read_valid      (head_valid[link]),
      .read_data       (head_hit[link]),
      .read_pop        (head_pop[link]),
      .read_level      (fifo_level[link]),
      .flushed_pulse   (flushed_pulse[link])
    );
  end

  // BUSY FLAG
  logic busy_next;

  always_comb begin
    busy_next = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      busy_next = busy_next | (fifo_level[link] >= 4'd6);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_busy <= 1'b0;
    end else begin
      out_busy <= busy_next;
    end
  end

  // HIT ROUTER
  logic [BANKS-1:0] bank_write_enable;
  logic [8:0]       bank_write_address;
  logic [31:0]      bank_write_data;
  logic             drain_active;
  logic [2:0]       drain_bank;
  logic [9:0]       drain_read_count;
  logic             drain_finish;
  logic             close_valid;
  logic             close_ready;
  logic [7:0]       close_frame;
  logic [9:0]       close_count;
  logic [5:0]       close_truncated;
  logic [LINKS-1:0] hit_pulse;
  logic [LINKS-1:0] late_pulse;
  logic [LINKS-1:0] truncated_pulse;
  logic [LINKS-1:0] low_tot_pulse;

  hit_router u_hit_router (
    .scan_en            (scan_en),
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .soft_reset         (core_reset),
    .late_window        (late_window),
    .hit_limit          (hit_limit),
    .tot_min            (tot_min),
    .frame_core         (frame_core),
    .head_valid         (head_valid),
    .head_hit           (head_hit),
    .head_pop           (head_pop),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .drain_active       (drain_active),
    .drain_bank         (drain_bank),
    .drain_read_count   (drain_read_count),
    .drain_finish       (drain_finish),
    .close_valid        (close_valid),
    .close_ready        (close_ready),
    .close_frame        (close_frame),
    .close_count        (close_count),
    .close_truncated    (close_truncated),
    .hit_pulse          (hit_pulse),
    .late_pulse         (late_pulse),
    .truncated_pulse    (truncated_pulse),
    .low_tot_pulse      (low_tot_pulse)
  );

  // MEMORY BIST
  logic        bist_en;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic [8:0]  bist_a_addr;
  logic [31:0] bist_a_din;
  logic        bist_b_men;
  logic        bist_b_ren;
  logic [8:0]  bist_b_addr;
  logic [MACROS-1:0][31:0] macro_read_data;
  logic        bist_busy;
  logic        bist_done;
  logic [MACROS-1:0] bist_fail;

  mbist u_mbist (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .start       (bist_start),
    .invert      (bist_invert),
    .read_data   (macro_read_data),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din),
    .bist_b_men  (bist_b_men),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr)
  );

  // FRAME BANKS
  logic [BANKS-1:0] bank_read_enable;
  logic [8:0]       bank_read_address;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    frame_bank u_frame_bank (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address),
      .write_data    (bank_write_data),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address),
      .read_data     (macro_read_data[bank]),
      .bist_en       (bist_en),
      .bist_a_men    (bist_a_men),
      .bist_a_wen    (bist_a_wen),
      .bist_a_addr   (bist_a_addr),
      .bist_a_din    (bist_a_din),
      .bist_b_men    (bist_b_men),
      .bist_b_ren    (bist_b_ren),
      .bist_b_addr   (bist_b_addr)
    );
  end

  // RUN FORMER
  logic        former_write_enable;
  logic [8:0]  former_write_address;
  logic [31:0] former_write_data;
  logic        former_stall;
  logic        store_release;
  logic [9:0]  store_release_count;
  logic        run_valid;
  logic        run_ready;
  logic [7:0]  run_frame;
  logic [5:0]  run_truncated;
  logic [9:0]  run_count;
  logic [8:0]  run_base;

  run_former #(
    .SORT_WIDTH (SORT_WIDTH)
  ) u_run_former (
    .scan_en             (scan_en),
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .soft_reset          (core_reset),
    .close_valid         (close_valid),
    .close_ready         (close_ready),
    .close_frame         (close_frame),
    .close_count         (close_count),
    .close_truncated     (close_truncated),
    .bank_read_enable    (bank_read_enable),
    .bank_read_address   (bank_read_address),
    .bank_read_data      (macro_read_data[BANKS-1:0]),
    .drain_active        (drain_active),
    .drain_bank          (drain_bank),
    .drain_read_count    (drain_read_count),
    .drain_finish        (drain_finish),
    .store_write_enable  (former_write_enable),
    .store_write_address (former_write_address),
    .store_write_data    (former_write_data),
    .store_stall         (former_stall),
    .store_release       (store_release),
    .store_release_count (store_release_count),
    .run_valid           (run_valid),
    .run_ready           (run_ready),
    .run_frame           (run_frame),
    .run_truncated       (run_truncated),
    .run_count           (run_count),
    .run_base            (run_base)
  );

  // MERGE ENGINE AND SORT BUFFERS
  logic [1:0]  sort_write_enable;
  logic [1:0][8:0]  sort_write_address;
  logic [1:0][31:0] sort_write_data;
  logic [1:0]  sort_read_enable;
  logic [1:0][8:0]  sort_read_address;
  logic        stream_valid;
  logic        stream_ready;
  logic [1:0]  stream_kind;
  logic [31:0] stream_data;

  merge_engine #(
    .SORT_WIDTH (SORT_WIDTH)
  ) u_merge_engine (
    .scan_en              (scan_en),
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .soft_reset           (core_reset),
    .run_valid            (run_valid),
    .run_ready            (run_ready),
    .run_frame            (run_frame),
    .run_truncated        (run_truncated),
    .run_count            (run_count),
    .run_base             (run_base),
    .former_write_enable  (former_write_enable),
    .former_write_address (former_write_address),
    .former_write_data    (former_write_data),
    .former_stall         (former_stall),
    .store_release        (store_release),
    .store_release_count  (store_release_count),
    .buffer_write_enable  (sort_write_enable),
    .buffer_write_address (sort_write_address),
    .buffer_write_data    (sort_write_data),
    .buffer_read_enable   (sort_read_enable),
    .buffer_read_address  (sort_read_address),
    .buffer_read_data     (macro_read_data[BANKS+1:BANKS]),
    .stream_valid         (stream_valid),
    .stream_ready         (stream_ready),
    .stream_kind          (stream_kind),
    .stream_data          (stream_data)
  );

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_sort_buffer
    sort_buffer u_sort_buffer (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .write_enable  (sort_write_enable[buffer]),
      .write_address (sort_write_address[buffer]),
      .write_data    (sort_write_data[buffer]),
      .read_enable   (sort_read_enable[buffer]),
      .read_address  (sort_read_address[buffer]),
      .read_data     (macro_read_data[BANKS+buffer]),
      .bist_en       (bist_en),
      .bist_a_men    (bist_a_men),
      .bist_a_wen    (bist_a_wen),
      .bist_a_addr   (bist_a_addr),
      .bist_a_din    (bist_a_din),
      .bist_b_men    (bist_b_men),
      .bist_b_ren    (bist_b_ren),
      .bist_b_addr   (bist_b_addr)
    );
  end

  // CLUSTERING
  logic        cluster_valid;
  logic        cluster_ready;
  logic [1:0]  cluster_kind;
  logic [35:0] cluster_data;

  logic        sorted_valid;
  logic        sorted_ready;
  logic [1:0]  sorted_kind;
  logic [31:0] sorted_data;
  logic        sorted_full;

  sync_fifo #(
    .WIDTH (34),
    .DEPTH (16)
  ) u_sorted_fifo (
    .scan_en     (scan_en),
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clear       (core_reset),
    .write_valid (stream_valid),
    .write_data  ({stream_kind, stream_data}),
    .full        (sorted_full),
    .read_valid  (sorted_valid),
    .read_data   ({sorted_kind, sorted_data}),
    .read_pop    (sorted_ready)
  );

  assign stream_ready = ~sorted_full;

  cluster_tree u_cluster_tree (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .soft_reset    (core_reset),
    .scan_en       (scan_en),
    .thresholds    (tot_class_thresholds),
    .stream_valid  (sorted_valid),
    .stream_ready  (sorted_ready),
    .stream_kind   (sorted_kind),
    .stream_data   (sorted_data),
    .cluster_valid (cluster_valid),
    .cluster_ready (cluster_ready),
    .cluster_kind  (cluster_kind),
    .cluster_data  (cluster_data)
  );

  // OUTPUT FRAMER
  logic frame_sent_pulse;
  logic cluster_sent_pulse;

  out_framer u_out_framer (
    .scan_en            (scan_en),
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .soft_reset         (core_reset),
    .out_phase          (out_phase),
    .cluster_valid      (cluster_valid),
    .cluster_ready      (cluster_ready),
    .cluster_kind       (cluster_kind),
    .cluster_data       (cluster_data),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .frame_sent_pulse   (frame_sent_pulse),
    .cluster_sent_pulse (cluster_sent_pulse)
  );

  // SPI AND REGISTERS
  logic        spi_request_toggle;
  logic        spi_request_write;
  logic [6:0]  spi_request_address;
  logic [31:0] spi_request_data;
  logic        spi_answer_toggle;
  logic [31:0] spi_answer_data;

  spi_slave u_spi_slave (
    .clk             (clk_spi),
    .rst_n           (rst_n),
    .cs_n            (spi_cs_n),
    .mosi            (spi_mosi),
    .miso            (spi_miso),
    .request_toggle  (spi_request_toggle),
    .request_write   (spi_request_write),
    .request_address (spi_request_address),
    .request_data    (spi_request_data),
    .answer_toggle   (spi_answer_toggle),
    .answer_data     (spi_answer_data)
  );

  csr u_csr (
    .scan_en              (scan_en),
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .request_toggle       (spi_request_toggle),
    .request_write        (spi_request_write),
    .request_address      (spi_request_address),
    .request_data         (spi_request_data),
    .answer_toggle        (spi_answer_toggle),
    .answer_data          (spi_answer_data),
    .link_enable          (link_enable),
    .core_reset           (core_reset),
    .link_reset           (link_reset),
    .late_window          (late_window),
    .hit_limit            (hit_limit),
    .tot_min              (tot_min),
    .bx_offset            (bx_offset),
    .bx_load_toggle       (bx_load_toggle),
    .tot_class_thresholds (tot_class_thresholds),
    .bist_start           (bist_start),
    .bist_invert          (bist_invert),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .hit_pulse            (hit_pulse),
    .late_pulse           (late_pulse),
    .truncated_pulse      (truncated_pulse),
    .low_tot_pulse        (low_tot_pulse),
    .flushed_pulse        (flushed_pulse),
    .framing_toggle       (framing_toggle),
    .skipped_toggle       (skipped_toggle),
    .overflow_toggle      (overflow_toggle),
    .frame_sent_pulse     (frame_sent_pulse),
    .cluster_sent_pulse   (cluster_sent_pulse)
  );

endmodule
