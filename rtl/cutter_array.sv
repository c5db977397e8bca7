// Weight-stationary array.
// Row r of the 8 x ARRAY_COLUMNS PEs takes byte r of the quarter at stage 9,
// together with the active weight of that quarter, and forms the product as
// two 8 x 4 partial products. Each column sums its partial products in three
// adder stages, and a quarter adder builds the hit's sum over its four
// quarters. Shadow weights are written row by row from the weight bank, and
// each quarter's become active as that quarter of an offset's first hit
// enters.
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
  localparam int PART_WIDTH = 12;
  localparam int QUAD_WIDTH = 14;
  localparam int PAIR_WIDTH = 15;
  localparam int COLUMN_WIDTH = 19;
  localparam int HIT_WIDTH = 21;
  localparam int STAGES = 5;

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
  logic [3:0] active_clk;
  logic swap;
  logic [3:0] select_active;
  logic [3:0] select_shadow;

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

  // Each quarter of an offset's first hit makes its own shadow weights
  // active, so the rows of that quarter may still arrive while the earlier
  // quarters are in the array. The gather marks quarter 0 only, and
  // swap_hold carries the mark to quarters 1 to 3.
  logic swap_hold;

  assign swap = row_valid && !row_marker && (row_swap || swap_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_hold <= 1'b0;
    end else if (row_valid) begin
      swap_hold <= swap && row_quarter != 2'd3;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_active
    cutter_clock_gate u_gate (
      .clk(root_clk),
      .enable(swap && row_quarter == 2'(q)),
      .test_enable(scan_en),
      .gated_clk(active_clk[q])
    );
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      select_active[q] = !swap && row_quarter == 2'(q);
      select_shadow[q] = swap && row_quarter == 2'(q);
    end
  end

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
  logic signed [PART_WIDTH-1:0] product_low [ROWS][COLUMNS];
  logic signed [PART_WIDTH-1:0] product_high [ROWS][COLUMNS];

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
        .select_clk(input_clk),
        .product_clk(product_clk),
        .shadow_weights(weights),
        .select_active(select_active),
        .select_shadow(select_shadow),
        .feature(input_data[8*r +: 8]),
        .product_low(product_low[r][j]),
        .product_high(product_high[r][j])
      );
    end
  end

  // adder tree, stages 11 to 13, then the quarter adder at stage 14
  // The low and high partial products are summed apart and meet at stage 13,
  // so no stage adds more than four terms.
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_clk;
  tag_t product_tag;
  tag_t quad_tag;
  tag_t pair_tag;
  tag_t column_tag;
  tag_t hit_tag;
  logic signed [QUAD_WIDTH-1:0] quad_low [COLUMNS][2];
  logic signed [QUAD_WIDTH-1:0] quad_high [COLUMNS][2];
  logic signed [PAIR_WIDTH-1:0] pair_low [COLUMNS];
  logic signed [PAIR_WIDTH-1:0] pair_high [COLUMNS];
  logic signed [COLUMN_WIDTH-1:0] column_sum [COLUMNS];
  logic signed [HIT_WIDTH-1:0] hit_sum [COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      input_valid <= row_valid;
      stage_valid <= {stage_valid[STAGES-2:0], input_valid};
    end
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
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
    quad_tag <= product_tag;
    for (int j = 0; j < COLUMNS; j++) begin
      for (int h = 0; h < 2; h++) begin
        quad_low[j][h] <= QUAD_WIDTH'(product_low[4*h][j]) + QUAD_WIDTH'(product_low[4*h+1][j])
                        + QUAD_WIDTH'(product_low[4*h+2][j]) + QUAD_WIDTH'(product_low[4*h+3][j]);
        quad_high[j][h] <= QUAD_WIDTH'(product_high[4*h][j]) + QUAD_WIDTH'(product_high[4*h+1][j])
                         + QUAD_WIDTH'(product_high[4*h+2][j]) + QUAD_WIDTH'(product_high[4*h+3][j]);
      end
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    pair_tag <= quad_tag;
    for (int j = 0; j < COLUMNS; j++) begin
      pair_low[j] <= PAIR_WIDTH'(quad_low[j][0]) + PAIR_WIDTH'(quad_low[j][1]);
      pair_high[j] <= PAIR_WIDTH'(quad_high[j][0]) + PAIR_WIDTH'(quad_high[j][1]);
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    column_tag <= pair_tag;
    for (int j = 0; j < COLUMNS; j++) begin
      column_sum[j] <= COLUMN_WIDTH'(pair_low[j]) + (COLUMN_WIDTH'(pair_high[j]) <<< 4);
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    hit_tag <= column_tag;
    for (int j = 0; j < COLUMNS; j++) begin
      if (column_tag.quarter == 2'd0) begin
        hit_sum[j] <= HIT_WIDTH'(column_sum[j]);
      end else begin
        hit_sum[j] <= hit_sum[j] + HIT_WIDTH'(column_sum[j]);
      end
    end
  end

  assign sum_valid = stage_valid[STAGES-1] && !hit_tag.marker && hit_tag.quarter == 2'd3;
  assign sum_site = hit_tag.site;
  assign marker_valid = stage_valid[STAGES-1] && hit_tag.marker;
  assign marker_sites = hit_tag.tile_sites;

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      sum_data[j*HIT_WIDTH +: HIT_WIDTH] = hit_sum[j];
    end
  end

  assign sum_lookahead = stage_valid[STAGES-2];

  // root clock request
  logic want;

  assign want = row_lookahead || row_valid || input_valid || stage_valid[STAGES-2:0] != '0
             || shadow_lookahead || shadow_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_enable <= 1'b0;
    end else begin
      root_enable <= want;
    end
  end

endmodule
