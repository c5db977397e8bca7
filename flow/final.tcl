# Final database and views: DEF, netlist, parasitics and timing at both corners
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Rows are full after the ECO, so the filler pass is a check that adds nothing.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect
check_supplies grid
if {![design_is_routed -verbose]} {
  error "some nets are not routed"
}
check_constraints

# Views
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_stage final
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/final.v
save_image -resolution 0.2 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $reports/final.png

# Timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

lassign [cell_areas $block] cells cell_area macro_area
set core [$block getCoreArea]
set figures [open $reports/final_figures.txt w]
puts $figures "placed_cells $cells"
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ([micron [$core dx]] * [micron [$core dy]])}]]
puts $figures [format "setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
puts $figures [format "setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
puts $figures [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
puts $figures [format "hold_tns_fast_ps %.1f" [total_negative_slack -min -corner fast]]
close $figures
puts [exec cat $reports/final_figures.txt]
