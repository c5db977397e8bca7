// Weight-stationary INT8 multiplier with four active and four shadow weights
module cutter_pe (
  input  logic [3:0] shadow_clk,
  input  logic [3:0] active_clk,
  input  logic select_clk,
  input  logic product_clk,
  input  logic [31:0] shadow_weights,
  input  logic [3:0] select_active,
  input  logic [3:0] select_shadow,
  input  logic [7:0] feature,
  output logic signed [11:0] product_low,
  output logic signed [11:0] product_high
);

  logic [7:0] shadow [4];
  logic [7:0] active [4];

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [7:0] shadow_weight;
    logic [7:0] active_weight;

    always_ff @(posedge shadow_clk[q]) begin
      shadow_weight <= shadow_weights[8*q +: 8];
    end

    always_ff @(posedge active_clk[q]) begin
      active_weight <= shadow_weight;
    end

    assign shadow[q] = shadow_weight;
    assign active[q] = active_weight;
  end

  // weight of the arriving quarter, stage 9
  // Each quarter of an offset's first hit takes its shadow weight directly,
  // in the same edge that makes it active.
  logic [7:0] selected;
  logic [7:0] weight;

  always_comb begin
    selected = '0;
    for (int q = 0; q < 4; q++) begin
      selected = selected | ({8{select_active[q]}} & active[q]) | ({8{select_shadow[q]}} & shadow[q]);
    end
  end

  always_ff @(posedge select_clk) begin
    weight <= selected;
  end

  // two 8 x 4 partial products, stage 10
  always_ff @(posedge product_clk) begin
    product_low <= $signed(feature) * $signed({1'b0, weight[3:0]});
    product_high <= $signed(feature) * $signed(weight[7:4]);
  end

endmodule
