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

# RAM inputs: a larger hold margin over this stage's estimate
# Hold at the RAMs' data and address inputs falls further between this estimate and the routed extraction than
# anywhere else. Run F9's sign-off missed hold at FF by 1.5 ps at a feature-RAM write-data input
# (u_gather.g_bank[0].u_feature_bank/u_ram/wd_in[68]) that the estimate here held more than 20 ps above the margin,
# and run F10, topped up to +5.1 ps on the estimate, read -12.9 ps once routed and left 3 of 10 RAMs with inputs
# under 5 ps after the ECO's Vt swaps, which cannot slow a RAM input's driver past RVT. So while this stage repairs
# hold, each RAM's clock pin carries the SDC's hold uncertainty plus ram_hold_extra, which OpenSTA applies in place
# of the clock's own at that pin; the repair and the top-up below thus hold RAM inputs 35 ps over the estimate
# with their 5 ps margin, and every other endpoint at 5 ps. The pin uncertainty is taken off before the stage's
# figures, and the stage lists every RAM input's hold at FF on the estimate (global_route_ram_hold.txt), for
# comparison with the routed extraction.
set ram_hold_extra 30
set sdc [open $::env(FLOW_SDC)]
set sdc_text [read $sdc]
close $sdc
if {![regexp -line {^set_clock_uncertainty -hold (\S+) \[all_clocks\]$} $sdc_text -> clock_hold_uncertainty]} {
  error "no hold uncertainty for all clocks in $::env(FLOW_SDC)"
}
set ram_clock_pins {}
set ram_inputs {}
foreach db_inst [[ord::get_db_block] getInsts] {
  if {![[$db_inst getMaster] isBlock]} continue
  set clock_pin ""
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set name "[$db_inst getName]/[[$iterm getMTerm] getName]"
    if {[$net getSigType] eq "CLOCK"} { set clock_pin $name } else { lappend ram_inputs $name }
  }
  if {$clock_pin eq ""} { error "RAM [$db_inst getName] has no input on a clock net" }
  lappend ram_clock_pins $clock_pin
}
if {[llength $ram_clock_pins] != 10} { error "[llength $ram_clock_pins] RAM clock pins found, 10 expected" }
# A list of escaped names given whole to get_pins is escaped once more, so each pin is looked up alone.
set ram_clock_objects [lmap name $ram_clock_pins { get_pins $name }]
set ram_input_objects [lmap name $ram_inputs { get_pins $name }]
if {[llength [concat {*}$ram_clock_objects]] != 10 || [llength [concat {*}$ram_input_objects]] != [llength $ram_inputs]} {
  error "RAM pins missing in the timer"
}
proc report_ram_hold {when} {
  global ram_inputs
  set worst 1e9
  set under 0
  foreach name $ram_inputs {
    set slack [get_property [get_pins $name] slack_min]
    if {![string is double -strict $slack]} { error "RAM input $name has no hold slack ($slack)" }
    if {$slack < $worst} { set worst $slack }
    if {$slack < 5} { incr under }
  }
  utl::info FLW 74 [format "%s: RAM inputs' worst hold %.1f ps, %d of %d under 5 ps" \
    $when $worst $under [llength $ram_inputs]]
}
report_ram_hold "routed, without the RAM margin"
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $ram_hold_extra}] $ram_clock_objects
report_ram_hold "routed, with the RAM margin"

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

# Electrical repair again
# Setup repair clones gates onto nets that were repaired before it: in run F9 two clones on net3532 (BUFx10 with
# 66 pins once cloned) took 8 to 10 pins past the 320 ps slew limit at sign-off.
repair_design -slew_margin 30

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack "repaired"

# Hold top-up
# Hold repair meets its margin on the estimate inside the incremental round, but the round's end reads some endpoints
# lower: run F9 left -1.5 ps at FF on a RAM write-data input, which routed as estimated and which the ECO's Vt swaps
# could not mend. So a second round gives each endpoint still under the margin a delay buffer at its own pin, if
# setup at the slow corner has room for it, and the stage reports what it left.
global_route -start_incremental
set hold_margin 5
set setup_room 25
set delay_cell BUFx2_ASAP7_75t_R
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ends {}
foreach end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend ends [get_full_name [get_property $end endpoint]]
}
set topups 0
foreach name $ends {
  set pin [get_pins $name]
  set before [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$setup < $setup_room} {
    utl::warn FLW 71 [format "hold top-up: %s left at %.1f ps, setup %.1f ps has no room" $name $before $setup]
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  incr topups
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_topup$topups -net_name hold_topup_net$topups
  utl::info FLW 72 [format "hold top-up: %s from %.1f to %.1f ps, setup %.1f to %.1f ps" $name $before \
    [get_property [get_pins $name] slack_min] $setup [get_property [get_pins $name] slack_max]]
}
utl::info FLW 73 "hold top-up: $topups delay buffers"

# Scan inputs: a larger hold margin
# In run F14 the path from scan_in[6] to its chain's first flop read -12.3 ps of hold at FF once routed, where this
# stage had left every endpoint at 5.2 ps or more on its estimate, and the ECO's Vt swaps cannot slow the port's
# buffer past RVT. So the first flop of each chain gets delay buffers at its scan input until the estimate holds
# scan_hold_margin, 30 ps over the margin above, as RAM inputs do. The path keeps hundreds of picoseconds of setup
# in function mode, and shift mode runs at 100 MHz.
set scan_hold_margin 35
set scan_topups 0
foreach port [get_ports scan_in*] {
  set path [find_timing_paths -from $port -path_delay min -corner fast]
  if {[llength $path] != 1} { error "no hold path from [get_full_name $port]" }
  set name [get_full_name [get_property $path endpoint]]
  set before [get_property [get_pins $name] slack_min]
  for {set added 0} {$added < 4} {incr added} {
    set pin [get_pins $name]
    if {[get_property $pin slack_min] >= $scan_hold_margin} break
    if {[get_property $pin slack_max] < $setup_room} {
      utl::warn FLW 76 [format "scan top-up: %s left at %.1f ps, setup has no room" $name [get_property $pin slack_min]]
      break
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr scan_topups
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_topup$scan_topups -net_name scan_topup_net$scan_topups
  }
  utl::info FLW 75 [format "scan top-up: %s from %.1f to %.1f ps with %d delay buffers, setup %.1f ps" $name $before \
    [get_property [get_pins $name] slack_min] $added [get_property [get_pins $name] slack_max]]
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_topped_up.rpt
estimate_parasitics -global_routing
report_ram_hold "topped up, with the RAM margin"
unset_clock_uncertainty -hold $ram_clock_objects
report_ram_hold "topped up"
report_slack "topped up"
set listing [open $reports/global_route_ram_hold.txt w]
puts $listing "# Worst hold slack (ps, both corners) of every RAM input on the global-route estimate: written by flow/global_route.tcl"
foreach name $ram_inputs {
  puts $listing [format "%8.1f  %s" [get_property [get_pins $name] slack_min] $name]
}
close $listing
report_checks -path_delay min -corner fast -to $ram_input_objects -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} > $reports/global_route_ram_hold_paths.rpt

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
