// Control ring node and registers.
// Every byte is forwarded one ring_clk cycle later. A frame is six valid bytes
// after an idle cycle; the node executes it when its hop count is zero and
// the done bit is clear, returns read data in the frame's own data bytes, and
// commits a write only at the idle cycle that proves the frame was whole. The
// node also holds the ring side of the start and reset-seen handshakes.
module cutter_ring
  import cutter_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic ring_start_request,
  output logic [9:0] ring_layer_sites,
  output logic [3:0] ring_layer_groups,
  output logic ring_layer_relu,
  input  logic ring_start_ack,
  input  logic ring_core_busy,
  input  logic ring_core_done,
  input  logic [3:0] ring_core_errors,
  input  logic ring_reset_seen,
  output logic ring_reset_ack
);

  localparam logic [7:0] ADDRESS_ID = 8'd0;
  localparam logic [7:0] ADDRESS_LAYER = 8'd1;
  localparam logic [7:0] ADDRESS_CONTROL = 8'd2;
  localparam logic [7:0] ADDRESS_STATUS = 8'd3;
  localparam logic [31:0] ID_VALUE = {16'h5ce0, 8'(GROUPS_MAX), 8'(ARRAY_COLUMNS)};

  // byte position within a run of valid bytes
  logic synced;
  logic [2:0] position;
  logic take;

  assign take = synced && ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      synced <= 1'b0;
      position <= '0;
    end else begin
      if (!ring_in_valid) begin
        synced <= 1'b1;
        position <= '0;
      end else if (position != 3'd7) begin
        position <= position + 3'd1;
      end
    end
  end

  // frame decode
  logic header;
  logic addressed;
  logic data_byte;
  logic header_done;
  logic [5:0] header_hops;
  logic selected;
  logic frame_write;
  logic [7:0] frame_address;
  logic [31:0] frame_data;
  logic frame_whole;

  assign header = take && position == 3'd0;
  assign addressed = take && position == 3'd1;
  assign data_byte = take && position >= 3'd2 && position <= 3'd5;
  assign header_done = ring_in_data[6];
  assign header_hops = ring_in_data[5:0];
  assign frame_whole = synced && !ring_in_valid && position == 3'd6;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      selected <= 1'b0;
      frame_write <= 1'b0;
    end else if (header) begin
      selected <= !header_done && header_hops == '0;
      frame_write <= ring_in_data[7];
    end else if (!ring_in_valid) begin
      selected <= 1'b0;
    end
  end

  // registers
  logic [9:0] layer_sites;
  logic [3:0] layer_groups;
  logic layer_relu;
  logic start_refused;
  logic core_reset_seen;
  logic busy;
  logic done;
  logic [31:0] layer_value;
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign busy = ring_start_request || ring_start_ack || ring_core_busy;
  assign done = ring_core_done && !ring_start_request && !ring_start_ack;
  assign layer_value = {7'd0, layer_relu, 4'd0, layer_groups, 6'd0, layer_sites};
  assign status_value = {14'd0, core_reset_seen, start_refused, 4'd0, ring_core_errors, 6'd0, done, busy};

  always_comb begin
    case (ring_in_data)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_LAYER: read_value = layer_value;
      ADDRESS_STATUS: read_value = status_value;
      default: read_value = '0;
    endcase
  end

  // frame address and data: a read snapshot or the write data shifted in
  logic data_clk;

  cutter_clock_gate u_data_gate (
    .clk(ring_clk),
    .enable(selected && (addressed || data_byte)),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (addressed) begin
      frame_address <= ring_in_data;
      frame_data <= read_value;
    end else begin
      frame_data <= {ring_in_data, frame_data[31:8]};
    end
  end

  // commit at the idle cycle after a whole frame
  logic commit;
  logic layer_write;
  logic start_write;
  logic status_write;
  logic shape_valid;

  assign commit = frame_whole && selected && frame_write;
  assign layer_write = commit && frame_address == ADDRESS_LAYER && !busy;
  assign start_write = commit && frame_address == ADDRESS_CONTROL && frame_data[0];
  assign status_write = commit && frame_address == ADDRESS_STATUS;
  assign shape_valid = layer_sites != '0 && layer_sites <= 10'd512
                    && layer_groups != '0 && layer_groups <= 4'(GROUPS_MAX);

  logic layer_clk;

  cutter_clock_gate u_layer_gate (
    .clk(ring_clk),
    .enable(layer_write || !ring_rst_n),
    .test_enable(scan_en),
    .gated_clk(layer_clk)
  );

  always_ff @(posedge layer_clk) begin
    if (!ring_rst_n) begin
      layer_sites <= '0;
      layer_groups <= '0;
      layer_relu <= 1'b0;
    end else begin
      layer_sites <= frame_data[9:0];
      layer_groups <= frame_data[19:16];
      layer_relu <= frame_data[24];
    end
  end

  assign ring_layer_sites = layer_sites;
  assign ring_layer_groups = layer_groups;
  assign ring_layer_relu = layer_relu;

  // start request, dropped when the core reports a reset
  // The reset acknowledge rises only in the cycle after the request has
  // fallen, so the core sees the request low before its reset-seen flag
  // clears and cannot take a start that was pending across its reset. A start
  // written while that handshake runs is refused, since dropping it would
  // leave no trace in STATUS.
  logic reset_handshake;
  logic start_taken;

  assign reset_handshake = ring_reset_seen || ring_reset_ack;
  assign start_taken = start_write && !busy && shape_valid && !reset_handshake;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_start_request <= 1'b0;
      ring_reset_ack <= 1'b0;
      start_refused <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      if (ring_reset_seen) begin
        ring_start_request <= 1'b0;
      end else if (start_taken) begin
        ring_start_request <= 1'b1;
      end else if (ring_start_ack) begin
        ring_start_request <= 1'b0;
      end

      ring_reset_ack <= ring_reset_seen && !ring_start_request;

      if (start_write && !start_taken) begin
        start_refused <= 1'b1;
      end else if (status_write && frame_data[16]) begin
        start_refused <= 1'b0;
      end

      if (ring_reset_seen) begin
        core_reset_seen <= 1'b1;
      end else if (status_write && frame_data[17]) begin
        core_reset_seen <= 1'b0;
      end
    end
  end

  // forwarding
  logic [7:0] forward_data;
  logic out_clk;

  always_comb begin
    forward_data = ring_in_data;
    if (header && !header_done) begin
      if (header_hops == '0) begin
        forward_data[6] = 1'b1;
      end else begin
        forward_data[5:0] = header_hops - 6'd1;
      end
    end else if (data_byte && selected && !frame_write) begin
      forward_data = frame_data[7:0];
    end
  end

  cutter_clock_gate u_out_gate (
    .clk(ring_clk),
    .enable(take || !ring_rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= take;
    end
  end

  always_ff @(posedge out_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= '0;
    end else begin
      ring_out_data <= forward_data;
    end
  end

endmodule
