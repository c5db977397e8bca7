// Weight unit.
// Two weight banks and the pointer that names the bank in use. Load writes
// always go to the other bank. The unit copies an offset's weight rows into
// the array's shadow registers when the probe asks, dropping any fetch still
// running, and reads a tile's scale row for the accumulator when the tile's
// end marker leaves the probe; that read has first claim on the single read
// path and empties the bank after the last tile of its pass.
module cutter_weight
  import cutter_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,
  input  logic scan_en,
  input  logic weight_write,
  input  logic [7:0] weight_write_row,
  input  logic [127:0] weight_write_data,
  input  logic weight_packet_good,
  output logic weight_bank_free,
  output logic bank_pointer,
  output logic next_bank_full,
  input  logic pass_begin,
  input  logic fetch_start,
  input  logic [4:0] fetch_offset,
  input  logic fetch_bank,
  output logic fetch_ready,
  output logic fetch_complete,
  input  logic scale_request,
  input  logic scale_bank,
  input  logic scale_last_of_pass,
  output logic [127:0] read_data,
  output logic shadow_write,
  output logic [$clog2(WEIGHT_ROWS_PER_OFFSET)-1:0] shadow_row,
  output logic shadow_lookahead,
  output logic scale_valid,
  output logic scale_lookahead
);

  localparam int ROW_BITS = $clog2(WEIGHT_ROWS_PER_OFFSET);
  localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(WEIGHT_ROWS_PER_OFFSET - 1);

  // Quarter q of a first hit enters the array q cycles after quarter 0, so
  // the hit may go while the fetch reads row READY_ROW, the largest lead of a
  // quarter's last row over its quarter (4 at four columns, 2 at three).
  function automatic int ready_row();
    int lead;
    ready_row = 0;
    for (int q = 0; q < 4; q++) begin
      lead = (ARRAY_COLUMNS * (8 * q + 8) - 1) / 16 - q;
      if (lead > ready_row) begin
        ready_row = lead;
      end
    end
  endfunction

  localparam logic [ROW_BITS-1:0] READY_ROW = ROW_BITS'(ready_row());

  typedef struct packed {
    logic valid;
    logic scale;
    logic last_of_pass;
    logic bank;
    logic [ROW_BITS-1:0] row;
  } read_tag_t;

  // bank state
  // A bank stays full from its good packet until its pass's last tile has
  // taken its scales, which output back pressure can hold off past the next
  // pass. So a pass may begin only on a bank loaded since it last served one.
  logic [1:0] bank_full;
  logic [1:0] bank_loaded;
  logic scale_empty;
  logic scale_empty_bank;

  // The load unit may take the next packet's first beat in the cycle of the
  // good pulse, before the bank shows full, so the pulse already counts.
  assign next_bank_full = bank_loaded[!bank_pointer];
  assign weight_bank_free = !bank_full[!bank_pointer] && !weight_packet_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= '0;
      bank_loaded <= '0;
      bank_pointer <= 1'b0;
    end else begin
      if (pass_begin) begin
        bank_pointer <= !bank_pointer;
      end
      for (int b = 0; b < 2; b++) begin
        if (weight_packet_good && b == int'(!bank_pointer)) begin
          bank_full[b] <= 1'b1;
        end else if (scale_empty && b == int'(scale_empty_bank)) begin
          bank_full[b] <= 1'b0;
        end

        if (weight_packet_good && b == int'(!bank_pointer)) begin
          bank_loaded[b] <= 1'b1;
        end else if (pass_begin && b == int'(!bank_pointer)) begin
          bank_loaded[b] <= 1'b0;
        end
      end
    end
  end

  // scale read request, held until the read path takes it
  logic scale_pending;
  logic scale_pending_bank;
  logic scale_pending_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_pending <= 1'b0;
      scale_pending_bank <= 1'b0;
      scale_pending_last <= 1'b0;
    end else if (scale_request) begin
      scale_pending <= 1'b1;
      scale_pending_bank <= scale_bank;
      scale_pending_last <= scale_last_of_pass;
    end else if (scale_pending) begin
      scale_pending <= 1'b0;
    end
  end

  // fetch of one offset's rows, one row a cycle
  logic fetch_active;
  logic fetch_done;
  logic [ROW_BITS-1:0] fetch_row;
  logic [7:0] fetch_base;
  logic fetch_bank_held;
  logic read_fetch;
  logic [ROW_BITS-1:0] read_row;
  logic [7:0] read_address;
  logic read_bank;
  logic [7:0] start_base;

  assign start_base = 8'(WEIGHT_ROWS_PER_OFFSET * fetch_offset);
  assign read_fetch = !scale_pending && (fetch_start || fetch_active);
  assign read_row = fetch_start ? '0 : fetch_row;
  // Only registers feed fetch_ready, which stays off the probe's fetch
  // decision. No scale read can come between a first hit and the rows that
  // follow it, because the gather is busy with that hit.
  assign fetch_complete = fetch_done;
  assign fetch_ready = fetch_done || (fetch_active && !scale_pending && fetch_row >= READY_ROW);

  always_comb begin
    if (scale_pending) begin
      read_address = 8'(SCALE_ROW);
      read_bank = scale_pending_bank;
    end else if (fetch_start) begin
      read_address = start_base;
      read_bank = fetch_bank;
    end else begin
      read_address = fetch_base + 8'(fetch_row);
      read_bank = fetch_bank_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_done <= 1'b0;
      fetch_row <= '0;
      fetch_base <= '0;
      fetch_bank_held <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_base <= start_base;
        fetch_bank_held <= fetch_bank;
      end
      if (read_fetch && read_row == LAST_ROW) begin
        fetch_active <= 1'b0;
        fetch_done <= 1'b1;
      end else if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_done <= 1'b0;
        fetch_row <= read_fetch ? ROW_BITS'(1) : '0;
      end else if (read_fetch) begin
        fetch_row <= fetch_row + ROW_BITS'(1);
      end
    end
  end

  // bank pins
  logic [127:0] pin_data;
  logic [127:0] bank_data [2];
  logic data_clk;
  logic read_any;

  assign read_any = scale_pending || read_fetch;

  cutter_clock_gate u_data_gate (
    .clk(clk),
    .enable(weight_write),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    pin_data <= weight_write_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;
    logic pin_clk;
    logic [7:0] address;
    logic enable;
    logic write;
    logic [127:0] ram_data;

    assign bank_write = weight_write && bank_pointer != b;
    assign bank_read = read_any && read_bank == b;

    cutter_clock_gate u_pin_gate (
      .clk(clk),
      .enable(bank_write || bank_read),
      .test_enable(scan_en),
      .gated_clk(pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      address <= bank_write ? weight_write_row : read_address;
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

    cutter_sram_data u_weight_bank (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(address),
      .write_data(pin_data),
      .read_data(ram_data)
    );

    assign bank_data[b] = ram_data;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(bank_write && bank_read))
          else $error("weight write met a read of the same bank");
      end
    end
  end

  // read tags: pins, RAM read, read register
  read_tag_t pin_tag;
  read_tag_t ram_tag;
  read_tag_t data_tag;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_tag <= '0;
      ram_tag <= '0;
      data_tag <= '0;
    end else begin
      pin_tag.valid <= read_any;
      pin_tag.scale <= scale_pending;
      pin_tag.last_of_pass <= scale_pending_last;
      pin_tag.bank <= read_bank;
      pin_tag.row <= read_row;
      ram_tag <= pin_tag;
      data_tag <= ram_tag;
    end
  end

  cutter_clock_gate u_read_gate (
    .clk(clk),
    .enable(ram_tag.valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_data[ram_tag.bank];
  end

  assign shadow_write = data_tag.valid && !data_tag.scale;
  assign shadow_row = data_tag.row;
  assign scale_valid = data_tag.valid && data_tag.scale;
  assign shadow_lookahead = ram_tag.valid && !ram_tag.scale;
  assign scale_lookahead = ram_tag.valid && ram_tag.scale;
  assign scale_empty = scale_valid && data_tag.last_of_pass;
  assign scale_empty_bank = data_tag.bank;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(scale_request && scale_pending))
        else $error("scale read requested twice");
      assert (!(weight_packet_good && pass_begin))
        else $error("pass began on a bank as its packet ended");
    end
  end

endmodule
