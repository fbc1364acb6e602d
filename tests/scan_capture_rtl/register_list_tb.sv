// Lists the RTL's variables and scopes for the scan capture test, which maps flops onto them.
`timescale 1ns / 1ps

module register_list_tb;

  hcs_chip dut ();

  initial begin
    string dump;
    if (!$value$plusargs("dump=%s", dump)) begin
      $fatal(1, "no +dump=FILE given");
    end
    $dumpfile(dump);
    $dumpvars(0, dut);
    #1;
    $dumpoff;
    $display("REGISTER LIST DONE");
    $finish;
  end

endmodule

// Unpacked arrays are missing from the dump, so a bound probe prints each one's shape.
module register_list_probe #(
  parameter string NAME = "",
  parameter int    SIZE = 0,
  parameter int    ELEMENT_BITS = 0,
  parameter int    LOW = 0
) ();

  initial begin
    $display("unpacked %m %s %0d %0d %0d", NAME, SIZE, ELEMENT_BITS, LOW);
  end

endmodule
