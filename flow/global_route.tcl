# Global route of the signals on M2 to M7, and repair on its parasitics
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
# Layer adjustments of this stage only (config.mk says why); the placer keeps the platform's flat 0.25.
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4 $::env(GRT_ADJUST_M4)
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
set reports $build/reports
file mkdir $reports

proc report_slack {when} {
  utl::info FLW 70 [format "%s: setup WNS %.1f ps, TNS %.1f ps at the slow corner; hold WNS %.1f ps, TNS %.1f ps at the fast corner" \
    $when [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

# Route
# global_route stops on any overflow that it cannot resolve, so detailed routing never starts on a congested map.
pin_access
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "routed"

# Repair
global_route -start_incremental
# Margins over this stage's estimate, from run F5's routed database extracted against the same run's estimate here:
# slew was up to 35% higher once routed (_072393_/Y 290 ps estimated, 387 ps extracted, 25 pins over the 320 ps
# limit at sign-off), so slew is repaired 30% below the limit, and the setup margin of 5 ps matches the ECO's.
# Hold was 13.6 ps worse once routed (-8.8 against +4.8 ps), but a hold margin of 22 ps put 12,719 endpoints
# under repair, and 200 iterations later the worst stood at +6.75 ps, so that run was stopped; the hold margin
# stays at 5 ps, and the routed misses are left to the ECO stage.
repair_design -slew_margin 30
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack "repaired"

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this check can find nothing and no diode is inserted.
check_antennas -report_file $reports/global_route_antennas.rpt

# Congestion map
save_image -resolution 0.25 -display_option {"Heat Maps/Routing Congestion" true} \
  -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $reports/global_route_congestion.png

report_design_area
check_supplies
check_constraints
write_stage global_route
