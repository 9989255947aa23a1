package pin_census;
  int macros;
  int gates;
endpackage

// Clock pins are compared with the block's clk port once the time step has
// settled, because a netlist's clock tree reaches its leaves later in the
// same step.
module macro_pins (
  input logic A_CLK,
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  initial pin_census::macros++;

  always @(vologda_l1d.clk or A_CLK)
    assert final (A_CLK === vologda_l1d.clk) else $error("pin check: %m: A_CLK is not clk");

  always @(vologda_l1d.clk or A_BIST_CLK)
    assert final (A_BIST_CLK === vologda_l1d.clk) else $error("pin check: %m: A_BIST_CLK is not clk");

  // one access per BIST cycle
  assert property (@(posedge A_BIST_CLK) A_BIST_EN && A_BIST_MEN |-> !(A_BIST_WEN && A_BIST_REN))
    else $error("pin check: %m: BIST access reads and writes at once");

endmodule

module gate_pins (
  input logic CLK
);

  initial pin_census::gates++;

  always @(vologda_l1d.clk or CLK)
    assert final (CLK === vologda_l1d.clk) else $error("pin check: %m: CLK is not clk");

endmodule

// A bind whose target is missing is only a warning, so the checkers are
// counted and the count is printed for the make target to find.
module pin_count #(
  parameter int MACROS = 12,
  parameter int GATES = 33
) ();

  final begin
    $display("pin count: %0d macros, %0d clock gates", pin_census::macros, pin_census::gates);
    if (pin_census::macros != MACROS || pin_census::gates != GATES)
      $error("pin check: %m: expected %0d macros and %0d clock gates", MACROS, GATES);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_pins u_pins (.*);
bind RM_IHPSG13_1P_512x16_c2_bm_bist macro_pins u_pins (.*);
bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_pins u_pins (.*);
bind sg13g2_slgcp_1 gate_pins u_pins (.CLK);
bind vologda_l1d pin_count u_pin_count ();
