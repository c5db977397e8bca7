`timescale 1ns / 1ps

// Shifts random bits through every scan chain and compares each scan_out with scan_in one chain length earlier
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 8192;

  // Both clocks at the shift rate, in phase
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  always #5.0 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  reg scan_en = 1'b1;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  // Functional inputs are held in reset and idle, since shift ignores them
  wire load_tready;
  wire site_tready;
  wire out_tvalid;
  wire out_tlast;
  wire [31:0] out_tdata;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  cutter_sce dut (
    .core_clk(core_clk),
    .core_rst_n(1'b0),
    .load_tvalid(1'b0),
    .load_tlast(1'b0),
    .load_tdest(2'd0),
    .load_tdata(128'd0),
    .load_tready(load_tready),
    .site_tvalid(1'b0),
    .site_tlast(1'b0),
    .site_tdata(32'd0),
    .site_tready(site_tready),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tdata(out_tdata),
    .out_tready(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer cycles;
  integer lengths [CHAINS];
  integer inverted [CHAINS];
  reg [CHAINS-1:0] sent [MAX_CYCLES];
  reg [CHAINS-1:0] seen [MAX_CYCLES];
  integer chain;
  integer length;
  integer inversion;
  integer cycle;
  integer bits;
  integer wrong;
  reg expected;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift: +cycles missing or over %0d", MAX_CYCLES);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inversion)) begin
        $display("scan_shift: no length or inversion for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      inverted[chain] = inversion;
    end

    // Each falling edge reads scan_out and sets the next scan_in bits, which the next rising edge takes.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      sent[cycle] = $random;
      scan_in = sent[cycle];
    end

    // The first flop takes a bit at the next rising edge and the last shows it before the edge a chain length later.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      bits = 0;
      wrong = 0;
      for (cycle = lengths[chain]; cycle < cycles; cycle = cycle + 1) begin
        expected = sent[cycle - lengths[chain]][chain] ^ inverted[chain][0];
        bits = bits + 1;
        if (seen[cycle][chain] !== expected) begin
          wrong = wrong + 1;
          if (wrong <= 3)
            $display("scan_shift: chain %0d cycle %0d reads %b, expected %b", chain, cycle, seen[cycle][chain], expected);
        end
      end
      $display("scan_shift: chain %0d shifted %0d bits, %0d wrong", chain, bits, wrong);
    end
    $finish;
  end

endmodule
