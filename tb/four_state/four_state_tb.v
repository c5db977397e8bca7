`timescale 1ns / 1ps

// No control output of cutter_sce may be unknown once both resets have acted
module four_state_tb;

  // Clocks
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;

  always #0.44445 core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Inputs, all known from the start
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg load_tvalid = 1'b0;
  reg load_tlast = 1'b0;
  reg [1:0] load_tdest = 2'd0;
  reg [127:0] load_tdata = 128'd0;
  reg site_tvalid = 1'b0;
  reg site_tlast = 1'b0;
  reg [31:0] site_tdata = 32'd0;
  reg out_tready = 1'b1;
  reg ring_in_valid = 1'b0;
  reg [7:0] ring_in_data = 8'd0;
  reg scan_en = 1'b0;
  reg [8:0] scan_in = 9'd0;

  wire load_tready;
  wire site_tready;
  wire out_tvalid;
  wire out_tlast;
  wire [31:0] out_tdata;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [8:0] scan_out;

  cutter_sce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .load_tvalid(load_tvalid),
    .load_tlast(load_tlast),
    .load_tdest(load_tdest),
    .load_tdata(load_tdata),
    .load_tready(load_tready),
    .site_tvalid(site_tvalid),
    .site_tlast(site_tlast),
    .site_tdata(site_tdata),
    .site_tready(site_tready),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tdata(out_tdata),
    .out_tready(out_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Checks on every falling core clock edge
  reg checking = 1'b0;
  integer cycles = 0;
  integer unknown = 0;

  task check;
    input [8*16-1:0] name;
    input [8:0] value;
    begin
      if (^value === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 20)
          $display("four_state: %0s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      cycles = cycles + 1;
      check("load_tready", {8'd0, load_tready});
      check("site_tready", {8'd0, site_tready});
      check("out_tvalid", {8'd0, out_tvalid});
      check("out_tlast", {8'd0, out_tlast});
      check("ring_out_valid", {8'd0, ring_out_valid});
      check("scan_out", scan_out);
    end
  end

  // Sequence
  // Both resets are held for four ring cycles (45 core cycles) before checking starts, and released a little later.
  initial begin
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;
    repeat (2) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (400) @(posedge core_clk);
    $display("four_state: %0d cycles checked, %0d unknown outputs", cycles, unknown);
    $finish;
  end

endmodule
