// Applies scan capture patterns to the RTL with every register set to the pattern's load.
`timescale 1ns / 1ps

module scan_capture_rtl_tb;

  localparam int MISSES_SHOWN = 20;

  // PORTS
  logic [3:0] link0_data = '0;
  logic [3:0] link1_data = '0;
  logic [3:0] link2_data = '0;
  logic [3:0] link3_data = '0;
  logic [3:0] link4_data = '0;
  logic [3:0] link5_data = '0;
  logic       link0_strobe = 1'b0;
  logic       link1_strobe = 1'b0;
  logic       link2_strobe = 1'b0;
  logic       link3_strobe = 1'b0;
  logic       link4_strobe = 1'b0;
  logic       link5_strobe = 1'b0;
  logic       clk_core = 1'b0;
  logic       clk_link = 1'b0;
  logic       rst_n = 1'b1;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b0;
  logic       spi_mosi = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  wire        spi_miso;
  wire [11:0] out_data;
  wire        out_valid;
  wire        out_clk;
  wire        out_busy;

  hcs_chip dut (
    .link0_data   (link0_data),
    .link0_strobe (link0_strobe),
    .link1_data   (link1_data),
    .link1_strobe (link1_strobe),
    .link2_data   (link2_data),
    .link2_strobe (link2_strobe),
    .link3_data   (link3_data),
    .link3_strobe (link3_strobe),
    .link4_data   (link4_data),
    .link4_strobe (link4_strobe),
    .link5_data   (link5_data),
    .link5_strobe (link5_strobe),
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

  // REGISTER MAP OF THE PATTERNS
  `include "capture_map.svh"

  // SEQUENCE
  int    data_file;
  int    observed_file;
  string keyword;
  string kind;
  string number;
  int    edges;
  int    memory_patterns = 0;
  int    register_count;
  int    patterns = 0;
  int    failed_patterns = 0;
  int    misses = 0;
  int    compared_bits = 0;
  int    compared_outputs = 0;
  int    gate_errors = 0;
  int    reset_misses = 0;

  logic [REGISTER_BITS-1:0] loaded;
  logic [REGISTER_BITS-1:0] inverted;
  logic [REGISTER_BITS-1:0] reset_state;
  logic [REGISTER_BITS-1:0] load;
  logic [REGISTER_BITS-1:0] unload;
  logic [REGISTER_BITS-1:0] state;
  logic [INPUT_COUNT-1:0]   inputs;
  logic [OUTPUT_COUNT-1:0]  outputs;
  logic [OUTPUT_COUNT-1:0]  strobed;

  task automatic read_field(input string expected);
    if ($fscanf(data_file, " %s", keyword) != 1 || keyword != expected) begin
      $fatal(1, "SCAN CAPTURE RTL FAIL: pattern data has %s where %s belongs", keyword, expected);
    end
  endtask

  initial begin
    string data_path;
    string observed_path;
    int    pattern_misses;

    if (!$value$plusargs("data=%s", data_path)) begin
      $fatal(1, "SCAN CAPTURE RTL FAIL: no +data=FILE given");
    end
    data_file = $fopen(data_path, "r");
    if (data_file == 0) begin
      $fatal(1, "SCAN CAPTURE RTL FAIL: cannot open %s", data_path);
    end
    observed_file = 0;
    if ($value$plusargs("observed=%s", observed_path)) begin
      observed_file = $fopen(observed_path, "w");
    end

    read_field("bits");
    if ($fscanf(data_file, " %d", register_count) != 1 || register_count != REGISTER_BITS) begin
      $fatal(1, "SCAN CAPTURE RTL FAIL: pattern data of %0d register bits, map of %0d", register_count, REGISTER_BITS);
    end
    read_field("loaded");
    void'($fscanf(data_file, " %b", loaded));
    read_field("inverted");
    void'($fscanf(data_file, " %b", inverted));
    read_field("reset");
    void'($fscanf(data_file, " %b", reset_state));

    // The RTL's assertions guard functional use. A pattern loads states that functional use never
    // reaches, such as a bank writing and reading one address, so they are turned off here.
    $assertoff(0, dut);

    // Test mode is entered under reset, and the reset leaves every register that no flop holds
    // at its reset value.
    apply_holds();
    rst_n = 1'b0;
    #10;
    test_mode = 1'b1;
    #10;
    apply_holds();
    scan_en = 1'b0;
    #30;

    // Reset values
    state = read_registers();
    for (int bit_index = 0; bit_index < REGISTER_BITS; bit_index++) begin
      if (reset_state[bit_index] !== 1'bx && state[bit_index] !== reset_state[bit_index]) begin
        if (reset_misses < MISSES_SHOWN) begin
          $display("miss reset bit %0d expected %b rtl %b", bit_index, reset_state[bit_index], state[bit_index]);
        end
        reset_misses++;
      end
    end

    forever begin
      if ($fscanf(data_file, " %s", keyword) != 1) begin
        $fatal(1, "SCAN CAPTURE RTL FAIL: pattern data ends without done");
      end
      if (keyword == "done") begin
        break;
      end

      // The memory patterns start from the macros as the memory BIST leaves them, and each one
      // finds the words that those before it wrote.
      if (keyword == "memory_init") begin
        if (MACRO_COUNT == 0) begin
          $fatal(1, "SCAN CAPTURE RTL FAIL: memory patterns, but no macro to clear");
        end
        clear_memories();
        continue;
      end
      if (keyword != "pattern" || $fscanf(data_file, " %s %s %d", number, kind, edges) != 3) begin
        $fatal(1, "SCAN CAPTURE RTL FAIL: pattern data has %s where a pattern belongs", keyword);
      end
      read_field("inputs");
      void'($fscanf(data_file, " %b", inputs));
      read_field("outputs");
      void'($fscanf(data_file, " %b", outputs));
      read_field("load");
      void'($fscanf(data_file, " %b", load));
      read_field("unload");
      void'($fscanf(data_file, " %b", unload));
      patterns++;
      pattern_misses = 0;

      // Load
      apply_holds();
      scan_en = 1'b0;
      state = read_registers();
      for (int bit_index = 0; bit_index < REGISTER_BITS; bit_index++) begin
        if (loaded[bit_index]) begin
          state[bit_index] = load[bit_index] ^ inverted[bit_index];
        end
      end
      write_registers(state);
      apply_inputs(inputs);
      #10;

      // Strobe
      strobed = strobe_outputs(read_registers());
      for (int output_index = 0; output_index < OUTPUT_COUNT; output_index++) begin
        if (outputs[output_index] !== 1'bx) begin
          compared_outputs++;
          if (strobed[output_index] !== outputs[output_index]) begin
            if (pattern_misses < MISSES_SHOWN) begin
              $display("miss pattern %s output %0d expected %b rtl %b", number, output_index,
                outputs[output_index], strobed[output_index]);
            end
            pattern_misses++;
          end
        end
      end
      if (gates_off_level() != 0) begin
        $display("pattern %s: %0d of %0d clock gate test enables differ from the netlist's", number,
          gates_off_level(), GATE_COUNT);
        gate_errors++;
      end
      #10;

      // Capture, several capture edges with the inputs held, or one of the two resets with the
      // clock still
      case (kind)
        "capture": begin
          clk_core = 1'b1;
          #20;
          clk_core = 1'b0;
        end
        "memory": begin
          memory_patterns++;
          for (int edge_index = 0; edge_index < edges; edge_index++) begin
            if (edge_index > 0) begin
              #20;
            end
            clk_core = 1'b1;
            #20;
            clk_core = 1'b0;
          end
        end
        "reset": begin
          rst_n = 1'b0;
          #10;
          rst_n = 1'b1;
          #10;
        end
        "cs_reset": begin
          spi_cs_n = 1'b1;
          #10;
          spi_cs_n = 1'b0;
          #10;
        end
        default: $fatal(1, "SCAN CAPTURE RTL FAIL: pattern %s of unknown kind %s", number, kind);
      endcase
      #5;

      // Unload, with each bit as its flop holds it
      state = read_registers() ^ inverted;
      if (observed_file != 0) begin
        $fdisplay(observed_file, "pattern %s %b %b", number, state, strobed);
      end
      for (int bit_index = 0; bit_index < REGISTER_BITS; bit_index++) begin
        if (unload[bit_index] !== 1'bx) begin
          compared_bits++;
          if (state[bit_index] !== unload[bit_index]) begin
            if (pattern_misses < MISSES_SHOWN) begin
              $display("miss pattern %s bit %0d expected %b rtl %b", number, bit_index, unload[bit_index],
                state[bit_index]);
            end
            pattern_misses++;
          end
        end
      end
      misses += pattern_misses;
      failed_patterns += (pattern_misses > 0);
      #5;
    end

    if (observed_file != 0) begin
      $fclose(observed_file);
    end
    if (reset_misses > 0) begin
      $error("SCAN CAPTURE RTL FAIL: %0d register bits reset unlike their flop names", reset_misses);
    end else if (gate_errors > 0) begin
      $error("SCAN CAPTURE RTL FAIL: in %0d of %0d patterns the RTL's clock gate test enables differ from the netlist's, whose gates take %s, and %0d misses",
        gate_errors, patterns, GATE_ENABLE_PIN, misses);
    end else if (patterns == 0 || compared_bits == 0) begin
      $error("SCAN CAPTURE RTL FAIL: %0d patterns read, %0d register bits compared", patterns, compared_bits);
    end else if (misses > 0) begin
      $error("SCAN CAPTURE RTL FAIL: %0d misses in %0d of %0d patterns", misses, failed_patterns, patterns);
    end else begin
      $display("SCAN CAPTURE RTL PASS: %0d patterns (%0d memory), %0d register bits and %0d output bits compared, all equal",
        patterns, memory_patterns, compared_bits, compared_outputs);
    end
    $finish;
  end

endmodule
