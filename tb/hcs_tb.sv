// Self-checking top-level testbench of the readout chip.
`timescale 1ns/1ps

module hcs_tb;

  import hcs_model_pkg::LINKS;
  import hcs_tests_pkg::*;

  hcs_pins pins ();

  // The output pads drive nets, which the pins then follow.
  wire         spi_miso;
  wire  [11:0] out_data;
  wire         out_valid;
  wire         out_clk;
  wire         out_busy;

  assign pins.spi_miso = spi_miso;
  assign pins.out_data = out_data;
  assign pins.out_valid = out_valid;
  assign pins.out_clk = out_clk;
  assign pins.out_busy = out_busy;

  hcs_chip dut (
    .link0_data   (pins.link_data[0]),
    .link0_strobe (pins.link_strobe[0]),
    .link1_data   (pins.link_data[1]),
    .link1_strobe (pins.link_strobe[1]),
    .link2_data   (pins.link_data[2]),
    .link2_strobe (pins.link_strobe[2]),
    .link3_data   (pins.link_data[3]),
    .link3_strobe (pins.link_strobe[3]),
    .link4_data   (pins.link_data[4]),
    .link4_strobe (pins.link_strobe[4]),
    .link5_data   (pins.link_data[5]),
    .link5_strobe (pins.link_strobe[5]),
    .clk_core     (pins.clk_core),
    .clk_link     (pins.clk_link),
    .rst_n        (pins.rst_n),
    .spi_sclk     (pins.spi_sclk),
    .spi_cs_n     (pins.spi_cs_n),
    .spi_mosi     (pins.spi_mosi),
    .spi_miso     (spi_miso),
    .scan_en      (pins.scan_en),
    .test_mode    (pins.test_mode),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_clk      (out_clk),
    .out_busy     (out_busy)
  );

  hcs_tests bench;

  // CLOCKS
  initial begin
    #1.3;
    forever begin
      #(bench.core_period / 2.0);
      if (pins.clk_core || !bench.core_clock_held) pins.clk_core = ~pins.clk_core;
    end
  end

  initial begin
    #3.7;
    forever #(bench.link_period / 2.0) pins.clk_link = ~pins.clk_link;
  end

  // OUTPUT BUS TIMING
  // Beats may change only on the core edge on which out_clk falls. Sampled at
  // each core edge, a change of the bus and a fall of out_clk that are seen
  // now both happened at the previous edge.
  property bus_changes_on_out_clk_fall;
    @(posedge pins.clk_core) disable iff (!pins.rst_n || bench.bus_check_off)
      $changed({out_valid, out_data}) |-> $fell(out_clk);
  endproperty

  bus_timing: assert property (bus_changes_on_out_clk_fall)
    else bench.fail($sformatf("out_valid %b, out_data %h changed on a core edge on which out_clk did not fall",
                              out_valid, out_data));

  // PIN LEVELS FROM THE BENCH
  task automatic copy_levels();
    forever begin
      pins.rst_n = bench.rst_n_level;
      pins.spi_sclk = bench.spi_sclk_level;
      pins.spi_cs_n = bench.spi_cs_n_level;
      pins.spi_mosi = bench.spi_mosi_level;
      pins.test_mode = bench.test_mode_level;
      for (int l = 0; l < LINKS; l++) begin
        pins.link_data[l] = bench.link_data_level[l];
        pins.link_strobe[l] = bench.link_strobe_level[l];
      end
      @(bench.levels_changed);
    end
  endtask

  initial begin
    bench = new(pins);
    fork
      copy_levels();
    join_none
    bench.start();
    bench.run();
  end

endmodule
