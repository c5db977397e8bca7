// Weight-stationary array.
// Row r of the 8 x ARRAY_COLUMNS PEs takes byte r of the quarter at stage 9
// and multiplies it by the active weight of that quarter. Each column sums
// its eight products in two adder stages, and a quarter adder builds the
// hit's sum over its four quarters. Shadow weights are written row by row
// from the weight bank and become active with the first quarter of an offset.
module cutter_array
  import cutter_pkg::*;
(
  input  logic clk,
  input  logic root_clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic root_enable,
  input  logic row_valid,
  input  logic row_marker,
  input  logic row_swap,
  input  logic [1:0] row_quarter,
  input  logic [3:0] row_site,
  input  logic [4:0] row_tile_sites,
  input  logic [63:0] row_data,
  input  logic row_lookahead,
  input  logic shadow_write,
  input  logic [$clog2(WEIGHT_ROWS_PER_OFFSET)-1:0] shadow_row,
  input  logic [127:0] shadow_data,
  input  logic shadow_lookahead,
  output logic sum_valid,
  output logic [3:0] sum_site,
  output logic [ARRAY_COLUMNS*21-1:0] sum_data,
  output logic marker_valid,
  output logic [4:0] marker_sites,
  output logic sum_lookahead
);

  localparam int ROWS = 8;
  localparam int COLUMNS = ARRAY_COLUMNS;
  localparam int SHADOW_ROWS = WEIGHT_ROWS_PER_OFFSET;
  localparam int HALF_WIDTH = 18;
  localparam int COLUMN_WIDTH = 19;
  localparam int HIT_WIDTH = 21;

  typedef struct packed {
    logic marker;
    logic [1:0] quarter;
    logic [3:0] site;
    logic [4:0] tile_sites;
  } tag_t;

  // stage 9, row input
  logic input_valid;
  tag_t input_tag;
  logic [63:0] input_data;
  logic input_clk;
  logic active_clk;

  cutter_clock_gate u_input_gate (
    .clk(root_clk),
    .enable(row_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_tag.marker <= row_marker;
    input_tag.quarter <= row_quarter;
    input_tag.site <= row_site;
    input_tag.tile_sites <= row_tile_sites;
    input_data <= row_data;
  end

  // The first quarter of an offset's first hit makes the shadow weights active.
  cutter_clock_gate u_active_gate (
    .clk(root_clk),
    .enable(row_valid && row_swap && !row_marker),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  // shadow rows
  logic [SHADOW_ROWS-1:0] shadow_clk;

  for (genvar r = 0; r < SHADOW_ROWS; r++) begin : g_shadow
    cutter_clock_gate u_gate (
      .clk(root_clk),
      .enable(shadow_write && shadow_row == r),
      .test_enable(scan_en),
      .gated_clk(shadow_clk[r])
    );
  end

  // PEs, stage 10
  // Weight byte n = COLUMNS * channel + column of an offset sits in shadow row
  // n / 16, byte n % 16, and channel 8q + r feeds PE row r in quarter q.
  logic product_clk;
  logic signed [15:0] product [ROWS][COLUMNS];

  cutter_clock_gate u_product_gate (
    .clk(root_clk),
    .enable(input_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar j = 0; j < COLUMNS; j++) begin : g_column
      logic [3:0] weight_clk;
      logic [31:0] weights;

      for (genvar q = 0; q < 4; q++) begin : g_quarter
        localparam int BYTE = COLUMNS * (8 * q + r) + j;
        assign weight_clk[q] = shadow_clk[BYTE / 16];
        assign weights[8*q +: 8] = shadow_data[8 * (BYTE % 16) +: 8];
      end

      cutter_pe u_pe (
        .shadow_clk(weight_clk),
        .active_clk(active_clk),
        .product_clk(product_clk),
        .shadow_weights(weights),
        .quarter(input_tag.quarter),
        .feature(input_data[8*r +: 8]),
        .product(product[r][j])
      );
    end
  end

  // adder tree, stages 11 and 12, then the quarter adder at stage 13
  logic [3:0] stage_valid;
  tag_t product_tag;
  tag_t half_tag;
  tag_t column_tag;
  tag_t hit_tag;
  logic [3:0] stage_clk;
  logic signed [HALF_WIDTH-1:0] half_sum [COLUMNS][2];
  logic signed [COLUMN_WIDTH-1:0] column_sum [COLUMNS];
  logic signed [HIT_WIDTH-1:0] hit_sum [COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      input_valid <= row_valid;
      stage_valid <= {stage_valid[2:0], input_valid};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_stage
    logic load;
    if (k == 0) begin : g_first
      assign load = input_valid;
    end else begin : g_next
      assign load = stage_valid[k-1];
    end
    cutter_clock_gate u_gate (
      .clk(root_clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    product_tag <= input_tag;
  end

  always_ff @(posedge stage_clk[1]) begin
    half_tag <= product_tag;
    for (int j = 0; j < COLUMNS; j++) begin
      half_sum[j][0] <= HALF_WIDTH'(product[0][j]) + HALF_WIDTH'(product[1][j])
                      + HALF_WIDTH'(product[2][j]) + HALF_WIDTH'(product[3][j]);
      half_sum[j][1] <= HALF_WIDTH'(product[4][j]) + HALF_WIDTH'(product[5][j])
                      + HALF_WIDTH'(product[6][j]) + HALF_WIDTH'(product[7][j]);
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    column_tag <= half_tag;
    for (int j = 0; j < COLUMNS; j++) begin
      column_sum[j] <= COLUMN_WIDTH'(half_sum[j][0]) + COLUMN_WIDTH'(half_sum[j][1]);
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    hit_tag <= column_tag;
    for (int j = 0; j < COLUMNS; j++) begin
      if (column_tag.quarter == 2'd0) begin
        hit_sum[j] <= HIT_WIDTH'(column_sum[j]);
      end else begin
        hit_sum[j] <= hit_sum[j] + HIT_WIDTH'(column_sum[j]);
      end
    end
  end

  assign sum_valid = stage_valid[3] && !hit_tag.marker && hit_tag.quarter == 2'd3;
  assign sum_site = hit_tag.site;
  assign marker_valid = stage_valid[3] && hit_tag.marker;
  assign marker_sites = hit_tag.tile_sites;

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      sum_data[j*HIT_WIDTH +: HIT_WIDTH] = hit_sum[j];
    end
  end

  assign sum_lookahead = stage_valid[2];

  // root clock request
  logic want;

  assign want = row_lookahead || row_valid || input_valid || stage_valid[2:0] != '0
             || shadow_lookahead || shadow_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_enable <= 1'b0;
    end else begin
      root_enable <= want;
    end
  end

endmodule
