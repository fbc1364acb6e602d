// Synchronous first-in first-out buffer with a combinational head.
module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     scan_en,
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,

  // WRITE
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     full,

  // READ
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     read_pop
);

  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] memory;
  logic [POINTER:0]   write_pointer;
  logic [POINTER:0]   read_pointer;
  logic [POINTER:0]   level;
  logic               write_take;
  logic               read_take;

  // STATUS
  assign level      = write_pointer - read_pointer;
  assign full       = level[POINTER];
  assign read_valid = write_pointer != read_pointer;
  assign write_take = write_valid & ~full;
  assign read_take  = read_pop & read_valid;
  assign read_data  = memory[read_pointer[POINTER-1:0]];

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write_take) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_take) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_take & (write_pointer[POINTER-1:0] == POINTER'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      memory[entry] <= write_data;
    end
  end

endmodule
