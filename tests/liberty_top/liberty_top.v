// Test top for the hand-off timing model, with the board driver on every input.
module liberty_top (
  clk_core,
  clk_link,
  link0_strobe,
  link1_strobe,
  link2_strobe,
  link3_strobe,
  link4_strobe,
  link5_strobe,
  rst_n,
  scan_en,
  spi_cs_n,
  spi_mosi,
  spi_sclk,
  test_mode,
  link0_data,
  link1_data,
  link2_data,
  link3_data,
  link4_data,
  link5_data,
  out_busy,
  out_clk,
  out_valid,
  spi_miso,
  out_data
);
  input clk_core;
  input clk_link;
  input link0_strobe;
  input link1_strobe;
  input link2_strobe;
  input link3_strobe;
  input link4_strobe;
  input link5_strobe;
  input rst_n;
  input scan_en;
  input spi_cs_n;
  input spi_mosi;
  input spi_sclk;
  input test_mode;
  input [3:0] link0_data;
  input [3:0] link1_data;
  input [3:0] link2_data;
  input [3:0] link3_data;
  input [3:0] link4_data;
  input [3:0] link5_data;
  output out_busy;
  output out_clk;
  output out_valid;
  output spi_miso;
  output [11:0] out_data;

  wire clk_core_pin;
  wire clk_link_pin;
  wire link0_strobe_pin;
  wire link1_strobe_pin;
  wire link2_strobe_pin;
  wire link3_strobe_pin;
  wire link4_strobe_pin;
  wire link5_strobe_pin;
  wire rst_n_pin;
  wire scan_en_pin;
  wire spi_cs_n_pin;
  wire spi_mosi_pin;
  wire spi_sclk_pin;
  wire test_mode_pin;
  wire [3:0] link0_data_pin;
  wire [3:0] link1_data_pin;
  wire [3:0] link2_data_pin;
  wire [3:0] link3_data_pin;
  wire [3:0] link4_data_pin;
  wire [3:0] link5_data_pin;

  // BOARD DRIVERS
  sg13g2_buf_4 drive_clk_core (.A(clk_core), .X(clk_core_pin));
  sg13g2_buf_4 drive_clk_link (.A(clk_link), .X(clk_link_pin));
  sg13g2_buf_4 drive_link0_strobe (.A(link0_strobe), .X(link0_strobe_pin));
  sg13g2_buf_4 drive_link1_strobe (.A(link1_strobe), .X(link1_strobe_pin));
  sg13g2_buf_4 drive_link2_strobe (.A(link2_strobe), .X(link2_strobe_pin));
  sg13g2_buf_4 drive_link3_strobe (.A(link3_strobe), .X(link3_strobe_pin));
  sg13g2_buf_4 drive_link4_strobe (.A(link4_strobe), .X(link4_strobe_pin));
  sg13g2_buf_4 drive_link5_strobe (.A(link5_strobe), .X(link5_strobe_pin));
  sg13g2_buf_4 drive_rst_n (.A(rst_n), .X(rst_n_pin));
  sg13g2_buf_4 drive_scan_en (.A(scan_en), .X(scan_en_pin));
  sg13g2_buf_4 drive_spi_cs_n (.A(spi_cs_n), .X(spi_cs_n_pin));
  sg13g2_buf_4 drive_spi_mosi (.A(spi_mosi), .X(spi_mosi_pin));
  sg13g2_buf_4 drive_spi_sclk (.A(spi_sclk), .X(spi_sclk_pin));
  sg13g2_buf_4 drive_test_mode (.A(test_mode), .X(test_mode_pin));
  sg13g2_buf_4 drive_link0_data_0 (.A(link0_data[0]), .X(link0_data_pin[0]));
  sg13g2_buf_4 drive_link0_data_1 (.A(link0_data[1]), .X(link0_data_pin[1]));
  sg13g2_buf_4 drive_link0_data_2 (.A(link0_data[2]), .X(link0_data_pin[2]));
  sg13g2_buf_4 drive_link0_data_3 (.A(link0_data[3]), .X(link0_data_pin[3]));
  sg13g2_buf_4 drive_link1_data_0 (.A(link1_data[0]), .X(link1_data_pin[0]));
  sg13g2_buf_4 drive_link1_data_1 (.A(link1_data[1]), .X(link1_data_pin[1]));
  sg13g2_buf_4 drive_link1_data_2 (.A(link1_data[2]), .X(link1_data_pin[2]));
  sg13g2_buf_4 drive_link1_data_3 (.A(link1_data[3]), .X(link1_data_pin[3]));
  sg13g2_buf_4 drive_link2_data_0 (.A(link2_data[0]), .X(link2_data_pin[0]));
  sg13g2_buf_4 drive_link2_data_1 (.A(link2_data[1]), .X(link2_data_pin[1]));
  sg13g2_buf_4 drive_link2_data_2 (.A(link2_data[2]), .X(link2_data_pin[2]));
  sg13g2_buf_4 drive_link2_data_3 (.A(link2_data[3]), .X(link2_data_pin[3]));
  sg13g2_buf_4 drive_link3_data_0 (.A(link3_data[0]), .X(link3_data_pin[0]));
  sg13g2_buf_4 drive_link3_data_1 (.A(link3_data[1]), .X(link3_data_pin[1]));
  sg13g2_buf_4 drive_link3_data_2 (.A(link3_data[2]), .X(link3_data_pin[2]));
  sg13g2_buf_4 drive_link3_data_3 (.A(link3_data[3]), .X(link3_data_pin[3]));
  sg13g2_buf_4 drive_link4_data_0 (.A(link4_data[0]), .X(link4_data_pin[0]));
  sg13g2_buf_4 drive_link4_data_1 (.A(link4_data[1]), .X(link4_data_pin[1]));
  sg13g2_buf_4 drive_link4_data_2 (.A(link4_data[2]), .X(link4_data_pin[2]));
  sg13g2_buf_4 drive_link4_data_3 (.A(link4_data[3]), .X(link4_data_pin[3]));
  sg13g2_buf_4 drive_link5_data_0 (.A(link5_data[0]), .X(link5_data_pin[0]));
  sg13g2_buf_4 drive_link5_data_1 (.A(link5_data[1]), .X(link5_data_pin[1]));
  sg13g2_buf_4 drive_link5_data_2 (.A(link5_data[2]), .X(link5_data_pin[2]));
  sg13g2_buf_4 drive_link5_data_3 (.A(link5_data[3]), .X(link5_data_pin[3]));

  // CHIP
  hcs_chip u_chip (
    .clk_core(clk_core_pin),
    .clk_link(clk_link_pin),
    .link0_strobe(link0_strobe_pin),
    .link1_strobe(link1_strobe_pin),
    .link2_strobe(link2_strobe_pin),
    .link3_strobe(link3_strobe_pin),
    .link4_strobe(link4_strobe_pin),
    .link5_strobe(link5_strobe_pin),
    .rst_n(rst_n_pin),
    .scan_en(scan_en_pin),
    .spi_cs_n(spi_cs_n_pin),
    .spi_mosi(spi_mosi_pin),
    .spi_sclk(spi_sclk_pin),
    .test_mode(test_mode_pin),
    .link0_data(link0_data_pin),
    .link1_data(link1_data_pin),
    .link2_data(link2_data_pin),
    .link3_data(link3_data_pin),
    .link4_data(link4_data_pin),
    .link5_data(link5_data_pin),
    .out_busy(out_busy),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .spi_miso(spi_miso),
    .out_data(out_data)
  );
endmodule
