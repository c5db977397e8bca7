# Detailed route
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
source $::env(FASTROUTE_TCL)
set reports $build/reports
file mkdir $reports

if {![grt::have_routes]} {
  error "the database holds no global route"
}
detailed_route -output_drc $reports/detail_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# The router leaves its markers in the report, one 'violation type' line each.
set report [open $reports/detail_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
utl::info FLW 80 "detailed route: $violations violations"

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this check can find nothing.
check_antennas -report_file $reports/detail_route_antennas.rpt

if {![design_is_routed -verbose]} {
  error "some nets are not routed"
}

write_stage detail_route
