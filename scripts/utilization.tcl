#!/bin/sh
# Standard-cell plus macro area over core area, at the floorplan or at placement \
TARGET_INPUT="$1" TARGET_STAGE="$2" exec openroad -exit -no_init -no_splash -threads 1 "$0"

source [file join [file dirname [info script]] read_design.tcl]

# Windows in percent
# At the floorplan the core holds the synthesized netlist, which the floorplan sizes to 46%. Placement brings the
# larger scan flops and repair buffers, and its ceiling leaves room for the clock tree and hold buffers.
array set window {floorplan {44 48} place {44 60}}
set stage $env(TARGET_STAGE)
if {![info exists window($stage)]} {
  puts "utilization: the stage must be floorplan or place, not '$stage'"
  puts "TARGET utilization - - FAIL"
  exit 1
}
lassign $window($stage) low high
set name utilization_$stage
if {[catch {read_design $env(TARGET_INPUT)} message]} {
  puts "$name: $message"
  puts "TARGET $name - ${low}..${high}% FAIL"
  exit 1
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  puts "$name: $env(TARGET_INPUT) has no core area"
  puts "TARGET $name - ${low}..${high}% FAIL"
  exit 1
}

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match BLOCK* [$master getType]]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![physical_only $master]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set um2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
puts [format "%s: cells %.0f um2, macros %.0f um2, core %.0f um2 (%.1f x %.1f um); fill, decap and tap left out" \
  $name [expr {$cell_area / $um2}] [expr {$macro_area / $um2}] [expr {$core_area / $um2}] \
  [expr {[$core dx] / double([$block getDbUnitsPerMicron])}] [expr {[$core dy] / double([$block getDbUnitsPerMicron])}]]

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
puts [format "TARGET %s %.1f%% %s..%s%% %s" $name $utilization $low $high $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
