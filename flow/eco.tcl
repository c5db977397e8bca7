# ECO on the routed database: repair what is left on extracted parasitics, route what changed, fill
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set reports $build/reports
file mkdir $reports

proc report_slack {when} {
  utl::info FLW 90 [format "%s: setup WNS %.1f ps, TNS %.1f ps at the slow corner; hold WNS %.1f ps, TNS %.1f ps at the fast corner" \
    $when [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
}

# Parasitics
# ASAP7 has one extraction rule set, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/eco_start.spef
read_spef -corner slow $build/eco_start.spef
read_spef -corner fast $build/eco_start.spef
report_slack "routed"

# Repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

# Wires of every net on a new, resized or moved cell are destroyed, so the router takes them afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 91 "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The router runs again when a net was touched or when the detailed-route stage left violations, which it then
# works on from the routed wires. An ECO route can stop with DRT-1231 (a pin without access point) on nets that
# were not touched; every signal wire is then destroyed and the design routed again from the kept guides.
set report [open $build/reports/detail_route_drc.rpt]
set left [regexp -all -line {^\s*violation type:} [read $report]]
close $report
utl::info FLW 93 "detailed route left $left violations"
proc eco_route {reports} {
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
}
if {[dict size $touched] || $left} {
  if {[catch {eco_route $reports} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    utl::warn FLW 94 "ECO route stopped with DRT-1231; routing every signal net again from its guides"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    eco_route $reports
  }
  set report [open $reports/eco_drc.rpt]
  utl::info FLW 92 "ECO route: [regexp -all -line {^\s*violation type:} [read $report]] violations"
  close $report
}

# Fill
# Plain filler only: decap cells placed after routing can break spacing to the wires.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect
check_supplies grid
if {![design_is_routed -verbose]} {
  error "some nets are not routed"
}
check_constraints
write_stage eco
