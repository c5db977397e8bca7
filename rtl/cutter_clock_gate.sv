// Clock gate wrapper around the kit's ICG cell
module cutter_clock_gate
  import cutter_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(test_enable),
    .CLK(clk)
  );

endmodule
