#!/usr/bin/env bash
# Builds the main testbench around a netlist with Verilator, in build/targets/netlist_sim: scripts/netlist_sim.sh NETLIST
set -euo pipefail

netlist=$(realpath "$1")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/targets/netlist_sim
kit=$FLOW_HOME/platforms/asap7
mkdir -p "$out"

# the bench takes the array size from the RTL package
bench_files="rtl/cutter_pkg.sv $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')"
key=$(cat "$netlist" scripts/netlist_sim.sh scripts/power_window.sv design.json $bench_files | sha256sum | cut -c1-16)
if [ -x "$out/obj/Vpower_window" ] && [ "$(cat "$out/key" 2>/dev/null)" = "$key" ]; then
  echo "netlist_sim: $out is up to date"
  exit 0
fi
rm -rf "$out/obj" "$out/key"

# Cell models from Liberty
# Only the cells' outputs are traced. OpenSTA carries a driver's activity to its loads, so the power is the
# same as with every pin traced, from a SAIF file a fifth of the size.
libs=""
for vt in RVT LVT SLVT; do
  for group in AO OA SIMPLE INVBUF; do
    libs="$libs read_liberty -ignore_miss_func $(ls $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz);"
  done
  libs="$libs read_liberty -ignore_miss_func $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib;"
done
yosys -q -p "$libs write_verilog -noattr $out/liberty_cells.v"
awk '/^module /{print; print "/* verilator tracing_off */"; next}
     /^  output /{print "/* verilator tracing_on */"; print; getline; print; print "/* verilator tracing_off */"; next}
     {print}' "$out/liberty_cells.v" > "$out/cells.v"

# Clock gates, which Liberty gives no function
for cell in $(cat $kit/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib | grep -o 'cell *( *ICG[A-Za-z0-9_]*' | sed 's/.*(\s*//'); do
  cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
/* verilator tracing_off */
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
/* verilator tracing_on */
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done > "$out/clock_gates.v"

# RAMs
# The kit's models OR a write into the old row, so a row could never be cleared. The copies write plainly.
for ram in fakeram7_256x34 fakeram_256x128; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $kit/verilog/$ram.v > "$out/$ram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/$ram.v" || { echo "netlist_sim: the write of $ram did not change"; exit 1; }
done

# Trace the netlist's ports and cells, not its nets
{
  echo '`verilator_config'
  awk -v file="$netlist" '/^ *wire /{print "tracing_off -file \"" file "\" -lines " NR}' "$netlist"
} > "$out/trace.vlt"

verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" --top-module power_window --Mdir "$out/obj" \
  "$out/trace.vlt" scripts/power_window.sv $bench_files "$netlist" \
  "$out/cells.v" "$out/clock_gates.v" "$out/fakeram7_256x34.v" "$out/fakeram_256x128.v" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
echo "$key" > "$out/key"
echo "netlist_sim: built $out/obj/Vpower_window"
