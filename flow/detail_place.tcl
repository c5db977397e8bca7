# Legal placement
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb

detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

check_supplies grid
check_constraints
write_stage detail_place
