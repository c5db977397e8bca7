#!/bin/sh
# SLVT cells as a share of the standard cells, from a netlist or a database \
TARGET_INPUT="$1" exec openroad -exit -no_init -no_splash -threads 1 "$0"

source [file join [file dirname [info script]] read_design.tcl]

set limit 28
if {[catch {read_design $env(TARGET_INPUT)} message]} {
  puts "vt_share: $message"
  puts "TARGET vt_share - <=${limit}% FAIL"
  exit 1
}

# Count by threshold voltage
array set count {LVT 0 RVT 0 SLVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match BLOCK* [$master getType]] || [physical_only $master]} {
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { incr count(SLVT) }
    {_ASAP7_75t_L$} { incr count(LVT) }
    {_ASAP7_75t_R$} { incr count(RVT) }
    default { incr count(other) }
  }
}
set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT) + $count(other)}]
puts "vt_share: $cells standard cells (fill, decap and tap left out): LVT $count(LVT), RVT $count(RVT), SLVT $count(SLVT), other $count(other)"

if {$cells == 0} {
  puts "vt_share: no standard cell in $env(TARGET_INPUT)"
  puts "TARGET vt_share - <=${limit}% FAIL"
  exit 1
}
set share [expr {100.0 * $count(SLVT) / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "TARGET vt_share %.1f%% <=%d%% %s" $share $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
