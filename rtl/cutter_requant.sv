// Requantizer and output stream.
// We read the accumulator's drain copy one channel per cycle and multiply by
// the column's scale: sixteen partial products are reduced by carry-save
// adders to two rows, which are added in three pieces over three stages. The
// product is then shifted with round half to even, saturated to INT8 and
// ReLU is applied. Bytes are packed into one beat per site and queued ahead
// of the output register. A site is issued only when its beat has a queue
// entry reserved, so the pipeline itself never stalls.
module cutter_requant
  import cutter_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic scan_en,
  input  logic relu,
  input  logic drain_valid,
  input  logic [4:0] drain_sites,
  input  logic [TILE_SITES*ARRAY_COLUMNS*ACC_WIDTH-1:0] drain_sums,
  input  logic [ARRAY_COLUMNS*16-1:0] drain_scales,
  input  logic [ARRAY_COLUMNS*6-1:0] drain_shifts,
  output logic drain_release,
  output logic tile_sent,
  output logic out_tvalid,
  output logic out_tlast,
  output logic [31:0] out_tdata,
  input  logic out_tready
);

  localparam int COLUMN_BITS = (ARRAY_COLUMNS > 1) ? $clog2(ARRAY_COLUMNS) : 1;
  localparam int PRODUCT_WIDTH = ACC_WIDTH + 16;
  localparam int LOW_WIDTH = 12;
  localparam int MIDDLE_WIDTH = 15;
  localparam int HIGH_WIDTH = PRODUCT_WIDTH - LOW_WIDTH - MIDDLE_WIDTH;
  localparam int UPPER_WIDTH = PRODUCT_WIDTH - LOW_WIDTH;
  localparam int STAGES = 7;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef logic [COLUMN_BITS-1:0] column_t;

  localparam column_t LAST_COLUMN = column_t'(ARRAY_COLUMNS - 1);

  // drain copy as arrays
  logic signed [ACC_WIDTH-1:0] sums [TILE_SITES][ARRAY_COLUMNS];
  logic [15:0] scales [ARRAY_COLUMNS];
  logic [5:0] shifts [ARRAY_COLUMNS];

  always_comb begin
    for (int s = 0; s < TILE_SITES; s++) begin
      for (int j = 0; j < ARRAY_COLUMNS; j++) begin
        sums[s][j] = drain_sums[(s*ARRAY_COLUMNS + j)*ACC_WIDTH +: ACC_WIDTH];
      end
    end
    for (int j = 0; j < ARRAY_COLUMNS; j++) begin
      scales[j] = drain_scales[j*16 +: 16];
      shifts[j] = drain_shifts[j*6 +: 6];
    end
  end

  // issue control
  logic issuing;
  logic [3:0] site;
  column_t column;
  logic [TILE_SITES-1:0] site_select;
  logic [ARRAY_COLUMNS-1:0] column_select;
  logic [QUEUE_BITS:0] reserved;
  logic issue;
  logic last_issue;
  logic site_last;
  logic reserve;
  logic pop;
  logic pop_q;

  assign site_last = ({1'b0, site} == drain_sites - 5'd1);
  assign issue = issuing && (column != '0 || reserved < QUEUE_DEPTH[QUEUE_BITS:0]);
  assign reserve = issue && column == '0;
  assign last_issue = issue && site_last && column == LAST_COLUMN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      site <= '0;
      column <= '0;
      site_select <= TILE_SITES'(1);
      column_select <= ARRAY_COLUMNS'(1);
      drain_release <= 1'b0;
    end else begin
      drain_release <= 1'b0;
      if (!issuing) begin
        if (drain_valid && !drain_release) begin
          if (drain_sites == '0) begin
            drain_release <= 1'b1;
          end else begin
            issuing <= 1'b1;
            site <= '0;
            column <= '0;
            site_select <= TILE_SITES'(1);
            column_select <= ARRAY_COLUMNS'(1);
          end
        end
      end else if (issue) begin
        if (last_issue) begin
          issuing <= 1'b0;
          drain_release <= 1'b1;
        end else if (column == LAST_COLUMN) begin
          column <= '0;
          site <= site + 4'd1;
          column_select <= ARRAY_COLUMNS'(1);
          site_select <= site_select << 1;
        end else begin
          column <= column + column_t'(1);
          column_select <= column_select << 1;
        end
      end
    end
  end

  // queue entries reserved by issued sites
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop;
      reserved <= reserved + (QUEUE_BITS+1)'(reserve) - (QUEUE_BITS+1)'(pop_q);
    end
  end

  // stage valid bits
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
    end
  end

  logic [STAGES-1:0] stage_clk;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage_gate
    logic load;
    if (k == 0) begin : g_first
      assign load = issue;
    end else begin : g_next
      assign load = stage_valid[k-1];
    end
    cutter_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  // stage 0: operand select
  logic signed [ACC_WIDTH-1:0] acc0;
  column_t column0;
  logic last0;
  logic [15:0] scale0;
  logic [5:0] shift0;

  // The site and column are also kept one-hot, because each select bit
  // reaches hundreds of drain bits.
  logic [ACC_WIDTH-1:0] operand;
  logic [15:0] operand_scale;
  logic [5:0] operand_shift;

  always_comb begin
    operand = '0;
    operand_scale = '0;
    operand_shift = '0;
    for (int j = 0; j < ARRAY_COLUMNS; j++) begin
      for (int i = 0; i < TILE_SITES; i++) begin
        operand = operand | ({ACC_WIDTH{site_select[i] && column_select[j]}} & sums[i][j]);
      end
      operand_scale = operand_scale | ({16{column_select[j]}} & scales[j]);
      operand_shift = operand_shift | ({6{column_select[j]}} & shifts[j]);
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    acc0 <= operand;
    scale0 <= operand_scale;
    shift0 <= operand_shift;
    column0 <= column;
    last0 <= site_last;
  end

  // carry-save adder on whole rows
  typedef logic [PRODUCT_WIDTH-1:0] row_t;

  function automatic row_t csa_sum(input row_t a, input row_t b, input row_t c);
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic row_t csa_carry(input row_t a, input row_t b, input row_t c);
    csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // stage 1: sixteen partial products, reduced to four rows
  // Rows are sign-extended to the full product width, and every sum is taken
  // modulo 2^42, which the signed product fits.
  row_t partial [16];
  row_t level1 [11];
  row_t level2 [8];
  row_t level3 [6];
  row_t level4 [4];
  row_t rows1 [4];
  logic [5:0] shift1;
  column_t column1;
  logic last1;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      partial[k] = scale0[k] ? (PRODUCT_WIDTH'(acc0) << k) : '0;
    end
    for (int g = 0; g < 5; g++) begin
      level1[2*g] = csa_sum(partial[3*g], partial[3*g+1], partial[3*g+2]);
      level1[2*g+1] = csa_carry(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end
    level1[10] = partial[15];
    for (int g = 0; g < 3; g++) begin
      level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int g = 0; g < 2; g++) begin
      level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      level4[2*g] = csa_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
      level4[2*g+1] = csa_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    rows1 <= level4;
    shift1 <= shift0;
    column1 <= column0;
    last1 <= last0;
  end

  // stage 2: two rows, and the low piece of their sum
  row_t level5 [3];
  row_t sum_row;
  row_t carry_row;
  logic [LOW_WIDTH:0] low_sum;
  logic [LOW_WIDTH-1:0] product_low2;
  logic low_carry2;
  logic [UPPER_WIDTH-1:0] sum_upper2;
  logic [UPPER_WIDTH-1:0] carry_upper2;
  logic [5:0] shift2;
  column_t column2;
  logic last2;

  always_comb begin
    level5[0] = csa_sum(rows1[0], rows1[1], rows1[2]);
    level5[1] = csa_carry(rows1[0], rows1[1], rows1[2]);
    level5[2] = rows1[3];
    sum_row = csa_sum(level5[0], level5[1], level5[2]);
    carry_row = csa_carry(level5[0], level5[1], level5[2]);
    low_sum = (LOW_WIDTH+1)'(sum_row[LOW_WIDTH-1:0]) + (LOW_WIDTH+1)'(carry_row[LOW_WIDTH-1:0]);
  end

  always_ff @(posedge stage_clk[2]) begin
    product_low2 <= low_sum[LOW_WIDTH-1:0];
    low_carry2 <= low_sum[LOW_WIDTH];
    sum_upper2 <= sum_row[PRODUCT_WIDTH-1:LOW_WIDTH];
    carry_upper2 <= carry_row[PRODUCT_WIDTH-1:LOW_WIDTH];
    shift2 <= shift1;
    column2 <= column1;
    last2 <= last1;
  end

  // stage 3: middle piece
  logic [MIDDLE_WIDTH:0] middle_sum;
  logic [LOW_WIDTH+MIDDLE_WIDTH-1:0] product_low3;
  logic middle_carry3;
  logic [HIGH_WIDTH-1:0] sum_upper3;
  logic [HIGH_WIDTH-1:0] carry_upper3;
  logic [5:0] shift3;
  column_t column3;
  logic last3;

  assign middle_sum = (MIDDLE_WIDTH+1)'(sum_upper2[MIDDLE_WIDTH-1:0])
                    + (MIDDLE_WIDTH+1)'(carry_upper2[MIDDLE_WIDTH-1:0]) + (MIDDLE_WIDTH+1)'(low_carry2);

  always_ff @(posedge stage_clk[3]) begin
    product_low3 <= {middle_sum[MIDDLE_WIDTH-1:0], product_low2};
    middle_carry3 <= middle_sum[MIDDLE_WIDTH];
    sum_upper3 <= sum_upper2[UPPER_WIDTH-1:MIDDLE_WIDTH];
    carry_upper3 <= carry_upper2[UPPER_WIDTH-1:MIDDLE_WIDTH];
    shift3 <= shift2;
    column3 <= column2;
    last3 <= last2;
  end

  // stage 4: high piece and the whole product
  logic [HIGH_WIDTH-1:0] high_sum;
  logic signed [PRODUCT_WIDTH-1:0] product4;
  logic [5:0] shift4;
  column_t column4;
  logic last4;

  assign high_sum = sum_upper3 + carry_upper3 + HIGH_WIDTH'(middle_carry3);

  always_ff @(posedge stage_clk[4]) begin
    product4 <= {high_sum, product_low3};
    shift4 <= shift3;
    column4 <= column3;
    last4 <= last3;
  end

  // stage 5: arithmetic shift, round and sticky bits
  logic signed [63:0] product_wide;
  logic [63:0] below_round;
  logic signed [PRODUCT_WIDTH-1:0] quotient5;
  logic round5;
  logic sticky5;
  column_t column5;
  logic last5;

  assign product_wide = 64'(product4);
  assign below_round = (shift4 > 6'd1) ? ((64'd1 << (shift4 - 6'd1)) - 64'd1) : 64'd0;

  always_ff @(posedge stage_clk[5]) begin
    quotient5 <= PRODUCT_WIDTH'(product_wide >>> shift4);
    round5 <= (shift4 != '0) && product_wide[shift4 - 6'd1];
    sticky5 <= |(product_wide & below_round);
    column5 <= column4;
    last5 <= last4;
  end

  // stage 6: round half to even, saturate, ReLU
  logic increment;
  logic above;
  logic below;
  logic [7:0] rounded;
  logic [7:0] saturated;
  logic [7:0] result6;
  column_t column6;
  logic last6;

  assign increment = round5 && (sticky5 || quotient5[0]);
  assign above = (!quotient5[PRODUCT_WIDTH-1] && (|quotient5[PRODUCT_WIDTH-2:7]))
              || (quotient5 == PRODUCT_WIDTH'(127) && increment);
  assign below = quotient5[PRODUCT_WIDTH-1] && !(&quotient5[PRODUCT_WIDTH-2:7]);
  assign rounded = quotient5[7:0] + {7'd0, increment};

  always_comb begin
    if (above) begin
      saturated = 8'h7f;
    end else if (below) begin
      saturated = 8'h80;
    end else begin
      saturated = rounded;
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    result6 <= (relu && saturated[7]) ? 8'h00 : saturated;
    column6 <= column5;
    last6 <= last5;
  end

  // beat assembly
  logic [7:0] held_bytes [ARRAY_COLUMNS];
  logic push;
  logic [31:0] push_data;
  logic hold_clk;

  assign push = stage_valid[STAGES-1] && column6 == LAST_COLUMN;

  cutter_clock_gate u_hold_gate (
    .clk(clk),
    .enable(stage_valid[STAGES-1] && !push),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_bytes[column6] <= result6;
  end

  always_comb begin
    push_data = '0;
    for (int j = 0; j < ARRAY_COLUMNS - 1; j++) begin
      push_data[8*j +: 8] = held_bytes[j];
    end
    push_data[8*(ARRAY_COLUMNS-1) +: 8] = result6;
  end

  // output queue
  logic [32:0] queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] write_pointer;
  logic [QUEUE_BITS-1:0] read_pointer;
  logic [QUEUE_BITS:0] queue_count;
  logic out_load;

  assign out_load = !out_tvalid || out_tready;
  assign pop = out_load && queue_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + QUEUE_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + QUEUE_BITS'(1);
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(push) - (QUEUE_BITS+1)'(pop);
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_clk;

    cutter_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == QUEUE_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [32:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {last6, push_data};
    end

    assign queue[e] = entry;
  end

  // output register at the pin
  // out_tready goes straight to the hold select of this register, because a
  // beat must change in the cycle after it was taken. Everything else uses
  // the registered copy or the pop strobe.
  logic out_clk;

  cutter_clock_gate u_out_gate (
    .clk(clk),
    .enable(pop || !rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      out_tvalid <= 1'b0;
    end else if (out_load) begin
      out_tvalid <= queue_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_sent <= 1'b0;
    end else begin
      tile_sent <= out_tvalid && out_tready && out_tlast;
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_tlast <= 1'b0;
      out_tdata <= '0;
    end else begin
      out_tlast <= queue[read_pointer][32];
      out_tdata <= queue[read_pointer][31:0];
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && queue_count == (QUEUE_BITS+1)'(QUEUE_DEPTH)))
        else $error("output queue overflow");
      assert (!(issuing && drain_release))
        else $error("drain released while issuing");
    end
  end

endmodule
