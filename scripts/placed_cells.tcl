#!/bin/sh
# Placed standard cells against the planned 48,000 \
TARGET_INPUT="$1" exec openroad -exit -no_init -no_splash -threads 1 "$0"

source [file join [file dirname [info script]] read_design.tcl]

set planned 48000
set limit [expr {$planned * 3 / 2}]
if {[catch {read_design $env(TARGET_INPUT)} message]} {
  puts "placed_cells: $message"
  puts "TARGET placed_cells - <=$limit FAIL"
  exit 1
}

# Count cells
set placed 0
set unplaced 0
set macros 0
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match BLOCK* [$master getType]]} {
    incr macros
  } elseif {[physical_only $master]} {
    incr left_out
  } elseif {[$inst isPlaced]} {
    incr placed
  } else {
    incr unplaced
  }
}
puts "placed_cells: $placed placed standard cells, $unplaced unplaced, $macros macros"
puts "placed_cells: left out $left_out fill, decap and tap cells"

# A database with cells still unplaced is not a placed design, so it gives no figure.
if {$placed == 0 || $unplaced > 0} {
  puts "placed_cells: $env(TARGET_INPUT) is not a placed design"
  puts "TARGET placed_cells - <=$limit FAIL"
  exit 1
}
puts [format "placed_cells: %.3f of the planned %d" [expr {double($placed) / $planned}] $planned]
set verdict [expr {$placed <= $limit ? "PASS" : "FAIL"}]
puts "TARGET placed_cells $placed <=$limit $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
