// Weight-stationary INT8 multiplier with four active and four shadow weights
module cutter_pe (
  input  logic [3:0] shadow_clk,
  input  logic active_clk,
  input  logic product_clk,
  input  logic [31:0] shadow_weights,
  input  logic [1:0] quarter,
  input  logic [7:0] feature,
  output logic signed [15:0] product
);

  logic [7:0] shadow [4];
  logic [7:0] active [4];

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [7:0] weight;

    always_ff @(posedge shadow_clk[q]) begin
      weight <= shadow_weights[8*q +: 8];
    end

    assign shadow[q] = weight;
  end

  always_ff @(posedge active_clk) begin
    active <= shadow;
  end

  always_ff @(posedge product_clk) begin
    product <= $signed(feature) * $signed(active[quarter]);
  end

endmodule
