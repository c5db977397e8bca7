// Requantizer and output stream.
// We read the accumulator's drain copy one channel per cycle, multiply by the
// column's scale in two halves, shift with round half to even, saturate to INT8
// and apply ReLU. Bytes are packed into one beat per site and queued ahead of
// the output register. A site is issued only when its beat has a queue entry
// reserved, so the pipeline itself never stalls.
module cutter_requant
  import cutter_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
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
  localparam int HALF_WIDTH = ACC_WIDTH + 8;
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
          end
        end
      end else if (issue) begin
        if (last_issue) begin
          issuing <= 1'b0;
          drain_release <= 1'b1;
        end else if (column == LAST_COLUMN) begin
          column <= '0;
          site <= site + 4'd1;
        end else begin
          column <= column + column_t'(1);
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
  logic [4:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], issue};
    end
  end

  logic [4:0] stage_clk;

  for (genvar k = 0; k < 5; k++) begin : g_stage_gate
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

  always_ff @(posedge stage_clk[0]) begin
    acc0 <= sums[site][column];
    scale0 <= scales[column];
    shift0 <= shifts[column];
    column0 <= column;
    last0 <= site_last;
  end

  // stage 1: two 26x8 partial products
  logic signed [HALF_WIDTH-1:0] product_low1;
  logic signed [HALF_WIDTH-1:0] product_high1;
  logic [5:0] shift1;
  column_t column1;
  logic last1;

  always_ff @(posedge stage_clk[1]) begin
    product_low1 <= HALF_WIDTH'(acc0 * $signed({1'b0, scale0[7:0]}));
    product_high1 <= HALF_WIDTH'(acc0 * $signed({1'b0, scale0[15:8]}));
    shift1 <= shift0;
    column1 <= column0;
    last1 <= last0;
  end

  // stage 2: full product
  logic signed [PRODUCT_WIDTH-1:0] product2;
  logic [5:0] shift2;
  column_t column2;
  logic last2;

  always_ff @(posedge stage_clk[2]) begin
    product2 <= PRODUCT_WIDTH'(product_low1) + (PRODUCT_WIDTH'(product_high1) <<< 8);
    shift2 <= shift1;
    column2 <= column1;
    last2 <= last1;
  end

  // stage 3: arithmetic shift, round and sticky bits
  logic signed [63:0] product_wide;
  logic [63:0] below_round;
  logic signed [PRODUCT_WIDTH-1:0] quotient3;
  logic round3;
  logic sticky3;
  column_t column3;
  logic last3;

  assign product_wide = 64'(product2);
  assign below_round = (shift2 > 6'd1) ? ((64'd1 << (shift2 - 6'd1)) - 64'd1) : 64'd0;

  always_ff @(posedge stage_clk[3]) begin
    quotient3 <= PRODUCT_WIDTH'(product_wide >>> shift2);
    round3 <= (shift2 != '0) && product_wide[shift2 - 6'd1];
    sticky3 <= |(product_wide & below_round);
    column3 <= column2;
    last3 <= last2;
  end

  // stage 4: round half to even, saturate, ReLU
  logic increment;
  logic above;
  logic below;
  logic [7:0] rounded;
  logic [7:0] saturated;
  logic [7:0] result4;
  column_t column4;
  logic last4;

  assign increment = round3 && (sticky3 || quotient3[0]);
  assign above = (!quotient3[PRODUCT_WIDTH-1] && (|quotient3[PRODUCT_WIDTH-2:7]))
              || (quotient3 == PRODUCT_WIDTH'(127) && increment);
  assign below = quotient3[PRODUCT_WIDTH-1] && !(&quotient3[PRODUCT_WIDTH-2:7]);
  assign rounded = quotient3[7:0] + {7'd0, increment};

  always_comb begin
    if (above) begin
      saturated = 8'h7f;
    end else if (below) begin
      saturated = 8'h80;
    end else begin
      saturated = rounded;
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    result4 <= (relu && saturated[7]) ? 8'h00 : saturated;
    column4 <= column3;
    last4 <= last3;
  end

  // beat assembly
  logic [7:0] held_bytes [ARRAY_COLUMNS];
  logic push;
  logic [31:0] push_data;
  logic hold_clk;

  assign push = stage_valid[4] && column4 == LAST_COLUMN;

  cutter_clock_gate u_hold_gate (
    .clk(clk),
    .enable(stage_valid[4] && !push),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_bytes[column4] <= result4;
  end

  always_comb begin
    push_data = '0;
    for (int j = 0; j < ARRAY_COLUMNS - 1; j++) begin
      push_data[8*j +: 8] = held_bytes[j];
    end
    push_data[8*(ARRAY_COLUMNS-1) +: 8] = result4;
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
      entry <= {last4, push_data};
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
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      tile_sent <= 1'b0;
    end else begin
      if (out_load) begin
        out_tvalid <= queue_count != '0;
      end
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
