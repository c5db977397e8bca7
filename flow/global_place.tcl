# Global placement, timing and routability driven
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
source $::env(FASTROUTE_TCL)

# Tie cells
# One tie cell for each load, placed with the logic, because repair_tie_fanout drops them beside the RAM pins, off the rows.
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tie_low/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tie_high/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in [list $tie_low $tie_high]} {
    $inst setPlacementStatus NONE
  }
}

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left $::env(CELL_PAD_SITES) -pad_right $::env(CELL_PAD_SITES)

check_supplies
check_constraints
write_stage global_place
