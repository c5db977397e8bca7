#!/bin/sh
# Writes the netlist of a database without fill, decap and tap cells, for simulation \
TARGET_INPUT="$1" TARGET_OUTPUT="$2" exec openroad -exit -no_init -no_splash -threads 1 "$0"

source [file join [file dirname [info script]] read_design.tcl]

read_design $env(TARGET_INPUT)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(TARGET_OUTPUT)
