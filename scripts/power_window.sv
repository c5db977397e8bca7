`timescale 1ns / 1ps

// Runs the main testbench and records the activity of one time window as SAIF
module power_window;

  cutter_sce_tb bench ();

  real start_ns;
  real end_ns;
  string saif;

  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)
        && $value$plusargs("saif=%s", saif)) begin
      #(start_ns);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $display("WINDOW %0.3f %0.3f", start_ns, end_ns);
      $finish;
    end
  end

endmodule
