// Cutter-SCE top: stream ports, units, root clock gates and the control ring
module cutter_sce
  import cutter_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic load_tvalid,
  input  logic load_tlast,
  input  logic [1:0] load_tdest,
  input  logic [127:0] load_tdata,
  output logic load_tready,
  input  logic site_tvalid,
  input  logic site_tlast,
  input  logic [31:0] site_tdata,
  output logic site_tready,
  output logic out_tvalid,
  output logic out_tlast,
  output logic [31:0] out_tdata,
  input  logic out_tready,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  // core reset
  // The pin's input delay leaves too little of the cycle to reach every
  // register, so the units take the reset one cycle late from this register.
  // The stream ready and valid registers and the RAM enables stop at the
  // pin's first low edge and stay in reset until the units leave it, so a
  // one-cycle pulse never lets them act on state from before the reset.
  logic core_reset_n;
  logic port_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  assign port_reset_n = core_rst_n && core_reset_n;

  // scan chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // control ring and crossings
  logic ring_start_request;
  logic [9:0] ring_layer_sites;
  logic [3:0] ring_layer_groups;
  logic ring_layer_relu;
  logic ring_start_ack;
  logic ring_core_busy;
  logic ring_core_done;
  logic [3:0] ring_core_errors;
  logic ring_reset_seen;
  logic ring_reset_ack;
  logic core_start;
  logic [9:0] core_layer_sites;
  logic [3:0] core_layer_groups;
  logic core_layer_relu;
  logic core_busy;
  logic clear_pending;
  logic error_weight_length;
  logic error_tile_size;
  logic error_site_count;
  logic error_load_order;

  cutter_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_start_request(ring_start_request),
    .ring_layer_sites(ring_layer_sites),
    .ring_layer_groups(ring_layer_groups),
    .ring_layer_relu(ring_layer_relu),
    .ring_start_ack(ring_start_ack),
    .ring_core_busy(ring_core_busy),
    .ring_core_done(ring_core_done),
    .ring_core_errors(ring_core_errors),
    .ring_reset_seen(ring_reset_seen),
    .ring_reset_ack(ring_reset_ack)
  );

  cutter_cdc u_cdc (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .ring_start_request(ring_start_request),
    .ring_layer_sites(ring_layer_sites),
    .ring_layer_groups(ring_layer_groups),
    .ring_layer_relu(ring_layer_relu),
    .ring_start_ack(ring_start_ack),
    .ring_core_busy(ring_core_busy),
    .ring_core_done(ring_core_done),
    .ring_core_errors(ring_core_errors),
    .ring_reset_seen(ring_reset_seen),
    .ring_reset_ack(ring_reset_ack),
    .core_start(core_start),
    .core_layer_sites(core_layer_sites),
    .core_layer_groups(core_layer_groups),
    .core_layer_relu(core_layer_relu),
    .core_busy(core_busy),
    .core_clear_pending(clear_pending),
    .core_error_weight_length(error_weight_length),
    .core_error_tile_size(error_tile_size),
    .core_error_site_count(error_site_count),
    .core_error_load_order(error_load_order)
  );

  // sequencer
  logic layer_start;
  logic layer_busy;
  logic pass_due;
  logic relu;
  logic tile_begin;
  logic pass_begin;
  logic pass_end;
  logic tile_sent;

  cutter_seq u_seq (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .core_start(core_start),
    .layer_groups(core_layer_groups),
    .layer_relu(core_layer_relu),
    .tile_begin(tile_begin),
    .pass_begin(pass_begin),
    .pass_end(pass_end),
    .tile_sent(tile_sent),
    .layer_start(layer_start),
    .layer_busy(layer_busy),
    .core_busy(core_busy),
    .pass_due(pass_due),
    .relu(relu)
  );

  // load stream
  logic weight_bank_free;
  logic next_bank_full;
  logic feature_write;
  logic [1:0] feature_write_bank;
  logic [7:0] feature_write_row;
  logic [127:0] feature_write_data;
  logic hash_write;
  logic hash_write_all;
  logic [1:0] hash_write_bank;
  logic [7:0] hash_write_row;
  logic [HASH_ENTRY_WIDTH-1:0] hash_write_data;
  logic weight_write;
  logic [7:0] weight_write_row;
  logic [127:0] weight_write_data;
  logic weight_packet_good;

  cutter_load u_load (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .pin_rst_n(port_reset_n),
    .scan_en(scan_en),
    .load_tvalid(load_tvalid),
    .load_tlast(load_tlast),
    .load_tdest(load_tdest),
    .load_tdata(load_tdata),
    .load_tready(load_tready),
    .layer_busy(layer_busy),
    .pass_due(pass_due),
    .weight_bank_free(weight_bank_free),
    .next_bank_full(next_bank_full),
    .clear_pending(clear_pending),
    .feature_write(feature_write),
    .feature_write_bank(feature_write_bank),
    .feature_write_row(feature_write_row),
    .feature_write_data(feature_write_data),
    .hash_write(hash_write),
    .hash_write_all(hash_write_all),
    .hash_write_bank(hash_write_bank),
    .hash_write_row(hash_write_row),
    .hash_write_data(hash_write_data),
    .weight_write(weight_write),
    .weight_write_row(weight_write_row),
    .weight_write_data(weight_write_data),
    .weight_packet_good(weight_packet_good),
    .weight_packet_bad(error_weight_length),
    .load_order_error(error_load_order)
  );

  // site stream and tile buffers
  logic tile_valid;
  logic [4:0] tile_sites;
  logic tile_last_of_pass;
  logic [TILE_SITES*COORD_WIDTH-1:0] tile_coords;
  logic tile_release;

  cutter_site u_site (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .pin_rst_n(port_reset_n),
    .scan_en(scan_en),
    .site_tvalid(site_tvalid),
    .site_tlast(site_tlast),
    .site_tdata(site_tdata),
    .site_tready(site_tready),
    .layer_start(layer_start),
    .layer_busy(layer_busy),
    .layer_sites(core_layer_sites),
    .layer_groups(core_layer_groups),
    .tile_valid(tile_valid),
    .tile_sites(tile_sites),
    .tile_last_of_pass(tile_last_of_pass),
    .tile_coords(tile_coords),
    .tile_release(tile_release),
    .error_tile_size(error_tile_size),
    .error_site_count(error_site_count)
  );

  // root clock gates
  logic probe_root_enable;
  logic gather_root_enable;
  logic array_root_enable;
  logic accum_root_enable;
  logic probe_clk;
  logic gather_clk;
  logic array_clk;
  logic accum_clk;

  cutter_clock_gate u_probe_root_gate (
    .clk(core_clk),
    .enable(probe_root_enable),
    .test_enable(scan_en),
    .gated_clk(probe_clk)
  );

  cutter_clock_gate u_gather_root_gate (
    .clk(core_clk),
    .enable(gather_root_enable),
    .test_enable(scan_en),
    .gated_clk(gather_clk)
  );

  cutter_clock_gate u_array_root_gate (
    .clk(core_clk),
    .enable(array_root_enable),
    .test_enable(scan_en),
    .gated_clk(array_clk)
  );

  cutter_clock_gate u_accum_root_gate (
    .clk(core_clk),
    .enable(accum_root_enable),
    .test_enable(scan_en),
    .gated_clk(accum_clk)
  );

  // probe
  logic bank_pointer;
  logic gather_ready;
  logic drain_valid;
  logic drain_move;
  logic issue_hit;
  logic issue_marker;
  logic issue_swap;
  logic [3:0] issue_site;
  logic [8:0] issue_voxel;
  logic [4:0] issue_tile_sites;
  logic issue_last_of_pass;
  logic issue_bank;
  logic fetch_start;
  logic [4:0] fetch_offset;
  logic fetch_bank;
  logic fetch_ready;
  logic fetch_complete;
  logic row_valid;
  logic row_marker;
  logic row_swap;
  logic [1:0] row_quarter;
  logic [3:0] row_site;
  logic [4:0] row_tile_sites;
  logic [63:0] row_data;
  logic row_lookahead;

  cutter_probe u_probe (
    .clk(core_clk),
    .root_clk(probe_clk),
    .rst_n(core_reset_n),
    .pin_rst_n(port_reset_n),
    .scan_en(scan_en),
    .root_enable(probe_root_enable),
    .layer_start(layer_start),
    .layer_busy(layer_busy),
    .layer_groups(core_layer_groups),
    .tile_valid(tile_valid),
    .tile_sites(tile_sites),
    .tile_last_of_pass(tile_last_of_pass),
    .tile_coords(tile_coords),
    .tile_release(tile_release),
    .tile_begin(tile_begin),
    .pass_end(pass_end),
    .bank_pointer(bank_pointer),
    .next_bank_full(next_bank_full),
    .pass_begin(pass_begin),
    .hash_write(hash_write),
    .hash_write_all(hash_write_all),
    .hash_write_bank(hash_write_bank),
    .hash_write_row(hash_write_row),
    .hash_write_data(hash_write_data),
    .gather_ready(gather_ready),
    .drain_valid(drain_valid),
    .drain_move(drain_move),
    .issue_hit(issue_hit),
    .issue_marker(issue_marker),
    .issue_swap(issue_swap),
    .issue_site(issue_site),
    .issue_voxel(issue_voxel),
    .issue_tile_sites(issue_tile_sites),
    .issue_last_of_pass(issue_last_of_pass),
    .issue_bank(issue_bank),
    .fetch_start(fetch_start),
    .fetch_offset(fetch_offset),
    .fetch_bank(fetch_bank),
    .fetch_ready(fetch_ready),
    .fetch_complete(fetch_complete),
    .row_valid(row_valid),
    .row_marker(row_marker),
    .row_quarter(row_quarter),
    .row_site(row_site)
  );

  // gather
  cutter_gather u_gather (
    .clk(core_clk),
    .root_clk(gather_clk),
    .rst_n(core_reset_n),
    .pin_rst_n(port_reset_n),
    .scan_en(scan_en),
    .root_enable(gather_root_enable),
    .feature_write(feature_write),
    .feature_write_bank(feature_write_bank),
    .feature_write_row(feature_write_row),
    .feature_write_data(feature_write_data),
    .issue_hit(issue_hit),
    .issue_marker(issue_marker),
    .issue_swap(issue_swap),
    .issue_site(issue_site),
    .issue_voxel(issue_voxel),
    .issue_tile_sites(issue_tile_sites),
    .gather_ready(gather_ready),
    .row_valid(row_valid),
    .row_marker(row_marker),
    .row_swap(row_swap),
    .row_quarter(row_quarter),
    .row_site(row_site),
    .row_tile_sites(row_tile_sites),
    .row_data(row_data),
    .row_lookahead(row_lookahead)
  );

  // weight banks
  logic [127:0] weight_read_data;
  logic shadow_write;
  logic [$clog2(WEIGHT_ROWS_PER_OFFSET)-1:0] shadow_row;
  logic shadow_lookahead;
  logic scale_valid;
  logic scale_lookahead;

  cutter_weight u_weight (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .pin_rst_n(port_reset_n),
    .scan_en(scan_en),
    .weight_write(weight_write),
    .weight_write_row(weight_write_row),
    .weight_write_data(weight_write_data),
    .weight_packet_good(weight_packet_good),
    .weight_bank_free(weight_bank_free),
    .bank_pointer(bank_pointer),
    .next_bank_full(next_bank_full),
    .pass_begin(pass_begin),
    .fetch_start(fetch_start),
    .fetch_offset(fetch_offset),
    .fetch_bank(fetch_bank),
    .fetch_ready(fetch_ready),
    .fetch_complete(fetch_complete),
    .scale_request(issue_marker),
    .scale_bank(issue_bank),
    .scale_last_of_pass(issue_last_of_pass),
    .read_data(weight_read_data),
    .shadow_write(shadow_write),
    .shadow_row(shadow_row),
    .shadow_lookahead(shadow_lookahead),
    .scale_valid(scale_valid),
    .scale_lookahead(scale_lookahead)
  );

  // array
  logic sum_valid;
  logic [3:0] sum_site;
  logic [ARRAY_COLUMNS*21-1:0] sum_data;
  logic marker_valid;
  logic [4:0] marker_sites;
  logic sum_lookahead;

  cutter_array u_array (
    .clk(core_clk),
    .root_clk(array_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .root_enable(array_root_enable),
    .row_valid(row_valid),
    .row_marker(row_marker),
    .row_swap(row_swap),
    .row_quarter(row_quarter),
    .row_site(row_site),
    .row_tile_sites(row_tile_sites),
    .row_data(row_data),
    .row_lookahead(row_lookahead),
    .shadow_write(shadow_write),
    .shadow_row(shadow_row),
    .shadow_data(weight_read_data),
    .shadow_lookahead(shadow_lookahead),
    .sum_valid(sum_valid),
    .sum_site(sum_site),
    .sum_data(sum_data),
    .marker_valid(marker_valid),
    .marker_sites(marker_sites),
    .sum_lookahead(sum_lookahead)
  );

  // accumulator
  logic [4:0] drain_sites;
  logic [TILE_SITES*ARRAY_COLUMNS*ACC_WIDTH-1:0] drain_sums;
  logic [ARRAY_COLUMNS*16-1:0] drain_scales;
  logic [ARRAY_COLUMNS*6-1:0] drain_shifts;
  logic drain_release;

  cutter_accum u_accum (
    .clk(core_clk),
    .root_clk(accum_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .root_enable(accum_root_enable),
    .sum_valid(sum_valid),
    .sum_site(sum_site),
    .sum_data(sum_data),
    .marker_valid(marker_valid),
    .marker_sites(marker_sites),
    .sum_lookahead(sum_lookahead),
    .scale_valid(scale_valid),
    .scale_data(weight_read_data),
    .scale_lookahead(scale_lookahead),
    .drain_valid(drain_valid),
    .drain_sites(drain_sites),
    .drain_sums(drain_sums),
    .drain_scales(drain_scales),
    .drain_shifts(drain_shifts),
    .drain_release(drain_release),
    .drain_move(drain_move)
  );

  // requantizer and output stream
  cutter_requant u_requant (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .pin_rst_n(port_reset_n),
    .scan_en(scan_en),
    .relu(relu),
    .drain_valid(drain_valid),
    .drain_sites(drain_sites),
    .drain_sums(drain_sums),
    .drain_scales(drain_scales),
    .drain_shifts(drain_shifts),
    .drain_release(drain_release),
    .tile_sent(tile_sent),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tdata(out_tdata),
    .out_tready(out_tready)
  );

endmodule
