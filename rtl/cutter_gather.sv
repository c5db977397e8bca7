// Gather unit.
// Each hit takes a slot of four cycles: its voxel's two feature rows are read
// two cycles apart from bank v[1:0], registered beside the bank, and sent to
// the array as four 64-bit quarters through the 4:1 crossbar. A tile end
// marker takes a slot without reads and travels with the quarters.
module cutter_gather
  import cutter_pkg::*;
(
  input  logic clk,
  input  logic root_clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic scan_en,
  output logic root_enable,
  input  logic feature_write,
  input  logic [1:0] feature_write_bank,
  input  logic [7:0] feature_write_row,
  input  logic [127:0] feature_write_data,
  input  logic issue_hit,
  input  logic issue_marker,
  input  logic issue_swap,
  input  logic [3:0] issue_site,
  input  logic [8:0] issue_voxel,
  input  logic [4:0] issue_tile_sites,
  output logic gather_ready,
  output logic row_valid,
  output logic row_marker,
  output logic row_swap,
  output logic [1:0] row_quarter,
  output logic [3:0] row_site,
  output logic [4:0] row_tile_sites,
  output logic [63:0] row_data,
  output logic row_lookahead
);

  localparam int BANKS = 4;

  typedef struct packed {
    logic marker;
    logic swap;
    logic [1:0] quarter;
    logic [3:0] site;
    logic [4:0] tile_sites;
  } token_t;

  // slot of four cycles
  logic issue;
  logic slot_busy;
  logic [1:0] phase;
  logic slot_hit;
  logic slot_marker;

  assign issue = issue_hit || issue_marker;
  assign gather_ready = !slot_busy || phase == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
      phase <= '0;
      slot_hit <= 1'b0;
      slot_marker <= 1'b0;
    end else if (issue) begin
      slot_busy <= 1'b1;
      phase <= '0;
      slot_hit <= issue_hit;
      slot_marker <= issue_marker;
    end else if (slot_busy) begin
      phase <= phase + 2'd1;
      slot_busy <= phase != 2'd3;
    end
  end

  // slot context
  logic context_clk;
  logic [1:0] slot_bank;
  logic [6:0] slot_row;
  logic [3:0] slot_site;
  logic slot_swap;
  logic [4:0] slot_tile_sites;

  cutter_clock_gate u_context_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    slot_bank <= issue_voxel[1:0];
    slot_row <= issue_voxel[8:2];
    slot_site <= issue_site;
    slot_swap <= issue_swap;
    slot_tile_sites <= issue_tile_sites;
  end

  // feature bank pins, stage 5
  // The first row is read as the slot opens and the second two cycles later.
  logic read_first;
  logic read_second;
  logic [7:0] read_row;
  logic [127:0] pin_data;
  logic [BANKS-1:0] read_valid;
  logic [63:0] bank_quarter [BANKS];
  logic data_clk;

  assign read_first = issue_hit;
  assign read_second = slot_busy && slot_hit && phase == 2'd1;
  assign read_row = read_first ? {issue_voxel[8:2], 1'b0} : {slot_row, 1'b1};

  cutter_clock_gate u_data_gate (
    .clk(clk),
    .enable(feature_write),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    pin_data <= feature_write_data;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_write;
    logic bank_read;
    logic pin_clk;
    logic channel_clk;
    logic [7:0] address;
    logic enable;
    logic write;
    logic [127:0] read_data;

    assign bank_write = feature_write && feature_write_bank == 2'(b);
    assign bank_read = (read_first && issue_voxel[1:0] == 2'(b)) || (read_second && slot_bank == 2'(b));

    // Every bank's address register takes the read row, so the gate's enable
    // does not wait for the bank bits of the issued voxel.
    cutter_clock_gate u_pin_gate (
      .clk(clk),
      .enable(feature_write || read_first || read_second),
      .test_enable(scan_en),
      .gated_clk(pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      address <= bank_write ? feature_write_row : read_row;
    end

    always_ff @(posedge clk) begin
      if (!pin_rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= bank_write || bank_read;
        write <= bank_write;
      end
    end

    cutter_sram_data u_feature_bank (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(address),
      .write_data(pin_data),
      .read_data(read_data)
    );

    // stage 7, the read register in the channel beside the bank
    // The low half holds the quarter that leaves next, or zero. The high half
    // moves down a cycle after a read and the low half clears a cycle later, so
    // stage 8 is a plain OR and the long wire to the array starts at this
    // register. The step flags repeat the RAM pin timing here to keep their
    // selects short, and a reset sets the clear step.
    logic low_clk;
    logic [63:0] channel_low;
    logic [63:0] channel_high;
    logic load_step;
    logic move_step;
    logic clear_step;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_step <= 1'b0;
        move_step <= 1'b0;
        clear_step <= 1'b1;
      end else begin
        load_step <= enable && !write;
        move_step <= load_step;
        clear_step <= move_step;
      end
    end

    assign read_valid[b] = load_step;

    cutter_clock_gate u_channel_gate (
      .clk(root_clk),
      .enable(load_step),
      .test_enable(scan_en),
      .gated_clk(channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_high <= read_data[127:64];
    end

    // The gate runs from the ungated clock, so the clear after a reset does
    // not wait for the root clock.
    cutter_clock_gate u_low_gate (
      .clk(clk),
      .enable(load_step || move_step || clear_step),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (load_step) begin
        channel_low <= read_data[63:0];
      end else if (move_step) begin
        channel_low <= channel_high;
      end else begin
        channel_low <= '0;
      end
    end

    assign bank_quarter[b] = channel_low;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(bank_write && bank_read))
          else $error("feature write met a gather read");
      end
    end
  end

  // quarter tokens, aligned with the read register at stage 7
  logic token_valid;
  token_t token;
  logic stage6_valid;
  logic stage7_valid;
  token_t stage6;
  token_t stage7;
  logic stage6_clk;
  logic stage7_clk;

  assign token_valid = slot_busy && (slot_hit || (slot_marker && phase == 2'd0));
  assign token.marker = slot_marker;
  assign token.swap = slot_swap && phase == 2'd0;
  assign token.quarter = phase;
  assign token.site = slot_site;
  assign token.tile_sites = slot_tile_sites;

  cutter_clock_gate u_stage6_gate (
    .clk(root_clk),
    .enable(token_valid),
    .test_enable(scan_en),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6 <= token;
  end

  cutter_clock_gate u_stage7_gate (
    .clk(root_clk),
    .enable(stage6_valid),
    .test_enable(scan_en),
    .gated_clk(stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7 <= stage6;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      stage6_valid <= token_valid;
      stage7_valid <= stage6_valid;
      row_valid <= stage7_valid;
    end
  end

  // stage 8, quarter select toward the array
  logic [63:0] selected_quarter;
  logic stage8_clk;

  always_comb begin
    selected_quarter = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected_quarter = selected_quarter | bank_quarter[b];
    end
  end

  cutter_clock_gate u_stage8_gate (
    .clk(root_clk),
    .enable(stage7_valid),
    .test_enable(scan_en),
    .gated_clk(stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    row_data <= selected_quarter;
    row_marker <= stage7.marker;
    row_swap <= stage7.swap;
    row_quarter <= stage7.quarter;
    row_site <= stage7.site;
    row_tile_sites <= stage7.tile_sites;
  end

  assign row_lookahead = stage7_valid;

  // root clock request
  logic want;

  assign want = issue || slot_busy || read_valid != '0 || stage6_valid || stage7_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_enable <= 1'b0;
    end else begin
      root_enable <= want;
    end
  end

  // uncontended latency check
  // A hit issued at stage 5 shows its first quarter at stage 8 three edges
  // later, and the array takes it as stage 9 at the next edge.
  logic [3:0] issued_valid;
  logic [3:0][3:0] issued_site;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= '0;
    end else begin
      issued_valid <= {issued_valid[2:0], issue_hit};
    end
  end

  always_ff @(posedge clk) begin
    issued_site[0] <= issue_site;
    for (int k = 1; k < 4; k++) begin
      issued_site[k] <= issued_site[k-1];
    end
  end

  uncontended_quarter: assert property (@(posedge clk) disable iff (!rst_n)
    !issued_valid[3] || (row_valid && !row_marker && row_quarter == 2'd0 && row_site == issued_site[3]))
    else $error("stage 8 quarter late");

endmodule
