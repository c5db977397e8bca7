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

# Pins on tracks
# The router finds no way to a pin off its track (DRT-0255 on core_clk in run F2, whose floorplan snapped that
# pin to the M5 pitch), so every pin off its layer's track grid is moved to the nearest track along its edge.
# Since the floorplan puts core_clk on a track, this moves nothing unless a later edit puts a pin off track.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      foreach grid [$block getTrackGrids] {
        if {[$grid getTechLayer] ne $layer} continue
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
        set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        set origin [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $origin}]
        set offset [expr {($centre - $origin) % $pitch}]
        if {$offset == 0} continue
        set shift [expr {$offset <= $pitch / 2 ? -$offset : $pitch - $offset}]
        set x [expr {([$box xMin] + [$box xMax]) / 2 + ($vertical ? $shift : 0)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 + ($vertical ? 0 : $shift)}]
        place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list [micron $x] [micron $y]] \
          -pin_size [list [micron [$box getDX]] [micron [$box getDY]]]
        utl::info FLW 81 [format "%s moved %.3f um onto an %s track" [$bterm getName] [micron $shift] [$layer getName]]
        incr moved
      }
    }
  }
}
utl::info FLW 82 "$moved pins moved onto tracks"
# Iterations
# In run F4 the violations fell 21,850, 2,564, 1,469, 45, 7, 7, 1 over the first seven iterations and stayed at 1
# through the thirtieth; in run F5 they fell 21,762, 2,580, 1,371, 62, 3, 3, and the fifth and sixth iterations
# took 6 and 4 minutes, so 24 more would have cost about two hours. The router stops after DETAIL_ROUTE_ITERATIONS
# (ten, flow/config.mk), and the ECO stage takes what is left.
detailed_route -output_drc $reports/detail_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)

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
