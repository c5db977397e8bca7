# Timing repair on the built tree: setup at the slow corner, then hold at both corners
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc report_slack {when} {
  utl::info FLW 60 [format "%s: setup WNS %.1f ps, TNS %.1f ps at the slow corner; hold WNS %.1f ps, TNS %.1f ps at the fast corner" \
    $when [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}
report_slack "tree built"

# Repair
# Hold keeps 10 ps in hand, because placement parasitics read the short hold paths a little faster than extraction.
repair_timing -setup -verbose
repair_timing -hold -hold_margin 10 -verbose

detailed_placement
check_placement -verbose
report_design_area
estimate_parasitics -placement
report_slack "repaired"

check_supplies
check_constraints
write_stage post_cts
