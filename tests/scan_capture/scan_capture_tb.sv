// Applies scan patterns serially through every chain of the chip netlist and compares each response.
`timescale 1ns / 10ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam int LINKS = 6;
  localparam int INPUTS = 31;
  localparam int OUTPUTS = 16;
  localparam int WIDTH = 3 + 16 + 16 + 3 * CHAINS + INPUTS + 2 * OUTPUTS;
  localparam int MAX_STEPS = 262144;

  // Tester cycle of 40 ns from a rising edge of clk_core, which is high for 20 ns. A step starts
  // where the tester changes its inputs, 10 ns after the edge, so the clock falls 10 ns into the
  // step, the outputs are strobed at 25 ns and the next edge comes at 30 ns.
  localparam real PERIOD_NS = 40.0;
  localparam real FALL_NS = 10.0;
  localparam real RELEASE_NS = 20.0;
  localparam real STROBE_NS = 25.0;
  localparam real EDGE_NS = 30.0;

  localparam logic [2:0] SHIFT = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] RESET = 3'd2;
  localparam logic [2:0] CS_RESET = 3'd3;
  localparam logic [2:0] SHIFT_EVENT = 3'd4;
  localparam logic [2:0] MEMORY = 3'd5;
  localparam logic [2:0] MEMORY_INIT = 3'd6;

  // Functional clocks and SPI of the memory BIST run
  localparam real CORE_PERIOD_NS = 8.316;
  localparam real LINK_PERIOD_NS = 24.95;
  localparam real SPI_PERIOD_NS = 100.0;
  localparam real RESET_NS = 200.0;
  localparam real BIST_LIMIT_NS = 2 * 12000 * CORE_PERIOD_NS;
  localparam logic [6:0] ADDRESS_CTRL = 7'h01;
  localparam logic [6:0] ADDRESS_COMMAND = 7'h06;
  localparam logic [6:0] ADDRESS_STATUS = 7'h07;
  localparam logic [6:0] ADDRESS_BIST_FAIL = 7'h0C;
  localparam logic [6:0] ADDRESS_BIST_INVERT = 7'h0D;
  localparam logic [31:0] CORE_RESET = 32'h100;
  localparam logic [31:0] BIST_START = 32'h2;

  // PORTS
  logic              clk_core = 1'b0;
  logic              clk_link = 1'b0;
  logic              rst_n = 1'b1;
  logic              spi_sclk = 1'b0;
  logic              spi_cs_n = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [INPUTS-1:0] data_in = '0;  // link data bits, then strobes, then spi_mosi
  wire               spi_miso;
  wire  [11:0]       out_data;
  wire               out_valid;
  wire               out_clk;
  wire               out_busy;
  wire  [OUTPUTS-1:0] data_out = {spi_miso, out_busy, out_clk, out_valid, out_data};

  hcs_chip dut (
    .link0_data   (data_in[3:0]),
    .link0_strobe (data_in[24]),
    .link1_data   (data_in[7:4]),
    .link1_strobe (data_in[25]),
    .link2_data   (data_in[11:8]),
    .link2_strobe (data_in[26]),
    .link3_data   (data_in[15:12]),
    .link3_strobe (data_in[27]),
    .link4_data   (data_in[19:16]),
    .link4_strobe (data_in[28]),
    .link5_data   (data_in[23:20]),
    .link5_strobe (data_in[29]),
    .clk_core     (clk_core),
    .clk_link     (clk_link),
    .rst_n        (rst_n),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (data_in[30]),
    .spi_miso     (spi_miso),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_clk      (out_clk),
    .out_busy     (out_busy)
  );

  // PROGRAM
  logic [WIDTH-1:0] program_steps [MAX_STEPS];
  string program_path;
  string observed_path;
  int observed_file = 0;
  int steps;

  logic [2:0]         operation;
  logic [15:0]        pattern;
  logic [15:0]        cycle;
  logic [CHAINS-1:0]  scan_in, scan_expect, scan_care;
  logic [INPUTS-1:0]  inputs;
  logic [OUTPUTS-1:0] out_expect, out_care;
  logic [2:0]         pending_reset = SHIFT;
  logic               functional_clocks = 1'b0;

  int compared = 0;
  int wrong = 0;
  int patterns = 0;

  function automatic void scan_inputs(logic [CHAINS-1:0] bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      data_in[(chain % LINKS) * 4 + chain / LINKS] = bits[chain];
    end
  endfunction

  task automatic compare(logic actual, logic expected, string what);
    compared++;
    if (actual !== expected) begin
      wrong++;
      if (wrong <= 20) begin
        $display("pattern %0d %s: expected %b, read %b, wrong", pattern, what, expected, actual);
      end
    end
  endtask

  // MACRO PINS
  // Memory enables and BIST enables of every macro of the netlist
  `include "macro_pins.svh"

  int pin_errors = 0;

  task automatic pin_error(string message);
    wrong++;
    pin_errors++;
    if (pin_errors <= 20) begin
      $display("macro pins: %s at %0.0f ns, wrong", message, $realtime);
    end
  endtask

  task automatic check_bist_port();
    if (test_mode === 1'b1) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_a_bist_enable[macro] !== 1'b0 || macro_b_bist_enable[macro] !== 1'b0) begin
          pin_error($sformatf("%s A_BIST_EN %b B_BIST_EN %b in test mode", MACRO_NAMES[macro],
            macro_a_bist_enable[macro], macro_b_bist_enable[macro]));
        end
      end
    end
  endtask

  always @(posedge clk_core) begin
    check_bist_port();
    if (scan_en !== 1'b0) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (macro_a_enable[macro] !== 1'b0 || macro_b_enable[macro] !== 1'b0) begin
          pin_error($sformatf("%s A_MEN %b B_MEN %b at a clk_core edge with scan_en high", MACRO_NAMES[macro],
            macro_a_enable[macro], macro_b_enable[macro]));
        end
      end
    end
  end

  // SPI
  // Mode 0 with 48 SCLK periods: read flag, address, turnaround, data. MOSI changes while SCLK
  // is low, and MISO is sampled on the rising edge.
  task automatic spi_transfer(input logic read, input logic [6:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    logic [47:0] frame;
    frame = {read, address, 8'h00, write_data};
    read_data = '0;
    spi_cs_n = 1'b0;
    #(SPI_PERIOD_NS / 2);
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      data_in[30] = frame[bit_index];
      #(SPI_PERIOD_NS / 2);
      spi_sclk = 1'b1;
      if (bit_index < 32) begin
        read_data = {read_data[30:0], spi_miso};
      end
      #(SPI_PERIOD_NS / 2);
      spi_sclk = 1'b0;
    end
    #(SPI_PERIOD_NS / 2);
    spi_cs_n = 1'b1;
    data_in[30] = 1'b0;
    #(SPI_PERIOD_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    spi_transfer(1'b0, address, data, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_transfer(1'b1, address, 32'h0, data);
  endtask

  // MEMORY BIST
  // Run as the tester runs it before the memory patterns: test mode left under reset, the BIST
  // started and polled over SPI with the core held in its soft reset, and test mode entered
  // again under reset. A failed run is counted as wrong, and the patterns still run after it.
  task automatic memory_init();
    logic [31:0] data;
    bit          busy_seen;
    realtime     start;

    #(FALL_NS);
    clk_core = 1'b0;
    rst_n = 1'b0;
    #(FALL_NS);
    scan_en = 1'b0;
    test_mode = 1'b0;
    data_in = '0;
    spi_cs_n = 1'b1;
    #(FALL_NS);
    functional_clocks = 1'b1;
    fork
      while (functional_clocks) begin
        #(CORE_PERIOD_NS / 2);
        clk_core = ~clk_core & functional_clocks;
      end
      while (functional_clocks) begin
        #(LINK_PERIOD_NS / 2);
        clk_link = ~clk_link & functional_clocks;
      end
    join_none
    #(RESET_NS);
    rst_n = 1'b1;
    #(SPI_PERIOD_NS * 2);
    spi_write(ADDRESS_CTRL, CORE_RESET);
    #1000.0;
    spi_write(ADDRESS_BIST_INVERT, 32'h0);
    spi_write(ADDRESS_COMMAND, BIST_START);
    start = $realtime;
    busy_seen = 1'b0;
    do begin
      spi_read(ADDRESS_STATUS, data);
      busy_seen |= data[0] === 1'b1;
    end while (data[1:0] !== 2'b10 && $realtime - start < BIST_LIMIT_NS);
    compared++;
    if (data[1:0] !== 2'b10 || data[2] !== 1'b0 || !busy_seen) begin
      wrong++;
      $display("memory init: STATUS 0x%h %0.0f ns after BIST_START, busy %sseen, wrong", data,
        $realtime - start, busy_seen ? "" : "never ");
    end
    spi_read(ADDRESS_BIST_FAIL, data);
    compared++;
    if (data !== '0) begin
      wrong++;
      $display("memory init: BIST_FAIL 0x%h, wrong", data);
    end
    $display("memory BIST: BIST_FAIL 0x%h, done within %0.0f ns", data, $realtime - start);

    functional_clocks = 1'b0;
    #(LINK_PERIOD_NS);
    rst_n = 1'b0;
    #(FALL_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    spi_cs_n = 1'b0;
    #(FALL_NS);
    rst_n = 1'b1;
    #(PERIOD_NS);
  endtask

  // STEPS
  initial begin
    if (!$value$plusargs("program=%s", program_path) || !$value$plusargs("steps=%d", steps) ||
        steps < 1 || steps > MAX_STEPS) begin
      $error("no program (+program=FILE +steps=N, at most %0d steps)", MAX_STEPS);
      $finish;
    end
    $readmemb(program_path, program_steps, 0, steps - 1);
    if ($value$plusargs("observed=%s", observed_path)) begin
      observed_file = $fopen(observed_path, "w");
    end

    for (int step = 0; step < steps; step++) begin
      if ($isunknown(program_steps[step])) begin
        $error("step %0d of %s is not read", step, program_path);
        $finish;
      end
      {operation, pattern, cycle, scan_in, scan_expect, scan_care, inputs, out_expect, out_care} = program_steps[step];

      // SHIFT
      // scan_en rises at the start of the step after an event. After a reset event the clock
      // stays low for this step, in which the reset pin is pulsed before the first unload edge.
      if (operation == SHIFT) begin
        scan_en = 1'b1;
        data_in = '0;
        scan_inputs(scan_in);
        case (pending_reset)
          RESET: rst_n = 1'b0;
          CS_RESET: spi_cs_n = 1'b1;
          default: ;
        endcase
        #(FALL_NS);
        clk_core = 1'b0;
        #(RELEASE_NS - FALL_NS);
        rst_n = 1'b1;
        spi_cs_n = 1'b0;
        pending_reset = SHIFT;
        #(STROBE_NS - RELEASE_NS);
        check_bist_port();
        if (observed_file != 0) begin
          $fdisplay(observed_file, "unload %0d %0d %b", pattern, cycle, out_data[CHAINS-1:0]);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (scan_care[chain]) begin
            compare(out_data[chain], scan_expect[chain], $sformatf("unload cycle %0d chain %0d", cycle, chain));
          end
        end
        #(EDGE_NS - STROBE_NS);
        clk_core = 1'b1;
        #(PERIOD_NS - EDGE_NS);
        continue;
      end

      if (operation == MEMORY_INIT) begin
        memory_init();
        continue;
      end

      // EVENT
      // Inputs are set and scan_en falls at the start of the step (it stays high for the chain
      // test's shift), and the outputs are strobed once before the first event edge.
      patterns++;
      scan_en = operation == SHIFT_EVENT;
      data_in = inputs;
      #(FALL_NS);
      clk_core = 1'b0;
      #(STROBE_NS - FALL_NS);
      check_bist_port();
      if (observed_file != 0) begin
        $fdisplay(observed_file, "strobe %0d %b", pattern, data_out);
      end
      for (int index = 0; index < OUTPUTS; index++) begin
        if (out_care[index]) begin
          compare(data_out[index], out_expect[index], $sformatf("strobe output %0d", index));
        end
      end
      #(EDGE_NS - STROBE_NS);
      case (operation)
        CAPTURE, SHIFT_EVENT: begin
          clk_core = 1'b1;
          #(PERIOD_NS - EDGE_NS);
        end
        MEMORY: begin
          // Edges 40 ns apart with the inputs held and scan_en low
          if (cycle < 2) begin
            $error("step %0d: a memory pattern of %0d edges", step, cycle);
            $finish;
          end
          clk_core = 1'b1;
          for (int edge_index = 1; edge_index < cycle; edge_index++) begin
            #(PERIOD_NS - EDGE_NS + FALL_NS);
            clk_core = 1'b0;
            #(EDGE_NS - FALL_NS);
            clk_core = 1'b1;
          end
          #(PERIOD_NS - EDGE_NS);
        end
        RESET, CS_RESET: begin
          pending_reset = operation;
          #(PERIOD_NS - EDGE_NS);
        end
        default: begin
          $error("step %0d has unknown operation %0d", step, operation);
          $finish;
        end
      endcase
    end

    if (observed_file != 0) begin
      $fclose(observed_file);
    end
    if (wrong > 0 || compared == 0) begin
      $error("SCAN CAPTURE FAIL: %0d of %0d bits wrong in %0d patterns", wrong, compared, patterns);
    end else begin
      $display("SCAN CAPTURE PASS: %0d patterns, %0d steps, %0d bits compared", patterns, steps, compared);
    end
    $finish;
  end

endmodule
