# Timing and figures of a placed stage, at the slow corner for setup and the fast one for hold
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

# Timing
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/$::env(FLOW_PREVIOUS)_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/$::env(FLOW_PREVIOUS)_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $reports/$::env(FLOW_PREVIOUS)_setup_ends.rpt

# Figures
lassign [cell_areas $block] cells cell_area macro_area
set core [$block getCoreArea]
set die [$block getDieArea]
set figures [open $reports/$::env(FLOW_PREVIOUS)_figures.txt w]
puts $figures [format "die_um %.3f x %.3f" [micron [$die dx]] [micron [$die dy]]]
puts $figures [format "core_um %.3f x %.3f" [micron [$core dx]] [micron [$core dy]]]
puts $figures "placed_cells $cells"
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ([micron [$core dx]] * [micron [$core dy]])}]]
puts $figures [format "setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
puts $figures [format "setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
puts $figures [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
close $figures
puts [exec cat $reports/$::env(FLOW_PREVIOUS)_figures.txt]

# Outline dump for the picture
set dump [open $reports/$::env(FLOW_PREVIOUS)_outline.txt w]
set die [$block getDieArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "ram" : "cell"}]
  puts $dump "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  puts $dump "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $::env(MAX_SUPPLY_LAYER)} {
        puts $dump "mesh [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $dump
