// Site stream and tile buffers.
// Site beats are registered at the pin and pass a one-entry skid buffer. The
// fill buffer collects up to 16 sites and closes at site_tlast, at its 16th
// site, or at the last site of a pass. A closed fill buffer is copied into
// the head buffer as soon as that is free, and the head buffer drives the
// tile outputs until the probe releases it.
module cutter_site
  import cutter_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic scan_en,
  input  logic site_tvalid,
  input  logic site_tlast,
  input  logic [31:0] site_tdata,
  output logic site_tready,
  input  logic layer_start,
  input  logic layer_busy,
  input  logic [9:0] layer_sites,
  input  logic [3:0] layer_groups,
  output logic tile_valid,
  output logic [4:0] tile_sites,
  output logic tile_last_of_pass,
  output logic [TILE_SITES*COORD_WIDTH-1:0] tile_coords,
  input  logic tile_release,
  output logic error_tile_size,
  output logic error_site_count
);

  typedef struct packed {
    logic last;
    logic [COORD_WIDTH-1:0] coord;
  } beat_t;

  logic unused_tdata;

  assign unused_tdata = ^site_tdata[31:COORD_WIDTH];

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

  assign accept = site_tvalid && site_tready;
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
    pin_beat <= {site_tlast, site_tdata[COORD_WIDTH-1:0]};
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

  // sites taken at the pin in this layer
  // The counts sit behind a gate on the accept and keep their last-site flag
  // beside them, so site_tvalid reaches no logic but the gate. They are set
  // at layer_start, and ready stays low until then.
  logic [9:0] pin_site;
  logic [3:0] pin_pass;
  logic pin_site_last;
  logic one_left;
  logic count_clk;

  cutter_clock_gate u_count_gate (
    .clk(clk),
    .enable(accept || layer_start),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (layer_start) begin
      pin_site <= '0;
      pin_pass <= '0;
      pin_site_last <= layer_sites == 10'd1;
    end else if (pin_site_last) begin
      pin_site <= '0;
      pin_pass <= pin_pass + 4'd1;
      pin_site_last <= layer_sites == 10'd1;
    end else begin
      pin_site <= pin_site + 10'd1;
      pin_site_last <= pin_site + 10'd2 == layer_sites;
    end
  end

  assign one_left = pin_pass == layer_groups - 4'd1 && pin_site_last;

  // fill buffer
  logic [4:0] fill_count;
  logic fill_closed;
  logic fill_last_of_pass;
  logic [9:0] pass_site;
  logic pass_end;
  logic close;
  logic copy;
  logic size_overrun;
  logic [4:0] write_index;

  assign write_index = copy ? 5'd0 : fill_count;

  assign pass_end = pass_site == layer_sites - 10'd1;
  // The copy waits for the cycle after a release, which keeps the probe's
  // table load off the fill buffer's enables.
  assign copy = fill_closed && !tile_valid;
  assign take = head_valid && (!fill_closed || copy);
  assign close = take && (head.last || pass_end || write_index == 5'(TILE_SITES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      fill_closed <= 1'b0;
      fill_last_of_pass <= 1'b0;
    end else if (take) begin
      fill_count <= write_index + 5'd1;
      fill_closed <= close;
      fill_last_of_pass <= pass_end;
    end else if (copy) begin
      fill_count <= '0;
      fill_closed <= 1'b0;
    end
  end

  // malformed tiles
  // A 16th site without tlast closes its tile at once; the tile size error
  // is raised when the 17th site arrives.
  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      size_overrun <= 1'b0;
      error_tile_size <= 1'b0;
      error_site_count <= 1'b0;
    end else begin
      error_tile_size <= take && size_overrun;
      error_site_count <= take && pass_end && !head.last;
      if (take) begin
        size_overrun <= write_index == 5'(TILE_SITES - 1) && !head.last && !pass_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      pass_site <= '0;
    end else if (take) begin
      pass_site <= pass_end ? '0 : pass_site + 10'd1;
    end
  end

  // fill entries, one clock gate each
  logic [COORD_WIDTH-1:0] fill_coords [TILE_SITES];

  for (genvar i = 0; i < TILE_SITES; i++) begin : g_fill
    logic entry_clk;
    logic [COORD_WIDTH-1:0] entry;

    cutter_clock_gate u_gate (
      .clk(clk),
      .enable(take && write_index == 5'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= head.coord;
    end

    assign fill_coords[i] = entry;
  end

  // head buffer
  logic head_clk;

  cutter_clock_gate u_head_gate (
    .clk(clk),
    .enable(copy),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    tile_sites <= fill_count;
    tile_last_of_pass <= fill_last_of_pass;
    for (int i = 0; i < TILE_SITES; i++) begin
      tile_coords[i*COORD_WIDTH +: COORD_WIDTH] <= fill_coords[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else if (copy) begin
      tile_valid <= 1'b1;
    end else if (tile_release) begin
      tile_valid <= 1'b0;
    end
  end

  // ready for the next cycle, counting a beat that may arrive now as taken
  logic [1:0] held_count;
  logic ready_next;

  assign held_count = 2'(pin_valid) + 2'(skid_valid) - 2'(take) + 2'(site_tready);
  assign ready_next = layer_busy && !layer_start && held_count <= 2'd1 && pin_pass < layer_groups
                   && !(site_tready && one_left);

  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      site_tready <= 1'b0;
    end else begin
      site_tready <= ready_next;
    end
  end

  // checks
  logic layer_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_started <= 1'b0;
    end else if (layer_start) begin
      layer_started <= 1'b1;
    end else if (!layer_busy) begin
      layer_started <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && pin_valid && skid_valid && !take))
        else $error("site skid overflow");
      assert (!(tile_release && !tile_valid))
        else $error("tile released while none is valid");
      assert (!(layer_busy && !layer_started && !layer_start))
        else $error("layer_busy without layer_start");
    end
  end

endmodule
