#!/usr/bin/env bash
# Sustained workload cycles on the final netlist: scripts/sustained_netlist.sh NETLIST [SIGNOFF_OUT]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/targets/sustained_netlist
mkdir -p $out

fail() {
  echo "sustained_netlist: $1"
  echo "TARGET sustained_netlist - <=${limit:-42000} FAIL"
  exit 1
}

# 42,000 cycles at four columns (G = 8), scaled with the column groups G = ceil(32 / ARRAY_COLUMNS)
columns=$(sed -n 's/^ *localparam int ARRAY_COLUMNS = \([0-9]*\);.*/\1/p' rtl/cutter_pkg.sv)
[[ "$columns" =~ ^[34]$ ]] || fail "no ARRAY_COLUMNS of 3 or 4 in rtl/cutter_pkg.sv"
groups=$(( (32 + columns - 1) / columns ))
limit=$(( 42000 * groups / 8 ))

[ $# -ge 1 ] && [ -r "$1" ] || fail "usage: sustained_netlist.sh NETLIST [SIGNOFF_OUT], with a netlist that exists"
netlist=$1
signoff_out=${2:-build/signoff/cutter_sce}

# Logs of signoff's gate-level runs of the workload on the final netlist, when they are newer than the netlist
logs=()
for log in "$signoff_out"/gatesim/final/run.test=workload.*.log; do
  [ -f "$log" ] && [ "$log" -nt "$netlist" ] && logs+=("$log")
done

# Otherwise the workload runs here
if [ ${#logs[@]} -eq 0 ]; then
  echo "sustained_netlist: no current gate-level log in $signoff_out, so the workload runs on $netlist"
  scripts/netlist_sim.sh "$netlist" || fail "the testbench does not build on $netlist"
  period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
  build/targets/netlist_sim/obj/Vpower_window +test=workload +period_ns=$period > $out/workload.log 2>&1
  logs=($out/workload.log)
fi

# Cycles of each run
worst=0
for log in "${logs[@]}"; do
  grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log" || fail "the workload fails in $log"
  cycles=$(awk '$1 == "FIGURE" && $2 == "sustained_cycles" {value = $3} END {print value}' "$log")
  [[ "$cycles" =~ ^[0-9]+$ ]] || fail "no FIGURE sustained_cycles in $log"
  run_groups=$(awk '$1 == "FIGURE" && $2 == "column_groups" {value = $3} END {print value}' "$log")
  [ "$run_groups" = "$groups" ] || fail "FIGURE column_groups in $log is '$run_groups', the package gives $groups"
  echo "sustained_netlist: $cycles cycles in $log"
  [ "$cycles" -gt "$worst" ] && worst=$cycles
done

if [ "$worst" -le $limit ]; then
  echo "TARGET sustained_netlist $worst <=$limit PASS"
else
  echo "TARGET sustained_netlist $worst <=$limit FAIL"
  exit 1
fi
