// Accumulator.
// A hit's column sums are added into its site's row in four stages: read the
// row, add the low half, add the high half with the carry, write back. The
// tile end marker follows the tile's last hit through the same stages and
// moves the sums and the tile's scales into the drain copy, clearing the
// accumulate copy in the same cycle. The drain copy is held for the
// requantizer until it releases it.
module cutter_accum
  import cutter_pkg::*;
(
  input  logic clk,
  input  logic root_clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic root_enable,
  input  logic sum_valid,
  input  logic [3:0] sum_site,
  input  logic [ARRAY_COLUMNS*21-1:0] sum_data,
  input  logic marker_valid,
  input  logic [4:0] marker_sites,
  input  logic sum_lookahead,
  input  logic scale_valid,
  input  logic [127:0] scale_data,
  input  logic scale_lookahead,
  output logic drain_valid,
  output logic [4:0] drain_sites,
  output logic [TILE_SITES*ARRAY_COLUMNS*ACC_WIDTH-1:0] drain_sums,
  output logic [ARRAY_COLUMNS*16-1:0] drain_scales,
  output logic [ARRAY_COLUMNS*6-1:0] drain_shifts,
  input  logic drain_release,
  output logic drain_move
);

  localparam int COLUMNS = ARRAY_COLUMNS;
  localparam int HIT_WIDTH = 21;
  localparam int ROW_WIDTH = COLUMNS * ACC_WIDTH;
  localparam int LOW_WIDTH = 13;
  localparam int HIGH_WIDTH = ACC_WIDTH - LOW_WIDTH;

  typedef logic [ROW_WIDTH-1:0] row_t;

  // accumulate copy
  row_t rows [TILE_SITES];
  logic [COLUMNS*16-1:0] scales;
  logic [COLUMNS*6-1:0] shifts;

  // read stage
  logic read_valid;
  logic read_marker;
  logic [3:0] read_site;
  logic [4:0] read_sites;
  logic [COLUMNS*HIT_WIDTH-1:0] read_sum;
  row_t read_row;
  logic read_clk;

  cutter_clock_gate u_read_gate (
    .clk(root_clk),
    .enable(sum_valid || marker_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_site <= sum_site;
    read_sites <= marker_sites;
    read_sum <= sum_data;
    read_row <= rows[sum_site];
  end

  // low half stage
  // A site's hits are at least four cycles apart, so its next read still
  // comes after the write of the one before.
  logic low_valid;
  logic low_marker;
  logic [3:0] low_site;
  logic [4:0] low_sites;
  logic [LOW_WIDTH-1:0] low_sum [COLUMNS];
  logic [COLUMNS-1:0] low_carry;
  logic [HIGH_WIDTH-1:0] high_row [COLUMNS];
  logic [HIGH_WIDTH-1:0] high_hit [COLUMNS];
  logic low_clk;

  cutter_clock_gate u_low_gate (
    .clk(root_clk),
    .enable(read_valid || read_marker),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  logic [ACC_WIDTH-1:0] read_hit [COLUMNS];
  logic [LOW_WIDTH:0] read_low [COLUMNS];

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      read_hit[j] = ACC_WIDTH'($signed(read_sum[j*HIT_WIDTH +: HIT_WIDTH]));
      read_low[j] = (LOW_WIDTH+1)'(read_row[j*ACC_WIDTH +: LOW_WIDTH]) + (LOW_WIDTH+1)'(read_hit[j][LOW_WIDTH-1:0]);
    end
  end

  always_ff @(posedge low_clk) begin
    low_site <= read_site;
    low_sites <= read_sites;
    for (int j = 0; j < COLUMNS; j++) begin
      low_sum[j] <= read_low[j][LOW_WIDTH-1:0];
      low_carry[j] <= read_low[j][LOW_WIDTH];
      high_row[j] <= read_row[j*ACC_WIDTH + LOW_WIDTH +: HIGH_WIDTH];
      high_hit[j] <= read_hit[j][ACC_WIDTH-1:LOW_WIDTH];
    end
  end

  // high half stage
  logic add_valid;
  logic add_marker;
  logic [3:0] add_site;
  logic [4:0] add_sites;
  row_t add_row;
  logic add_clk;

  cutter_clock_gate u_add_gate (
    .clk(root_clk),
    .enable(low_valid || low_marker),
    .test_enable(scan_en),
    .gated_clk(add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_site <= low_site;
    add_sites <= low_sites;
    for (int j = 0; j < COLUMNS; j++) begin
      add_row[j*ACC_WIDTH +: ACC_WIDTH] <= {high_row[j] + high_hit[j] + HIGH_WIDTH'(low_carry[j]), low_sum[j]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_marker <= 1'b0;
      low_valid <= 1'b0;
      low_marker <= 1'b0;
      add_valid <= 1'b0;
      add_marker <= 1'b0;
    end else begin
      read_valid <= sum_valid;
      read_marker <= marker_valid;
      low_valid <= read_valid;
      low_marker <= read_marker;
      add_valid <= low_valid;
      add_marker <= low_marker;
    end
  end

  // write stage, and the clear that follows a move or a reset
  // Rows hold no reset, so a reset leaves a clear pending that runs as soon
  // as the root clock is on.
  logic clear_pending;
  logic clear;

  assign drain_move = add_marker;
  assign clear = drain_move || (clear_pending && root_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
    end else if (root_enable) begin
      clear_pending <= 1'b0;
    end
  end

  for (genvar s = 0; s < TILE_SITES; s++) begin : g_site
    logic row_clk;
    logic drain_clk;
    row_t row;
    row_t drain_row;

    cutter_clock_gate u_row_gate (
      .clk(root_clk),
      .enable(clear || (add_valid && add_site == 4'(s))),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= clear ? '0 : add_row;
    end

    assign rows[s] = row;

    cutter_clock_gate u_drain_gate (
      .clk(root_clk),
      .enable(drain_move),
      .test_enable(scan_en),
      .gated_clk(drain_clk)
    );

    always_ff @(posedge drain_clk) begin
      drain_row <= row;
    end

    assign drain_sums[s*ROW_WIDTH +: ROW_WIDTH] = drain_row;
  end

  // scales and shifts of the tile, from the scale row of its weight bank
  logic scale_clk;
  logic drain_scale_clk;

  cutter_clock_gate u_scale_gate (
    .clk(root_clk),
    .enable(scale_valid),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      scales[j*16 +: 16] <= scale_data[32*j +: 16];
      shifts[j*6 +: 6] <= scale_data[32*j + 16 +: 6];
    end
  end

  cutter_clock_gate u_drain_scale_gate (
    .clk(root_clk),
    .enable(drain_move),
    .test_enable(scan_en),
    .gated_clk(drain_scale_clk)
  );

  always_ff @(posedge drain_scale_clk) begin
    drain_scales <= scales;
    drain_shifts <= shifts;
    drain_sites <= add_sites;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (drain_move) begin
      drain_valid <= 1'b1;
    end else if (drain_release) begin
      drain_valid <= 1'b0;
    end
  end

  // root clock request
  logic want;

  assign want = sum_lookahead || sum_valid || marker_valid || read_valid || read_marker
             || low_valid || low_marker || add_valid || add_marker || clear_pending
             || scale_lookahead || scale_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_enable <= 1'b0;
    end else begin
      root_enable <= want;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(drain_move && drain_valid))
        else $error("tile moved onto a full drain copy");
      assert (!(drain_move && add_valid))
        else $error("tile moved during a write");
    end
  end

endmodule
