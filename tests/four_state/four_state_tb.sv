// Checks in four states that no control output of the chip is unknown once reset has acted.
`timescale 1ns / 1ps

module four_state_tb;

  localparam int LINKS = 6;
  localparam real CORE_PERIOD_NS = 8.316;
  localparam real LINK_PERIOD_NS = 24.95;
  localparam real SPI_PERIOD_NS = 100.0;
  localparam real RESET_NS = 200.0;
  localparam real RUN_NS = 8000.0;
  localparam logic [31:0] CHIP_ID = 32'h48435302;

  // PORTS
  logic              clk_core = 1'b0;
  logic              clk_link = 1'b0;
  logic              rst_n = 1'b1;
  logic              spi_sclk = 1'b0;
  logic              spi_cs_n = 1'b1;
  logic              spi_mosi = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [LINKS-1:0][3:0] link_data = '0;
  logic [LINKS-1:0]  link_strobe = '0;
  wire               spi_miso;
  wire  [11:0]       out_data;
  wire               out_valid;
  wire               out_clk;
  wire               out_busy;

  hcs_chip dut (
    .link0_data   (link_data[0]),
    .link0_strobe (link_strobe[0]),
    .link1_data   (link_data[1]),
    .link1_strobe (link_strobe[1]),
    .link2_data   (link_data[2]),
    .link2_strobe (link_strobe[2]),
    .link3_data   (link_data[3]),
    .link3_strobe (link_strobe[3]),
    .link4_data   (link_data[4]),
    .link4_strobe (link_strobe[4]),
    .link5_data   (link_data[5]),
    .link5_strobe (link_strobe[5]),
    .clk_core     (clk_core),
    .clk_link     (clk_link),
    .rst_n        (rst_n),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_clk      (out_clk),
    .out_busy     (out_busy)
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(LINK_PERIOD_NS / 2) clk_link = ~clk_link;
  end

  // OUTPUT CHECK
  // Some SPI registers and the idle BIST's gated registers are reset only by a falling edge of
  // rst_n, so the bench starts with rst_n high and checks from 1 ns after it falls.
  bit checking = 1'b0;
  int unknown_samples = 0;
  int valid_beats = 0;

  task automatic report_unknown(string name, logic [11:0] value);
    if (unknown_samples < 10) begin
      $display("%0.3f ns: %s is %b", $realtime, name, value);
    end
    unknown_samples++;
  endtask

  always #0.5 begin
    if (checking) begin
      if ($isunknown(out_valid)) report_unknown("out_valid", 12'(out_valid));
      if ($isunknown(out_busy)) report_unknown("out_busy", 12'(out_busy));
      if ($isunknown(out_clk)) report_unknown("out_clk", 12'(out_clk));
      if ($isunknown(spi_miso)) report_unknown("spi_miso", 12'(spi_miso));
      if (out_valid === 1'b1) begin
        if ($isunknown(out_data)) report_unknown("out_data", out_data);
      end
    end
  end

  always @(posedge out_clk) begin
    if (checking && out_valid === 1'b1) begin
      valid_beats++;
    end
  end

  // SPI READ
  // Mode 0: MOSI changes while SCLK is low, and MISO is sampled on the rising edge.
  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [47:0] frame;
    frame = {1'b1, address, 8'h00, 32'h0};
    data = '0;
    spi_cs_n = 1'b0;
    #(SPI_PERIOD_NS / 2);
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      spi_mosi = frame[bit_index];
      #(SPI_PERIOD_NS / 2);
      spi_sclk = 1'b1;
      if (bit_index < 32) begin
        data = {data[30:0], spi_miso};
      end
      #(SPI_PERIOD_NS / 2);
      spi_sclk = 1'b0;
    end
    #(SPI_PERIOD_NS / 2);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_PERIOD_NS);
  endtask

  // SEQUENCE
  logic [31:0] identifier;

  initial begin
    #20.0;
    rst_n = 1'b0;
    #1.0;
    checking = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    #(SPI_PERIOD_NS * 2);
    spi_read(7'h00, identifier);
    #(RUN_NS);

    if (identifier !== CHIP_ID) begin
      $error("ID read 0x%h, not 0x%h", identifier, CHIP_ID);
    end
    if (valid_beats == 0) begin
      $error("no output beat was sent, so out_data was never checked");
    end
    if (unknown_samples > 0) begin
      $error("FOUR STATE FAIL: %0d samples of unknown control outputs", unknown_samples);
    end else if (identifier === CHIP_ID && valid_beats > 0) begin
      $display("FOUR STATE PASS: no unknown control output in %0.0f ns from the fall of rst_n, %0d valid beats",
        $realtime - 21.0, valid_beats);
    end
    $finish;
  end

endmodule
