// Crossings between ring_clk and core_clk.
// The start request and its acknowledge, the reset-seen flag and its
// acknowledge, and the status flags each pass through cutter_sync. The layer
// shape is copied into the core while the synchronized request is high, since
// the ring holds it stable for as long as it requests.
module cutter_cdc
  import cutter_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic ring_start_request,
  input  logic [9:0] ring_layer_sites,
  input  logic [3:0] ring_layer_groups,
  input  logic ring_layer_relu,
  output logic ring_start_ack,
  output logic ring_core_busy,
  output logic ring_core_done,
  output logic [3:0] ring_core_errors,
  output logic ring_reset_seen,
  input  logic ring_reset_ack,
  output logic core_start,
  output logic [9:0] core_layer_sites,
  output logic [3:0] core_layer_groups,
  output logic core_layer_relu,
  input  logic core_busy,
  input  logic core_clear_pending,
  input  logic core_error_weight_length,
  input  logic core_error_tile_size,
  input  logic core_error_site_count,
  input  logic core_error_load_order
);

  // ring to core
  logic start_request;
  logic reset_ack;

  cutter_sync u_sync_start_request (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(ring_start_request),
    .q(start_request)
  );

  cutter_sync u_sync_reset_ack (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(ring_reset_ack),
    .q(reset_ack)
  );

  // reset-seen flag
  // The acknowledge synchronizer reads low for two cycles after a core reset
  // whatever the ring sends, so we wait three cycles before believing it.
  // The flag is shown to the ring only after its acknowledge has been seen
  // low, so an acknowledge left over from an earlier report never clears it.
  logic [2:0] settle;
  logic settled;
  logic armed;
  logic reset_seen;
  logic reset_report;

  assign settled = settle[2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle <= '0;
      armed <= 1'b0;
      reset_seen <= 1'b1;
      reset_report <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      if (settled && !reset_ack) begin
        armed <= 1'b1;
      end
      if (armed && reset_ack) begin
        reset_seen <= 1'b0;
      end
      reset_report <= reset_seen && armed && !reset_ack;
    end
  end

  // start handshake, core side
  logic start_ack;
  logic busy_held;

  assign core_start = start_request && !start_ack && !busy_held && !core_busy && !reset_seen && !core_clear_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_ack <= 1'b0;
    end else if (core_start) begin
      start_ack <= 1'b1;
    end else if (!start_request) begin
      start_ack <= 1'b0;
    end
  end

  // layer shape, qualified by the synchronized request
  logic shape_clk;

  cutter_clock_gate u_shape_gate (
    .clk(core_clk),
    .enable(core_start || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(shape_clk)
  );

  always_ff @(posedge shape_clk) begin
    if (!core_rst_n) begin
      core_layer_sites <= '0;
      core_layer_groups <= '0;
      core_layer_relu <= 1'b0;
    end else begin
      core_layer_sites <= ring_layer_sites;
      core_layer_groups <= ring_layer_groups;
      core_layer_relu <= ring_layer_relu;
    end
  end

  // status flags
  // done rises one cycle before the reported busy falls, so a ring read never
  // sees a finished layer as neither busy nor done.
  logic busy_delayed;
  logic done;
  logic [3:0] errors;
  logic [3:0] error_events;

  assign error_events = {core_error_load_order, core_error_site_count, core_error_tile_size, core_error_weight_length};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_held <= 1'b0;
      busy_delayed <= 1'b0;
      done <= 1'b0;
      errors <= '0;
    end else begin
      busy_held <= core_busy;
      busy_delayed <= busy_held;
      if (core_start) begin
        done <= 1'b0;
      end else if (busy_held && !core_busy) begin
        done <= 1'b1;
      end
      errors <= (errors & {4{!core_start}}) | error_events;
    end
  end

  // core to ring
  logic [5:0] status;

  cutter_sync u_sync_start_ack (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(start_ack),
    .q(ring_start_ack)
  );

  cutter_sync #(.WIDTH(6)) u_sync_status (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d({errors, done, busy_delayed}),
    .q(status)
  );

  assign ring_core_busy = status[0];
  assign ring_core_done = status[1];
  assign ring_core_errors = status[5:2];

  cutter_sync u_sync_reset_seen (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(reset_report),
    .q(ring_reset_seen)
  );

endmodule
