// The kit's model of this clock gate is built on a primitive that the proof
// front end can't read, so the proof uses this model of the same function.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic CLK,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
