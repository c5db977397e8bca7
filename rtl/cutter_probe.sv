// Probe unit.
// A table load computes the neighbour keys of the head tile for one offset
// (stage 1) and opens one of three offset tables for their results. Home
// reads go out of order, one per hash bank and cycle, and a key's second read
// goes beside its home read whenever that bank is free. A second read that
// had to wait is issued only when the home slot holds another key. The oldest
// table is the hit list that feeds the gather, and the younger ones let the
// probe run ahead until it finds the next offset with hits. The unit also
// picks the offset whose weights the weight unit reads into the shadow
// registers, starting with the offset's first keys.
module cutter_probe
  import cutter_pkg::*;
(
  input  logic clk,
  input  logic root_clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic scan_en,
  output logic root_enable,
  input  logic layer_start,
  input  logic layer_busy,
  input  logic [3:0] layer_groups,
  input  logic tile_valid,
  input  logic [4:0] tile_sites,
  input  logic tile_last_of_pass,
  input  logic [TILE_SITES*COORD_WIDTH-1:0] tile_coords,
  output logic tile_release,
  output logic tile_begin,
  output logic pass_end,
  input  logic bank_pointer,
  input  logic next_bank_full,
  output logic pass_begin,
  input  logic hash_write,
  input  logic hash_write_all,
  input  logic [1:0] hash_write_bank,
  input  logic [7:0] hash_write_row,
  input  logic [HASH_ENTRY_WIDTH-1:0] hash_write_data,
  input  logic gather_ready,
  input  logic drain_valid,
  input  logic drain_move,
  output logic issue_hit,
  output logic issue_marker,
  output logic issue_swap,
  output logic [3:0] issue_site,
  output logic [8:0] issue_voxel,
  output logic [4:0] issue_tile_sites,
  output logic issue_last_of_pass,
  output logic issue_bank,
  output logic fetch_start,
  output logic [4:0] fetch_offset,
  output logic fetch_bank,
  input  logic fetch_ready,
  input  logic fetch_complete,
  input  logic row_valid,
  input  logic row_marker,
  input  logic [1:0] row_quarter,
  input  logic [3:0] row_site
);

  localparam int SITES = TILE_SITES;
  localparam int TABLES = 3;
  localparam int BANKS = 4;
  localparam int VOXEL_BITS = $clog2(VOXELS);

  typedef logic [SITES-1:0] site_mask_t;
  typedef logic [1:0] table_t;

  // hash folds
  function automatic logic [9:0] home_fold(input logic [COORD_WIDTH-1:0] c);
    logic [7:0] x;
    logic [7:0] y;
    logic [7:0] z;
    x = c[7:0];
    y = c[15:8];
    z = c[23:16];
    home_fold[0] = x[0] ^ y[0] ^ z[0];
    home_fold[1] = x[1] ^ y[1] ^ z[1];
    home_fold[2] = x[5] ^ y[1] ^ z[2] ^ z[3] ^ z[4] ^ z[6];
    home_fold[3] = x[3] ^ x[6] ^ y[0] ^ y[2] ^ y[4] ^ y[6] ^ z[0] ^ z[7];
    home_fold[4] = x[3] ^ y[2] ^ y[5] ^ z[4] ^ z[6];
    home_fold[5] = x[1] ^ x[3] ^ x[7] ^ y[4];
    home_fold[6] = x[0] ^ x[6] ^ y[1] ^ y[2] ^ y[4] ^ z[5];
    home_fold[7] = x[0] ^ y[1] ^ y[3] ^ y[6] ^ y[7] ^ z[1] ^ z[3] ^ z[7];
    home_fold[8] = x[2] ^ x[5] ^ z[2] ^ z[5];
    home_fold[9] = x[4] ^ y[0] ^ y[3] ^ z[2] ^ z[5] ^ z[6];
  endfunction

  function automatic logic [7:0] second_fold(input logic [COORD_WIDTH-1:0] c);
    logic [7:0] x;
    logic [7:0] y;
    logic [7:0] z;
    x = c[7:0];
    y = c[15:8];
    z = c[23:16];
    second_fold[0] = x[0] ^ x[7] ^ y[0] ^ y[6] ^ z[0] ^ z[1] ^ z[6] ^ z[7];
    second_fold[1] = x[0] ^ x[3] ^ x[4] ^ y[0] ^ y[1] ^ y[5] ^ y[6] ^ z[7];
    second_fold[2] = x[1] ^ x[5] ^ x[6] ^ y[2] ^ y[5] ^ z[0] ^ z[1] ^ z[2] ^ z[4] ^ z[5] ^ z[6];
    second_fold[3] = x[1] ^ x[4] ^ x[7] ^ y[3] ^ y[4] ^ y[5] ^ y[7] ^ z[3] ^ z[4] ^ z[5] ^ z[7];
    second_fold[4] = x[2] ^ x[4] ^ x[5] ^ y[0] ^ y[2] ^ y[6] ^ y[7] ^ z[0] ^ z[2];
    second_fold[5] = x[3] ^ x[7] ^ y[2] ^ y[7] ^ z[1] ^ z[2] ^ z[3] ^ z[6];
    second_fold[6] = x[2] ^ y[1] ^ y[2] ^ y[4] ^ y[5];
    second_fold[7] = x[6] ^ y[3] ^ y[4] ^ z[0] ^ z[1] ^ z[3];
  endfunction

  // one axis moved by -1, 0 or +1 (delta 0, 1, 2), with the out-of-range flag on top
  function automatic logic [8:0] step(input logic [7:0] value, input logic [1:0] delta);
    if (delta == 2'd0) begin
      step = {value == 8'd0, value - 8'd1};
    end else if (delta == 2'd2) begin
      step = {value == 8'hff, value + 8'd1};
    end else begin
      step = {1'b0, value};
    end
  endfunction

  // no more than one bit set, as a tree
  function automatic logic at_most_one(input site_mask_t mask);
    logic [SITES-1:0] any [5];
    logic [SITES-1:0] two [5];
    any[0] = mask;
    two[0] = '0;
    for (int k = 1; k < 5; k++) begin
      any[k] = '0;
      two[k] = '0;
      for (int j = 0; j < (SITES >> k); j++) begin
        any[k][j] = any[k-1][2*j] || any[k-1][2*j+1];
        two[k][j] = two[k-1][2*j] || two[k-1][2*j+1] || (any[k-1][2*j] && any[k-1][2*j+1]);
      end
    end
    at_most_one = !two[4][0];
  endfunction

  function automatic logic [3:0] lowest(input site_mask_t mask);
    lowest = '0;
    for (int i = SITES - 1; i >= 0; i--) begin
      if (mask[i]) begin
        lowest = 4'(i);
      end
    end
  endfunction

  // offset walk
  logic [4:0] offset;
  logic [1:0] delta_x;
  logic [1:0] delta_y;
  logic [1:0] delta_z;
  logic tile_parity;
  logic pass_pending;

  // neighbour keys of the next table
  logic [COORD_WIDTH-1:0] new_coord [SITES];
  logic [9:0] new_home [SITES];
  logic [7:0] new_second [SITES];
  site_mask_t new_valid;

  always_comb begin
    for (int i = 0; i < SITES; i++) begin
      logic [8:0] nx;
      logic [8:0] ny;
      logic [8:0] nz;
      nx = step(tile_coords[i*COORD_WIDTH +: 8], delta_x);
      ny = step(tile_coords[i*COORD_WIDTH + 8 +: 8], delta_y);
      nz = step(tile_coords[i*COORD_WIDTH + 16 +: 8], delta_z);
      new_coord[i] = {nz[7:0], ny[7:0], nx[7:0]};
      new_home[i] = home_fold(new_coord[i]);
      new_second[i] = second_fold(new_coord[i]);
      new_valid[i] = (5'(i) < tile_sites) && !nx[8] && !ny[8] && !nz[8];
    end
  end

  // key table, stage 1
  logic [COORD_WIDTH-1:0] key_coord [SITES];
  logic [9:0] key_home [SITES];
  logic [7:0] key_second [SITES];
  site_mask_t key_pending;
  table_t key_table;
  logic load;
  table_t load_table;
  logic key_clk;

  cutter_clock_gate u_key_gate (
    .clk(root_clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_coord <= new_coord;
    key_home <= new_home;
    key_second <= new_second;
  end

  // read issue, one read per bank and cycle
  // A deferred second read goes first in its bank, then a home read, then the
  // second read of the home read picked in the partner bank (bank ^ 2).
  logic issue_allowed;
  logic [BANKS-1:0] deferred_valid;
  logic [COORD_WIDTH-1:0] deferred_key [BANKS];
  logic [7:0] deferred_row [BANKS];
  table_t deferred_table [BANKS];
  logic [3:0] deferred_index [BANKS];

  logic [BANKS-1:0] home_found;
  logic [3:0] home_index [BANKS];
  logic [COORD_WIDTH-1:0] home_key [BANKS];
  logic [7:0] home_row [BANKS];
  logic [7:0] home_second_row [BANKS];
  logic [BANKS-1:0] issue_deferred;
  logic [BANKS-1:0] issue_home;
  logic [BANKS-1:0] issue_pair;
  logic [BANKS-1:0] issue_any;
  site_mask_t home_taken;

  assign issue_allowed = root_enable && !hash_write;

  // The next table may load only when every pending key leaves in this
  // cycle, which is checked per bank without waiting for the picks.
  logic all_issue;

  always_comb begin
    home_taken = '0;
    all_issue = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      site_mask_t candidates;
      for (int i = 0; i < SITES; i++) begin
        candidates[i] = key_pending[i] && key_home[i][1:0] == 2'(b);
      end
      if (candidates != '0 && !(issue_allowed && !deferred_valid[b] && at_most_one(candidates))) begin
        all_issue = 1'b0;
      end
      home_found[b] = issue_allowed && !deferred_valid[b] && |candidates;
      home_index[b] = lowest(candidates);
      home_key[b] = key_coord[home_index[b]];
      home_row[b] = key_home[home_index[b]][9:2];
      home_second_row[b] = key_second[home_index[b]];
      if (home_found[b]) begin
        home_taken[home_index[b]] = 1'b1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      issue_deferred[b] = issue_allowed && deferred_valid[b];
      issue_home[b] = home_found[b];
      issue_pair[b] = issue_allowed && !deferred_valid[b] && !home_found[b] && home_found[b ^ 2];
      issue_any[b] = issue_deferred[b] || issue_home[b] || issue_pair[b];
    end
  end

  // hash bank pins, stage 2
  logic [HASH_ENTRY_WIDTH-1:0] pin_data;
  logic [HASH_ENTRY_WIDTH-1:0] read_data [BANKS];
  logic data_clk;

  cutter_clock_gate u_data_gate (
    .clk(clk),
    .enable(hash_write),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    pin_data <= hash_write_data;
  end

  // stage 2 and 3 tags travel with each read
  typedef struct packed {
    table_t table_index;
    logic [3:0] site;
    logic second;
    logic paired;
    logic [COORD_WIDTH-1:0] key;
    logic [7:0] second_row;
  } tag_t;

  logic [BANKS-1:0] s2_valid;
  logic [BANKS-1:0] s3_valid;
  tag_t s3 [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_write;
    logic [7:0] row;
    logic [7:0] address;
    logic enable;
    logic write;
    tag_t next_tag;
    tag_t s2_tag;
    tag_t s3_tag;
    logic pin_clk;
    logic s2_clk;
    logic s3_clk;

    assign bank_write = hash_write && (hash_write_all || hash_write_bank == 2'(b));

    always_comb begin
      if (issue_deferred[b]) begin
        row = deferred_row[b];
        next_tag.table_index = deferred_table[b];
        next_tag.site = deferred_index[b];
        next_tag.second = 1'b1;
        next_tag.paired = 1'b0;
        next_tag.key = deferred_key[b];
      end else if (issue_home[b]) begin
        row = home_row[b];
        next_tag.table_index = key_table;
        next_tag.site = home_index[b];
        next_tag.second = 1'b0;
        next_tag.paired = issue_pair[b ^ 2];
        next_tag.key = home_key[b];
      end else begin
        row = home_second_row[b ^ 2];
        next_tag.table_index = key_table;
        next_tag.site = home_index[b ^ 2];
        next_tag.second = 1'b1;
        next_tag.paired = 1'b1;
        next_tag.key = home_key[b ^ 2];
      end
      next_tag.second_row = home_second_row[b];
    end

    cutter_clock_gate u_pin_gate (
      .clk(clk),
      .enable(bank_write || issue_any[b]),
      .test_enable(scan_en),
      .gated_clk(pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      address <= bank_write ? hash_write_row : row;
    end

    always_ff @(posedge clk) begin
      if (!pin_rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= bank_write || issue_any[b];
        write <= bank_write;
      end
    end

    cutter_sram_hash u_hash_bank (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(address),
      .write_data(pin_data),
      .read_data(read_data[b])
    );

    cutter_clock_gate u_s2_gate (
      .clk(root_clk),
      .enable(issue_any[b]),
      .test_enable(scan_en),
      .gated_clk(s2_clk)
    );

    always_ff @(posedge s2_clk) begin
      s2_tag <= next_tag;
    end

    cutter_clock_gate u_s3_gate (
      .clk(root_clk),
      .enable(s2_valid[b]),
      .test_enable(scan_en),
      .gated_clk(s3_clk)
    );

    always_ff @(posedge s3_clk) begin
      s3_tag <= s2_tag;
    end

    assign s3[b] = s3_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= '0;
      s3_valid <= '0;
    end else begin
      s2_valid <= issue_any;
      s3_valid <= s2_valid;
    end
  end

  // compare and return crossbar
  // A home slot that is empty settles the key as absent, even if a paired
  // second read found it, because the table builder never leaves a key
  // behind an empty home slot and a deferred read would not look.
  logic [BANKS-1:0] entry_valid;
  logic [BANKS-1:0] match;
  logic [BANKS-1:0] result_valid;
  logic [BANKS-1:0] result_hit;
  logic [VOXEL_BITS-1:0] result_voxel [BANKS];
  logic [BANKS-1:0] defer_request;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      entry_valid[b] = read_data[b][HASH_ENTRY_WIDTH-1];
      match[b] = entry_valid[b] && read_data[b][VOXEL_BITS +: COORD_WIDTH] == s3[b].key;
    end
    for (int b = 0; b < BANKS; b++) begin
      result_valid[b] = 1'b0;
      result_hit[b] = 1'b0;
      result_voxel[b] = read_data[b][VOXEL_BITS-1:0];
      defer_request[b] = 1'b0;
      if (s3_valid[b] && !s3[b].second && s3[b].paired) begin
        result_valid[b] = 1'b1;
        if (match[b]) begin
          result_hit[b] = 1'b1;
        end else if (entry_valid[b] && match[b ^ 2]) begin
          result_hit[b] = 1'b1;
          result_voxel[b] = read_data[b ^ 2][VOXEL_BITS-1:0];
        end
      end else if (s3_valid[b] && !s3[b].second) begin
        result_valid[b] = match[b] || !entry_valid[b];
        result_hit[b] = match[b];
        defer_request[b] = !match[b] && entry_valid[b];
      end else if (s3_valid[b] && !s3[b].paired) begin
        result_valid[b] = 1'b1;
        result_hit[b] = match[b];
      end
    end
  end

  // stage 4 results, one register per bank
  // Each bank's result is registered beside the bank and reaches the offset
  // tables in the next cycle. A hit for the head table that finds no other
  // hit there is issued straight from this register, so the table update
  // adds no stage.
  logic [BANKS-1:0] stage4_valid;
  logic [BANKS-1:0] stage4_hit;
  logic [VOXEL_BITS-1:0] stage4_voxel [BANKS];
  table_t stage4_table [BANKS];
  logic [3:0] stage4_site [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= '0;
      stage4_hit <= '0;
    end else begin
      stage4_valid <= result_valid;
      stage4_hit <= result_hit;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_result
    logic result_clk;
    logic [VOXEL_BITS-1:0] voxel;
    table_t table_index;
    logic [3:0] site;

    cutter_clock_gate u_gate (
      .clk(root_clk),
      .enable(s3_valid[b]),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      voxel <= result_voxel[b];
      table_index <= s3[b].table_index;
      site <= s3[b].site;
    end

    assign stage4_voxel[b] = voxel;
    assign stage4_table[b] = table_index;
    assign stage4_site[b] = site;
  end

  // deferred second reads, one register per bank, fed from the partner bank
  // The deferred read has first claim on its bank, so it always leaves in the
  // cycle after it arrives and one register is enough.
  for (genvar b = 0; b < BANKS; b++) begin : g_deferred
    logic deferred_clk;
    logic valid;
    logic [COORD_WIDTH-1:0] held_key;
    logic [7:0] held_row;
    table_t held_table;
    logic [3:0] held_site;

    cutter_clock_gate u_gate (
      .clk(root_clk),
      .enable(defer_request[b ^ 2]),
      .test_enable(scan_en),
      .gated_clk(deferred_clk)
    );

    always_ff @(posedge deferred_clk) begin
      held_key <= s3[b ^ 2].key;
      held_row <= s3[b ^ 2].second_row;
      held_table <= s3[b ^ 2].table_index;
      held_site <= s3[b ^ 2].site;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= defer_request[b ^ 2] || (valid && !issue_deferred[b]);
      end
    end

    assign deferred_valid[b] = valid;
    assign deferred_key[b] = held_key;
    assign deferred_row[b] = held_row;
    assign deferred_table[b] = held_table;
    assign deferred_index[b] = held_site;
  end

  // offset tables, filled from the stage 4 results
  logic [TABLES-1:0] table_busy;
  logic [4:0] table_offset [TABLES];
  logic [TABLES-1:0] table_bank;
  logic [TABLES-1:0] table_tile_end;
  logic [TABLES-1:0] table_last_of_pass;
  logic [4:0] table_sites [TABLES];
  logic [TABLES-1:0] table_parity;
  logic [TABLES-1:0] table_started;
  logic [TABLES-1:0] table_any_hit;
  site_mask_t table_waiting [TABLES];
  site_mask_t table_hit [TABLES];
  logic [VOXEL_BITS-1:0] table_voxel [TABLES][SITES];
  logic [TABLES-1:0] older [TABLES];

  site_mask_t resolve_any [TABLES];
  site_mask_t resolve_hit [TABLES];
  logic [1:0] resolve_bank [TABLES][SITES];

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      resolve_any[t] = '0;
      resolve_hit[t] = '0;
      for (int i = 0; i < SITES; i++) begin
        resolve_bank[t][i] = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (stage4_valid[b] && stage4_table[b] == table_t'(t) && stage4_site[b] == 4'(i)) begin
            resolve_any[t][i] = 1'b1;
            resolve_hit[t][i] = stage4_hit[b];
            resolve_bank[t][i] = 2'(b);
          end
        end
      end
    end
  end

  for (genvar t = 0; t < TABLES; t++) begin : g_voxel
    logic voxel_clk;
    logic [VOXEL_BITS-1:0] voxel [SITES];

    cutter_clock_gate u_gate (
      .clk(root_clk),
      .enable(|resolve_hit[t]),
      .test_enable(scan_en),
      .gated_clk(voxel_clk)
    );

    always_ff @(posedge voxel_clk) begin
      for (int i = 0; i < SITES; i++) begin
        if (resolve_hit[t][i]) begin
          voxel[i] <= stage4_voxel[resolve_bank[t][i]];
        end
      end
    end

    assign table_voxel[t] = voxel;
  end

  // table order: older[u][t] is set when table u was loaded before table t
  logic [TABLES-1:0] head;
  table_t head_table;
  logic head_exists;
  site_mask_t head_hits;
  logic head_complete;
  logic head_ready;
  logic head_done;
  logic [3:0] head_site;
  logic [TABLES-1:0] complete;
  logic [TABLES-1:0] empty;
  logic [TABLES-1:0] freeing;
  logic [TABLES-1:0] attach;
  logic [TABLES-1:0] attach_target;
  logic shadow_busy;
  table_t shadow_table;
  logic marker_pending;
  logic drain_free;

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      logic blocked;
      blocked = 1'b0;
      for (int u = 0; u < TABLES; u++) begin
        if (u != t && table_busy[u] && older[u][t]) begin
          blocked = 1'b1;
        end
      end
      head[t] = table_busy[t] && !blocked;
      complete[t] = table_busy[t] && table_waiting[t] == '0;
      empty[t] = complete[t] && !table_any_hit[t];
    end
  end

  always_comb begin
    head_table = '0;
    for (int t = TABLES - 1; t >= 0; t--) begin
      if (head[t]) begin
        head_table = table_t'(t);
      end
    end
  end

  assign head_exists = |table_busy;

  // Each table's next stored hit is found before the head is known, and the
  // head only selects among them at the end.
  logic [3:0] next_site [TABLES];
  logic [VOXEL_BITS-1:0] next_voxel [TABLES];

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      next_site[t] = lowest(table_hit[t]);
      next_voxel[t] = table_voxel[t][next_site[t]];
    end
  end

  assign head_hits = table_hit[head_table];
  assign head_complete = table_waiting[head_table] == '0;
  assign head_site = next_site[head_table];
  assign head_ready = table_started[head_table]
                   || (shadow_busy && shadow_table == head_table && fetch_ready);
  assign head_done = head_exists && head_complete && head_hits == '0;
  assign drain_free = !drain_valid && !marker_pending;

  // hits of the head table still in the stage 4 register
  logic [BANKS-1:0] fresh;
  logic [1:0] fresh_bank;
  logic fresh_any;
  logic stored;

  always_comb begin
    fresh_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      fresh[b] = stage4_hit[b] && stage4_table[b] == head_table;
      if (fresh[b]) begin
        fresh_bank = 2'(b);
      end
    end
  end

  assign fresh_any = fresh != '0;
  assign stored = head_hits != '0;

  // gather issue, one hit or tile end marker per slot
  // Stored hits go first, and a fresh hit is issued only when none is stored.
  assign issue_hit = gather_ready && head_exists && (stored || fresh_any) && head_ready;
  assign issue_marker = gather_ready && head_done && table_tile_end[head_table] && drain_free;
  assign issue_swap = !table_started[head_table];
  assign issue_site = stored ? head_site : stage4_site[fresh_bank];
  assign issue_voxel = stored ? next_voxel[head_table] : stage4_voxel[fresh_bank];
  assign issue_tile_sites = table_sites[head_table];
  assign issue_last_of_pass = table_last_of_pass[head_table];
  assign issue_bank = table_bank[head_table];

  // Tables without hits leave at once, except a tile's last offset, which
  // hands its end marker to the next older table of the same tile.
  // A table with no hit left leaves at the edge that takes its last results
  // (early_free), because a younger table's first hit may reach stage 4 in
  // the next cycle and must find itself at the head. Only a table that takes
  // a tile end in the same cycle stays, or the end marker would be lost.
  // For a table without the end marker, leaving[t] equals freeing[t], but it
  // does not wait for the head's hit list and the gather.
  logic [TABLES-1:0] leaving;
  logic [TABLES-1:0] early_free;

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      freeing[t] = (empty[t] && !table_tile_end[t])
                || (head[t] && head_done && (!table_tile_end[t] || issue_marker));
      leaving[t] = complete[t] && (!table_any_hit[t] || (head[t] && table_hit[t] == '0));
    end
    attach = '0;
    attach_target = '0;
    for (int t = 0; t < TABLES; t++) begin
      logic found;
      table_t next_older;
      found = 1'b0;
      next_older = '0;
      for (int u = 0; u < TABLES; u++) begin
        if (u != t && table_busy[u] && older[u][t]) begin
          if (!found || older[next_older][u]) begin
            next_older = table_t'(u);
          end
          found = 1'b1;
        end
      end
      if (!head[t] && empty[t] && table_tile_end[t] && found
          && table_parity[next_older] == table_parity[t]
          && !table_tile_end[next_older] && !leaving[next_older]) begin
        attach[t] = 1'b1;
        attach_target[next_older] = 1'b1;
      end
    end
    for (int t = 0; t < TABLES; t++) begin
      early_free[t] = table_busy[t] && !table_tile_end[t] && !attach_target[t]
                   && table_hit[t] == '0 && resolve_hit[t] == '0
                   && table_waiting[t] != '0 && (table_waiting[t] & ~resolve_any[t]) == '0;
    end
  end

  // A hit still in the stage 4 register already counts for its table.
  logic [TABLES-1:0] arriving_hit;

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      arriving_hit[t] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        arriving_hit[t] = arriving_hit[t] || (stage4_hit[b] && stage4_table[b] == table_t'(t));
      end
    end
  end

  // weight fetch
  // Rows are read from the cycle an offset's keys load, before its hits are
  // known. The fetch starts for the walk's next offset and passes to that
  // table at the load. The table keeps it while its first reads are on their
  // way and once it has a hit, and otherwise gives it up to the next offset.
  // The oldest table with hits and no weights takes it back from any other.
  logic [2:0] load_history;
  table_t young_table;
  logic young;
  logic [TABLES-1:0] needs_weights;
  logic need_any;
  table_t need_table;
  logic shadow_next;
  logic owner_keeps;
  logic next_allowed;
  logic [2:0] swap_history;
  logic fetch_locked;
  logic start_table;
  table_t start_index;

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      needs_weights[t] = table_busy[t] && !table_started[t] && table_any_hit[t];
    end
    need_table = '0;
    for (int t = TABLES - 1; t >= 0; t--) begin
      logic blocked;
      blocked = 1'b0;
      for (int u = 0; u < TABLES; u++) begin
        if (u != t && needs_weights[u] && older[u][t]) begin
          blocked = 1'b1;
        end
      end
      if (needs_weights[t] && !blocked) begin
        need_table = table_t'(t);
      end
    end
  end

  assign need_any = needs_weights != '0;
  assign young = load_history != '0 && table_busy[young_table];
  assign owner_keeps = shadow_busy
                    && (needs_weights[shadow_table] || arriving_hit[shadow_table] || (young && young_table == shadow_table));
  assign next_allowed = layer_busy && !layer_start && (!pass_pending || next_bank_full);

  // A first hit goes to the gather with at most four rows of its fetch left,
  // and the gather, busy with that hit, lets no scale read in before they are
  // read. No fetch starts in the next three cycles, so no shadow quarter is
  // overwritten before the array has taken it. A first hit whose rows have
  // all been read locks nothing: a fetch started a cycle later writes row 0
  // on the edge at which quarter 0 takes the old shadow value. The table gives up the
  // shadow registers a cycle after its first hit or after it is freed, from
  // registers, which is early enough because a freed table loads again in
  // the next cycle at the soonest.
  assign fetch_locked = swap_history != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_history <= '0;
    end else begin
      swap_history <= {swap_history[1:0], issue_hit && issue_swap && !fetch_complete};
    end
  end

  always_comb begin
    start_table = need_any || young;
    start_index = need_any ? need_table : young_table;
    fetch_start = 1'b0;
    if (!fetch_locked) begin
      if (need_any) begin
        fetch_start = !(shadow_busy && shadow_table == need_table);
      end else if (!owner_keeps && young) begin
        fetch_start = 1'b1;
      end else if (!owner_keeps && !shadow_next) begin
        fetch_start = next_allowed;
      end
    end
  end

  assign fetch_offset = start_table ? table_offset[start_index] : offset;
  assign fetch_bank = start_table ? table_bank[start_index] : (pass_pending ? !bank_pointer : bank_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_busy <= 1'b0;
      shadow_next <= 1'b0;
      shadow_table <= '0;
      marker_pending <= 1'b0;
    end else begin
      if (fetch_start) begin
        shadow_busy <= start_table || load;
        shadow_next <= !start_table && !load;
        shadow_table <= start_table ? start_index : load_table;
      end else if (shadow_next) begin
        shadow_busy <= load;
        shadow_next <= !load && !layer_start;
        shadow_table <= load_table;
      end else if (swap_history[0] || !table_busy[shadow_table]) begin
        shadow_busy <= 1'b0;
      end
      if (issue_marker) begin
        marker_pending <= 1'b1;
      end else if (drain_move) begin
        marker_pending <= 1'b0;
      end
    end
  end

  // table load
  logic [TABLES-1:0] free_tables;
  logic last_offset;

  assign free_tables = ~table_busy;
  assign last_offset = offset == 5'(OFFSETS - 1);
  // Tables load at least four cycles apart, so the table before has its
  // first results, which decide whether it keeps the weight fetch, by the
  // cycle the new table needs it.
  assign load = root_enable && layer_busy && tile_valid && !hash_write
             && all_issue && free_tables != '0
             && (!pass_pending || next_bank_full) && load_history == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_history <= '0;
    end else begin
      load_history <= {load_history[1:0], load};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      young_table <= load_table;
    end
  end

  always_comb begin
    load_table = '0;
    for (int t = TABLES - 1; t >= 0; t--) begin
      if (free_tables[t]) begin
        load_table = table_t'(t);
      end
    end
  end

  assign tile_release = load && last_offset;
  assign tile_begin = load && offset == '0;
  // A pass begins as soon as its bank is full, without waiting for its first
  // tile, so a host may queue the next weight packet before the sites.
  logic [3:0] passes_begun;

  assign pass_begin = layer_busy && !layer_start && pass_pending && next_bank_full && passes_begun != layer_groups;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes_begun <= '0;
    end else if (layer_start) begin
      passes_begun <= '0;
    end else if (pass_begin) begin
      passes_begun <= passes_begun + 4'd1;
    end
  end

  assign pass_end = tile_release && tile_last_of_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      delta_x <= '0;
      delta_y <= '0;
      delta_z <= '0;
      tile_parity <= 1'b0;
      pass_pending <= 1'b0;
      key_pending <= '0;
      key_table <= '0;
    end else begin
      key_pending <= key_pending & ~home_taken;
      if (layer_start) begin
        offset <= '0;
        delta_x <= '0;
        delta_y <= '0;
        delta_z <= '0;
        pass_pending <= 1'b1;
      end else if (load) begin
        key_pending <= new_valid;
        key_table <= load_table;
        if (last_offset) begin
          offset <= '0;
          delta_x <= '0;
          delta_y <= '0;
          delta_z <= '0;
          tile_parity <= !tile_parity;
          pass_pending <= tile_last_of_pass;
        end else begin
          offset <= offset + 5'd1;
          pass_pending <= pass_pending && !pass_begin;
          if (delta_x != 2'd2) begin
            delta_x <= delta_x + 2'd1;
          end else begin
            delta_x <= '0;
            if (delta_y != 2'd2) begin
              delta_y <= delta_y + 2'd1;
            end else begin
              delta_y <= '0;
              delta_z <= delta_z + 2'd1;
            end
          end
        end
      end else if (pass_begin) begin
        pass_pending <= 1'b0;
      end
    end
  end

  // table state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy <= '0;
      table_tile_end <= '0;
      table_started <= '0;
      table_any_hit <= '0;
      for (int t = 0; t < TABLES; t++) begin
        table_waiting[t] <= '0;
        table_hit[t] <= '0;
        older[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TABLES; t++) begin
        if (load && load_table == table_t'(t)) begin
          table_busy[t] <= 1'b1;
          table_tile_end[t] <= last_offset;
          table_started[t] <= 1'b0;
          table_any_hit[t] <= 1'b0;
          table_waiting[t] <= new_valid;
          table_hit[t] <= '0;
          for (int u = 0; u < TABLES; u++) begin
            older[t][u] <= 1'b0;
            older[u][t] <= u != t && table_busy[u];
          end
        end else begin
          if (freeing[t] || attach[t] || early_free[t]) begin
            table_busy[t] <= 1'b0;
          end
          if (attach_target[t]) begin
            table_tile_end[t] <= 1'b1;
          end
          if (issue_hit && head_table == table_t'(t)) begin
            table_started[t] <= 1'b1;
          end
          if (resolve_hit[t] != '0) begin
            table_any_hit[t] <= 1'b1;
          end
          table_waiting[t] <= table_waiting[t] & ~resolve_any[t];
          table_hit[t] <= (table_hit[t] | resolve_hit[t])
                        & ~((issue_hit && head_table == table_t'(t)) ? site_mask_t'(1) << issue_site : '0);
        end
      end
    end
  end

  // table fields set at load
  always_ff @(posedge clk) begin
    if (load) begin
      table_offset[load_table] <= offset;
      table_bank[load_table] <= pass_pending ? !bank_pointer : bank_pointer;
      table_last_of_pass[load_table] <= tile_last_of_pass;
      table_sites[load_table] <= tile_sites;
      table_parity[load_table] <= tile_parity;
    end
  end

  // root clock request
  logic want;

  assign want = (layer_busy && tile_valid) || key_pending != '0 || s2_valid != '0 || s3_valid != '0
             || deferred_valid != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_enable <= 1'b0;
    end else begin
      root_enable <= want;
    end
  end

  // probe-to-array latency check
  // Each key is followed from stage 1 to the edge at which the first quarter
  // of its hit enters the array. Nine stages are allowed, plus what its bank
  // conflicts cost: every cycle its home read waited for its bank, three for
  // a deferred second read, and every cycle from the load to stage 3 in which
  // the weight bank was busy elsewhere (a scale read, or the rows of another
  // offset's first hit). A hit that arrives when its offset no longer holds
  // the weight fetch restarts it at row 0, which costs READY_ROW + 1 cycles in
  // place of the weight bank's, and only a key that met a conflict may do so.
  // A hit that finds work ahead of it is queued rather than late and is not
  // checked: at stage 4 a busy gather slot, a stored or lower-bank hit of its
  // offset, or an older offset that is still probing, holds hits or carries a
  // tile end, and later another hit of its offset that goes first.
  localparam int PATH_STAGES = 9;
  localparam int DEFER_STAGES = 3;

  function automatic int restart_stages();
    int lead;
    restart_stages = 0;
    for (int q = 0; q < 4; q++) begin
      lead = (ARRAY_COLUMNS * (8 * q + 8) - 1) / 16 - q;
      if (lead + 1 > restart_stages) begin
        restart_stages = lead + 1;
      end
    end
  endfunction

  localparam int RESTART_STAGES = restart_stages();

  logic [4:0] table_stage [TABLES];
  logic [2:0] weight_delay [TABLES];
  logic [4:0] key_delay [TABLES][SITES];
  site_mask_t key_queued [TABLES];
  site_mask_t key_restart [TABLES];
  logic [BANKS-1:0] in_line;
  logic scale_read;
  logic weight_busy;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      in_line[b] = gather_ready && table_hit[stage4_table[b]] == '0;
      for (int c = 0; c < b; c++) begin
        if (stage4_hit[c] && stage4_table[c] == stage4_table[b]) begin
          in_line[b] = 1'b0;
        end
      end
      for (int u = 0; u < TABLES; u++) begin
        if (table_busy[u] && older[u][stage4_table[b]]
            && (table_waiting[u] != '0 || table_hit[u] != '0 || table_tile_end[u])) begin
          in_line[b] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_read <= 1'b0;
    end else begin
      scale_read <= issue_marker;
    end
  end

  assign weight_busy = scale_read || (issue_hit && issue_swap) || swap_history != '0;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TABLES; t++) begin
      if (load && load_table == table_t'(t)) begin
        table_stage[t] <= 5'd1;
        weight_delay[t] <= 3'(weight_busy);
        key_queued[t] <= '0;
        key_restart[t] <= '0;
        for (int i = 0; i < SITES; i++) begin
          key_delay[t][i] <= '0;
        end
      end else begin
        if (table_stage[t] != '1) begin
          table_stage[t] <= table_stage[t] + 5'd1;
        end
        if (weight_busy && table_stage[t] < 5'd4 && weight_delay[t] != '1) begin
          weight_delay[t] <= weight_delay[t] + 3'd1;
        end
        for (int i = 0; i < SITES; i++) begin
          if (key_table == table_t'(t) && key_pending[i] && !home_taken[i] && key_delay[t][i] != '1) begin
            key_delay[t][i] <= key_delay[t][i] + 5'd1;
          end
        end
        // stored hits wait behind the one that goes, which the site order may put first
        if (issue_hit && head_table == table_t'(t)) begin
          key_queued[t] <= key_queued[t] | (table_hit[t] & ~(site_mask_t'(1) << issue_site));
        end
        for (int b = 0; b < BANKS; b++) begin
          if (defer_request[b] && s3[b].table_index == table_t'(t)) begin
            key_delay[t][s3[b].site] <= key_delay[t][s3[b].site] + 5'(DEFER_STAGES);
          end
          if (stage4_hit[b] && stage4_table[b] == table_t'(t)) begin
            if (!in_line[b]) begin
              key_queued[t][stage4_site[b]] <= 1'b1;
            end
            if (!table_started[t] && !(shadow_busy && shadow_table == table_t'(t))) begin
              key_restart[t][stage4_site[b]] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // the issued hit until its first quarter leaves stage 8
  logic flight_valid;
  logic flight_checked;
  logic [4:0] flight_stage;
  logic [5:0] flight_limit;
  logic [3:0] flight_site;
  logic [4:0] issue_delay;
  logic issue_conflict;
  logic arrival;

  assign arrival = row_valid && !row_marker && row_quarter == 2'd0;
  assign issue_delay = key_delay[head_table][issue_site];
  assign issue_conflict = issue_delay != '0 || weight_delay[head_table] != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_checked <= 1'b0;
    end else if (issue_hit) begin
      flight_valid <= 1'b1;
      flight_checked <= !key_queued[head_table][issue_site];
    end else if (arrival) begin
      flight_valid <= 1'b0;
      flight_checked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_hit) begin
      flight_stage <= table_stage[head_table] + 5'd1;
      flight_site <= issue_site;
      if (key_restart[head_table][issue_site]) begin
        flight_limit <= 6'(PATH_STAGES) + 6'(issue_delay) + (issue_conflict ? 6'(RESTART_STAGES) : 6'd0);
      end else begin
        flight_limit <= 6'(PATH_STAGES) + 6'(issue_delay) + 6'(weight_delay[head_table]);
      end
    end else if (flight_stage != '1) begin
      flight_stage <= flight_stage + 5'd1;
    end
  end

  probe_to_array: assert property (@(posedge clk) disable iff (!rst_n)
    !(arrival && flight_checked) || (flight_valid && row_site == flight_site && 6'(flight_stage) < flight_limit))
    else $error("key of site %0d entered the array at stage %0d, allowed %0d", flight_site, flight_stage + 5'd1, flight_limit);

  first_hit_rows: assert property (@(posedge clk) disable iff (!rst_n) !(fetch_locked && scale_read))
    else $error("scale read among the rows of a first hit");

  probe_to_array_reached: cover property (@(posedge clk) disable iff (!rst_n) arrival && flight_checked);

  deferred_issue: assert property (@(posedge clk) disable iff (!rst_n) (deferred_valid & ~issue_deferred) == '0)
    else $error("deferred second read held");

  load_in_layer: assert property (@(posedge clk) disable iff (!rst_n) !(load && !layer_busy))
    else $error("table loaded outside a layer");

endmodule
