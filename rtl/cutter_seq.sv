// Sequencer: layer start, pass and tile counts, and done
module cutter_seq
  import cutter_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_start,
  input  logic [3:0] layer_groups,
  input  logic layer_relu,
  input  logic tile_begin,
  input  logic pass_begin,
  input  logic pass_end,
  input  logic tile_sent,
  output logic layer_start,
  output logic layer_busy,
  output logic core_busy,
  output logic pass_due,
  output logic relu
);

  // A tile counts from its first table load to its last output beat, and the
  // layer is done once all passes have begun their last tile and none is left.
  logic busy;
  logic [3:0] passes;
  logic [3:0] tiles;
  logic done;
  logic tile_begun;
  logic pass_ended;

  // Both counts follow the probe one cycle late, which no tile's begin, end
  // or last beat can overtake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_begun <= 1'b0;
      pass_ended <= 1'b0;
    end else begin
      tile_begun <= tile_begin;
      pass_ended <= pass_end;
    end
  end

  assign done = busy && !layer_start && passes == layer_groups && tiles == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      layer_start <= 1'b0;
      passes <= '0;
      tiles <= '0;
    end else begin
      layer_start <= core_start;
      if (core_start) begin
        busy <= 1'b1;
        passes <= '0;
        tiles <= '0;
      end else begin
        if (done) begin
          busy <= 1'b0;
        end
        if (pass_ended) begin
          passes <= passes + 4'd1;
        end
        tiles <= tiles + 4'(tile_begun) - 4'(tile_sent);
      end
    end
  end

  // pass due
  // A pass is due from the layer start, or from the end of the previous pass,
  // until it begins. The flag follows pass_ended, so it rises one cycle after
  // the probe's own pass request and never before it.
  logic pass_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
    end else if (core_start) begin
      pass_open <= 1'b0;
    end else if (pass_begin) begin
      pass_open <= 1'b1;
    end else if (pass_ended) begin
      pass_open <= 1'b0;
    end
  end

  assign pass_due = busy && !pass_open && passes != layer_groups;
  assign layer_busy = busy;
  assign core_busy = busy;
  assign relu = layer_relu;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tile_sent && tiles == '0 && !tile_begun))
        else $error("tile sent that never began");
    end
  end

endmodule
