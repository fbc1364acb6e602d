// Applies scan patterns serially through every chain of the chip netlist and compares each response.
`timescale 1ns / 10ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam int LINKS = 6;
  localparam int INPUTS = 31;
  localparam int OUTPUTS = 16;
  localparam int WIDTH = 3 + 16 + 16 + 3 * CHAINS + INPUTS + 2 * OUTPUTS;
  localparam int MAX_STEPS = 262144;
  localparam real PERIOD_NS = 40.0;

  localparam logic [2:0] SHIFT = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] RESET = 3'd2;
  localparam logic [2:0] CS_RESET = 3'd3;
  localparam logic [2:0] SHIFT_EVENT = 3'd4;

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
  int steps;

  logic [2:0]         operation;
  logic [15:0]        pattern;
  logic [15:0]        cycle;
  logic [CHAINS-1:0]  scan_in, scan_expect, scan_care;
  logic [INPUTS-1:0]  inputs;
  logic [OUTPUTS-1:0] out_expect, out_care;

  int compared = 0;
  int wrong = 0;
  int patterns = 0;

  function automatic void scan_inputs(logic [CHAINS-1:0] bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      data_in[(chain % LINKS) * 4 + chain / LINKS] = bits[chain];
    end
  endfunction

  task automatic compare(int index, logic actual, logic expected, string what);
    compared++;
    if (actual !== expected) begin
      wrong++;
      if (wrong <= 20) begin
        $display("pattern %0d %s: expected %b, read %b, wrong", pattern, what, expected, actual);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("program=%s", program_path) || !$value$plusargs("steps=%d", steps) ||
        steps < 1 || steps > MAX_STEPS) begin
      $error("no program (+program=FILE +steps=N, at most %0d steps)", MAX_STEPS);
      $finish;
    end
    $readmemb(program_path, program_steps, 0, steps - 1);

    for (int step = 0; step < steps; step++) begin
      if ($isunknown(program_steps[step])) begin
        $error("step %0d of %s is not read", step, program_path);
        $finish;
      end
      {operation, pattern, cycle, scan_in, scan_expect, scan_care, inputs, out_expect, out_care} = program_steps[step];

      // SHIFT
      if (operation == SHIFT) begin
        scan_en = 1'b1;
        data_in = '0;
        scan_inputs(scan_in);
        #(PERIOD_NS / 4);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (scan_care[chain]) begin
            compare(chain, out_data[chain], scan_expect[chain], $sformatf("unload cycle %0d chain %0d", cycle, chain));
          end
        end
        #(PERIOD_NS / 4);
        clk_core = 1'b1;
        #(PERIOD_NS / 2);
        clk_core = 1'b0;
        continue;
      end

      // EVENT
      patterns++;
      scan_en = operation == SHIFT_EVENT;
      data_in = inputs;
      #(PERIOD_NS / 4);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (out_care[index]) begin
          compare(index, data_out[index], out_expect[index], $sformatf("strobe output %0d", index));
        end
      end
      #(PERIOD_NS / 4);
      case (operation)
        CAPTURE, SHIFT_EVENT: begin
          clk_core = 1'b1;
          #(PERIOD_NS / 2);
          clk_core = 1'b0;
        end
        RESET: begin
          rst_n = 1'b0;
          #(PERIOD_NS / 4);
          rst_n = 1'b1;
          #(PERIOD_NS / 4);
        end
        CS_RESET: begin
          spi_cs_n = 1'b1;
          #(PERIOD_NS / 4);
          spi_cs_n = 1'b0;
          #(PERIOD_NS / 4);
        end
        default: begin
          $error("step %0d has unknown operation %0d", step, operation);
          $finish;
        end
      endcase
    end

    if (wrong > 0 || compared == 0) begin
      $error("SCAN CAPTURE FAIL: %0d of %0d bits wrong in %0d patterns", wrong, compared, patterns);
    end else begin
      $display("SCAN CAPTURE PASS: %0d patterns, %0d steps, %0d bits compared", patterns, steps, compared);
    end
    $finish;
  end

endmodule
