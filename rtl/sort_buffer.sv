// Sort buffer with the capture register at its read pins.
module sort_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // WRITE
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  // READ
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,

  // BIST
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [8:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_addr
);

  // The merge loop drives the pins from its own registers, so there is no input stage here.
  logic [31:0] macro_dout;
  logic        read_taken;      // port B read in the last cycle, or BIST running
  logic        capture_clock;

  always_ff @(posedge clk) begin
    read_taken <= read_enable | bist_en;
  end

  // The macro holds its read data until the next read, so the capture register loads only in
  // the cycle after a read and still follows the macro in every cycle.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= macro_dout;
  end

  sram_512x32 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .a_men       (write_enable),
    .a_wen       (write_enable),
    .a_addr      (write_address),
    .a_din       (write_data),
    .b_men       (read_enable),
    .b_ren       (read_enable),
    .b_addr      (read_address),
    .b_dout      (macro_dout),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din),
    .bist_b_men  (bist_b_men),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr)
  );

endmodule
