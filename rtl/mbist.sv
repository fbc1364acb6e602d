// March C- memory BIST over the BIST ports of all ten macros in parallel.
module mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic [9:0]        invert,
  input  logic [9:0][31:0]  read_data,
  output logic              busy,
  output logic              done,
  output logic [9:0]        fail,
  output logic              bist_en,
  output logic              bist_a_men,
  output logic              bist_a_wen,
  output logic [8:0]        bist_a_addr,
  output logic [31:0]       bist_a_din,
  output logic              bist_b_men,
  output logic              bist_b_ren,
  output logic [8:0]        bist_b_addr
);

  localparam int MACROS = 10;

  // Elements of the march, in order. DRAIN waits for the last compare.
  localparam logic [2:0] UP_W0      = 3'd0;
  localparam logic [2:0] UP_R0_W1   = 3'd1;
  localparam logic [2:0] UP_R1_W0   = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0      = 3'd5;
  localparam logic [2:0] DRAIN      = 3'd6;

  // CLOCK GATE
  // The unit idles almost always, so its clock runs only from start to done.
  logic bist_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // SEQUENCE STATE
  // The state names the operation on the macro pins in this cycle. The first busy cycle is idle,
  // since the macros allow no access in the cycle before or after their BIST enable changes. A
  // read and the write after it use one address in two cycles, so ports A and B never meet.
  logic [2:0] element;
  logic [8:0] address;
  logic       settling;      // first busy cycle, with the BIST enables just raised
  logic       active;
  logic       write_phase;   // second operation of a read-write pair
  logic       descending;
  logic       single_operation;
  logic       last_address;
  logic       last_operation;
  logic       element_end;
  logic       read_operation;
  logic       write_operation;

  assign active         = busy & ~settling;
  assign last_address   = descending ? (address == 9'd0) : (address == 9'd511);
  assign last_operation = single_operation | write_phase;
  assign element_end    = last_address & last_operation;

  always_comb begin
    descending       = 1'b0;
    single_operation = 1'b0;
    read_operation   = 1'b0;
    write_operation  = 1'b0;
    case (element)
      UP_W0: begin
        single_operation = 1'b1;
        write_operation  = active;
      end
      UP_R0_W1, UP_R1_W0: begin
        read_operation  = active & ~write_phase;
        write_operation = active & write_phase;
      end
      DOWN_R0_W1, DOWN_R1_W0: begin
        descending      = 1'b1;
        read_operation  = active & ~write_phase;
        write_operation = active & write_phase;
      end
      UP_R0: begin
        single_operation = 1'b1;
        read_operation   = active;
      end
      default: ;
    endcase
  end

  // MACRO PINS
  assign bist_en     = busy;
  assign bist_a_men  = write_operation;
  assign bist_a_wen  = write_operation;
  assign bist_a_addr = address;
  assign bist_a_din  = {32{element[0]}};
  assign bist_b_men  = read_operation;
  assign bist_b_ren  = read_operation;
  assign bist_b_addr = address;

  // SEQUENCER
  // An element that turns the direction starts on the address where the last one ended.
  logic read_delay1;
  logic read_delay2;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      settling    <= 1'b0;
      element     <= UP_W0;
      address     <= 9'd0;
      write_phase <= 1'b0;
    end else if (start) begin
      busy        <= 1'b1;
      done        <= 1'b0;
      settling    <= 1'b1;
      element     <= UP_W0;
      address     <= 9'd0;
      write_phase <= 1'b0;
    end else if (settling) begin
      settling    <= 1'b0;
    end else if (element == DRAIN) begin
      if (busy & ~read_delay1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      write_phase <= ~last_operation;
      if (element_end) begin
        element <= element + 3'd1;
      end
      if (last_operation & ~(element_end & ((element == UP_R1_W0) | (element == DOWN_R1_W0)))) begin
        address <= descending ? address - 9'd1 : address + 9'd1;
      end
    end
  end

  // COMPARE
  // Read data arrives two cycles after the read, from the capture register at
  // each macro's pins. The background is solid, so one expected bit serves.
  logic expect_delay1;
  logic expect_delay2;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay1   <= 1'b0;
      read_delay2   <= 1'b0;
      expect_delay1 <= 1'b0;
      expect_delay2 <= 1'b0;
      fail          <= '0;
    end else begin
      read_delay1   <= read_operation;
      read_delay2   <= read_delay1;
      expect_delay1 <= ~element[0];
      expect_delay2 <= expect_delay1;
      if (start) begin
        fail <= '0;
      end else if (read_delay2) begin
        for (int macro = 0; macro < MACROS; macro++) begin
          if (read_data[macro] != {32{expect_delay2 ^ invert[macro]}}) begin
            fail[macro] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
