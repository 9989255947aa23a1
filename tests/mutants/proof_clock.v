// The SystemVerilog front end has no global clock, so this module is read
// by the Yosys Verilog front end. Each proof step is half a clock period.
module proof_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule
