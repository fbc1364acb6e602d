// Frame bank with its channel write, address and capture registers.
module frame_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // WRITE FROM THE ROUTER
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  // READ FOR THE DRAIN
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

  // CHANNEL REGISTERS
  logic        write_enable_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        read_enable_q;
  logic [8:0]  read_address_q;
  logic        read_taken;      // port B read in the last cycle, or BIST running
  logic [31:0] macro_dout;
  logic        write_clock;
  logic        address_clock;
  logic        capture_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      read_enable_q  <= 1'b0;
      read_taken     <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
      read_enable_q  <= read_enable;
      read_taken     <= read_enable_q | bist_en;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  // The macro holds its read data until the next read, so the capture register loads only in
  // the cycle after a read and still follows the macro in every cycle.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  always_ff @(posedge address_clock) begin
    read_address_q <= read_address;
  end

  always_ff @(posedge capture_clock) begin
    read_data <= macro_dout;
  end

  // PORT COLLISION
  // The router's interlock keeps a write off the word that the drain reads in the same cycle. Scan
  // loads in test mode are free to collide.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && write_enable_q && read_enable_q) begin
      assert (write_address_q != read_address_q);
    end
  end

  sram_512x32 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .a_men       (write_enable_q),
    .a_wen       (write_enable_q),
    .a_addr      (write_address_q),
    .a_din       (write_data_q),
    .b_men       (read_enable_q),
    .b_ren       (read_enable_q),
    .b_addr      (read_address_q),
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
