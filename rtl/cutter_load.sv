// Load stream decoder.
// Beats are registered at the pin and pass a one-entry skid buffer, so
// load_tready can be a register and still take a beat every cycle. The
// decoder turns each beat into one registered write of a feature row, a hash
// slot or a weight row; a hash clear writes all 256 rows of every hash bank,
// and a core reset starts one of its own. Features, hash entries and clears
// wait while a layer runs, a layer waits for an accepted clear to end, and the
// first beat of a weight packet waits until the free weight bank is empty.
module cutter_load
  import cutter_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic scan_en,
  input  logic load_tvalid,
  input  logic load_tlast,
  input  logic [1:0] load_tdest,
  input  logic [127:0] load_tdata,
  output logic load_tready,
  input  logic layer_busy,
  input  logic pass_due,
  input  logic weight_bank_free,
  input  logic next_bank_full,
  output logic clear_pending,
  output logic feature_write,
  output logic [1:0] feature_write_bank,
  output logic [7:0] feature_write_row,
  output logic [127:0] feature_write_data,
  output logic hash_write,
  output logic hash_write_all,
  output logic [1:0] hash_write_bank,
  output logic [7:0] hash_write_row,
  output logic [HASH_ENTRY_WIDTH-1:0] hash_write_data,
  output logic weight_write,
  output logic [7:0] weight_write_row,
  output logic [127:0] weight_write_data,
  output logic weight_packet_good,
  output logic weight_packet_bad,
  output logic load_order_error
);

  localparam logic [1:0] DEST_FEATURES = 2'd0;
  localparam logic [1:0] DEST_HASH = 2'd1;
  localparam logic [1:0] DEST_WEIGHTS = 2'd2;
  localparam logic [1:0] DEST_CLEAR = 2'd3;
  localparam int VOXEL_BITS = $clog2(VOXELS);

  typedef struct packed {
    logic last;
    logic [1:0] dest;
    logic [127:0] data;
  } beat_t;

  // pin register and skid entry
  logic accept;
  logic pin_valid;
  logic skid_valid;
  beat_t pin_beat;
  beat_t skid_beat;
  beat_t head;
  logic head_valid;
  logic take;
  logic pin_clk;
  logic skid_clk;
  logic skid_load;

  assign accept = load_tvalid && load_tready;
  assign head_valid = pin_valid || skid_valid;
  assign head = skid_valid ? skid_beat : pin_beat;
  assign skid_load = skid_valid ? (take && pin_valid) : (pin_valid && !take);

  cutter_clock_gate u_pin_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  cutter_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_beat <= {load_tlast, load_tdest, load_tdata};
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= pin_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      pin_valid <= accept || (pin_valid && skid_valid && !take);
      skid_valid <= skid_valid ? (!take || pin_valid) : (pin_valid && !take);
    end
  end

  // packet state
  logic in_packet;
  logic [1:0] packet_dest;
  logic [1:0] dest;
  logic held_type;
  logic [VOXEL_BITS-1:0] voxel;
  logic half;
  logic [8:0] weight_row;
  logic clearing;
  logic [7:0] clear_row;
  logic clear_start;
  logic clear_end;

  assign dest = in_packet ? packet_dest : head.dest;
  assign held_type = dest != DEST_WEIGHTS;

  always_comb begin
    take = 1'b0;
    if (head_valid && !clearing) begin
      if (held_type) begin
        take = !layer_busy;
      end else begin
        take = in_packet || weight_bank_free;
      end
    end
  end

  assign clear_start = take && dest == DEST_CLEAR;
  assign clear_end = clearing && clear_row == 8'd255;

  // A core reset starts a clear, so no hash entry outlives it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_dest <= '0;
      voxel <= '0;
      half <= 1'b0;
      weight_row <= '0;
      clearing <= 1'b1;
      clear_row <= '0;
    end else begin
      if (take) begin
        in_packet <= !head.last;
        if (!in_packet) begin
          packet_dest <= head.dest;
        end
      end

      if (take && dest == DEST_FEATURES) begin
        if (!in_packet) begin
          voxel <= head.data[VOXEL_BITS-1:0];
          half <= 1'b0;
        end else begin
          half <= !half;
          if (half) begin
            voxel <= voxel + VOXEL_BITS'(1);
          end
        end
      end

      if (take && dest == DEST_WEIGHTS) begin
        if (!in_packet) begin
          weight_row <= 9'd1;
        end else if (weight_row != 9'd511) begin
          weight_row <= weight_row + 9'd1;
        end
      end

      if (clear_start) begin
        clearing <= 1'b1;
        clear_row <= '0;
      end else if (clear_end) begin
        clearing <= 1'b0;
      end else if (clearing) begin
        clear_row <= clear_row + 8'd1;
      end
    end
  end

  // write decode
  logic issue_feature;
  logic issue_hash;
  logic issue_clear;
  logic issue_weight;
  logic [8:0] beat_row;
  logic weight_last;
  logic issue_any;
  logic [1:0] next_bank;
  logic [7:0] next_row;
  logic [127:0] next_data;

  assign beat_row = in_packet ? weight_row : 9'd0;
  assign issue_feature = take && dest == DEST_FEATURES && in_packet;
  assign issue_hash = take && dest == DEST_HASH;
  assign issue_clear = clearing;
  assign issue_weight = take && dest == DEST_WEIGHTS && beat_row <= 9'(SCALE_ROW);
  assign weight_last = take && dest == DEST_WEIGHTS && head.last;
  assign issue_any = issue_feature || issue_hash || issue_clear || issue_weight;

  always_comb begin
    next_bank = '0;
    next_row = '0;
    next_data = head.data;
    if (issue_clear) begin
      next_row = clear_row;
      next_data = '0;
    end else if (dest == DEST_FEATURES) begin
      next_bank = voxel[1:0];
      next_row = {voxel[VOXEL_BITS-1:2], half};
    end else if (dest == DEST_HASH) begin
      next_bank = head.data[1:0];
      next_row = head.data[9:2];
      next_data = {{(128 - HASH_ENTRY_WIDTH){1'b0}}, head.data[16 +: HASH_ENTRY_WIDTH]};
    end else begin
      next_row = beat_row[7:0];
    end
  end

  // write registers; one data register serves all three targets
  logic write_clk;
  logic [1:0] write_bank;
  logic [7:0] write_row;
  logic [127:0] write_data;

  cutter_clock_gate u_write_gate (
    .clk(clk),
    .enable(issue_any),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= next_bank;
    write_row <= next_row;
    write_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feature_write <= 1'b0;
      hash_write <= 1'b0;
      hash_write_all <= 1'b0;
      weight_write <= 1'b0;
      weight_packet_good <= 1'b0;
      weight_packet_bad <= 1'b0;
    end else begin
      feature_write <= issue_feature;
      hash_write <= issue_hash || issue_clear;
      hash_write_all <= issue_clear;
      weight_write <= issue_weight;
      weight_packet_good <= weight_last && beat_row == 9'(WEIGHT_ROWS - 1);
      weight_packet_bad <= weight_last && beat_row != 9'(WEIGHT_ROWS - 1);
    end
  end

  assign feature_write_bank = write_bank;
  assign feature_write_row = write_row;
  assign feature_write_data = write_data;
  assign hash_write_bank = write_bank;
  assign hash_write_row = write_row;
  assign hash_write_data = write_data[HASH_ENTRY_WIDTH-1:0];
  assign weight_write_row = write_row;
  assign weight_write_data = write_data;

  // ready for the next cycle
  // The beat at the pin in the next cycle is unknown, so we count it as taken.
  // A clear beat drops ready at once, so no later beat enters while it waits.
  // While a layer runs and a new packet is due, ready rises only for a weight
  // beat that is already waiting at the pin, so other packet types are held
  // outside the block.
  logic [1:0] held_count;
  logic next_first;
  logic [1:0] next_dest;
  logic pin_first;
  logic [1:0] pin_dest;
  logic clear_accept;
  logic clear_waiting;
  logic clear_held;
  logic ready_held;
  logic weights_waiting;
  logic weights_next;
  logic ready_taken;
  logic ready_idle;
  logic ready_next;

  assign held_count = 2'(pin_valid) + 2'(skid_valid) - 2'(take) + 2'(load_tready);
  assign next_first = accept ? load_tlast : pin_first;
  assign next_dest = (accept && pin_first) ? load_tdest : pin_dest;
  assign clear_accept = accept && load_tdest == DEST_CLEAR;
  assign clear_held = (clear_waiting && !clear_start) || clear_start || (clearing && !clear_end);

  // The core takes no start from the cycle after a clear beat is accepted
  // until the clear has written its last row, so no layer reads a table that
  // is only partly cleared.
  assign clear_pending = clear_waiting || clearing;

  // The pin inputs arrive late, so ready is worked out for both outcomes of
  // this cycle's handshake and the handshake picks one at the end.
  assign ready_held = held_count <= 2'd1 && !clear_held;
  assign weights_waiting = load_tvalid && load_tdest == DEST_WEIGHTS;
  assign weights_next = pin_first ? load_tdest == DEST_WEIGHTS : pin_dest == DEST_WEIGHTS;
  assign ready_taken = ready_held && load_tdest != DEST_CLEAR && (!layer_busy || (!load_tlast && weights_next));
  assign ready_idle = ready_held && (!layer_busy || (pin_first ? weights_waiting : pin_dest == DEST_WEIGHTS));
  assign ready_next = accept ? ready_taken : ready_idle;

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      load_tready <= 1'b0;
    end else begin
      load_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_first <= 1'b1;
      pin_dest <= '0;
      clear_waiting <= 1'b0;
    end else begin
      clear_waiting <= clear_accept || (clear_waiting && !clear_start);
      pin_first <= next_first;
      pin_dest <= next_dest;
    end
  end

  // load order check
  // A pass that waits for its weights while a feature, hash or clear beat is
  // next in the stream waits for ever, because that beat is held until the
  // layer is done and the weights are behind it. A weight packet that has
  // just ended counts as arrived, since its bank shows full one cycle later.
  logic outside_held;
  logic next_held;
  logic weights_missing;

  assign outside_held = load_tvalid && !load_tready && (pin_first ? load_tdest : pin_dest) != DEST_WEIGHTS;
  assign next_held = head_valid ? held_type : outside_held;
  assign weights_missing = pass_due && !next_bank_full && !weight_packet_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_order_error <= 1'b0;
    end else begin
      load_order_error <= weights_missing && next_held;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && pin_valid && skid_valid && !take))
        else $error("load skid overflow");
      assert (!(clearing && layer_busy))
        else $error("hash clear running in a layer");
    end
  end

endmodule
