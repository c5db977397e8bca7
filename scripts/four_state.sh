#!/usr/bin/env bash
# Four-state simulation in Icarus, on the RTL or on a netlist: scripts/four_state.sh [NETLIST]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/targets/four_state
mkdir -p $out
name=four_state_rtl
[ $# -eq 0 ] || name=four_state_netlist

fail() {
  echo "$name: $1"
  echo "TARGET $name - =0 FAIL"
  exit 1
}

[ -d "${FLOW_HOME:-}/platforms/asap7" ] || fail "FLOW_HOME does not hold the asap7 platform"
kit=$FLOW_HOME/platforms/asap7

# Design
if [ $# -eq 0 ]; then
  # Icarus takes no struct assignment pattern, so the RTL goes in as Yosys reads it. Initial values are dropped,
  # so that every register starts unknown as on silicon.
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
  yosys -q -l $out/rtl.log -p "read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib;
    read_liberty -lib $kit/lib/NLDM/fakeram7_256x34.lib; read_liberty -lib $kit/lib/NLDM/fakeram_256x128.lib;
    read_slang --ignore-assertions --top cutter_sce $files; setattr -unset init; hierarchy -top cutter_sce; proc; bwmuxmap;
    write_verilog -noattr $out/rtl.v" > /dev/null || fail "Yosys cannot read the RTL, see $out/rtl.log"
  design="$out/rtl.v $kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
else
  [ -r "$1" ] || fail "cannot read $1"
  # The kit's cell models are RVT only. The LVT and SLVT cells get renamed copies, without the shared primitives.
  design="$1"
  for model in $kit/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do
    design="$design $model"
    for vt in L SL; do
      awk '/^primitive/,/^endprimitive/ {next} {print}' $model | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        > $out/$(basename $model .v)_$vt.v
      design="$design $out/$(basename $model .v)_$vt.v"
    done
  done
fi

# RAMs
# The kit's models OR a write into the old row, and Icarus cannot parse their specify blocks. The copies write
# plainly and have no specify block, and keep the unknown read data that the models give while a RAM is idle.
for ram in fakeram7_256x34 fakeram_256x128; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' $kit/verilog/$ram.v > $out/$ram.v
  grep -q 'mem\[addr_in\] <= wd_in;' $out/$ram.v || fail "the write of $ram did not change"
  design="$design $out/$ram.v"
done

# Simulation
iverilog -g2012 -o $out/$name.vvp -s four_state_tb tb/four_state/four_state_tb.v $design > $out/$name.build.log 2>&1 \
  || fail "Icarus cannot build the testbench, see $out/$name.build.log"
vvp -n $out/$name.vvp > $out/$name.log 2>&1 || fail "the simulation stopped, see $out/$name.log"
grep '^four_state: .* is ' $out/$name.log | head -5

result=$(grep -E '^four_state: [0-9]+ cycles checked, [0-9]+ unknown outputs$' $out/$name.log) \
  || fail "the simulation printed no result, see $out/$name.log"
cycles=$(echo "$result" | awk '{print $2}')
unknown=$(echo "$result" | awk '{print $5}')
echo "$name: $cycles core cycles checked"
[ "$cycles" -ge 300 ] || fail "only $cycles cycles were checked"
if [ "$unknown" -eq 0 ]; then
  echo "TARGET $name 0 =0 PASS"
else
  echo "TARGET $name $unknown =0 FAIL"
  exit 1
fi
