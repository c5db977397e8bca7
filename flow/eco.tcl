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
# Extraction rewrites the wires it reads: on run F4's routed database it left 644,017 of 3,490,261 wire entries,
# and the ECO's router then met 988,798 violations at 30% of its first pass. So a separate session extracts the
# routed database, and this one reads only its SPEF. ASAP7 has one extraction rule set, so both corners read it.
set extract_script $build/eco_extract.tcl
set script [open $extract_script w]
puts $script "read_db $build/$::env(FLOW_PREVIOUS).odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $build/eco_start.spef"
close $script
file delete $build/eco_start.spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $extract_script >@ stdout 2>@ stderr
if {![file exists $build/eco_start.spef]} {
  error "extraction of the routed database wrote no SPEF"
}
read_spef -corner slow $build/eco_start.spef
read_spef -corner fast $build/eco_start.spef
report_slack "routed"

# Repair by threshold-voltage swaps (flow/vt_swap.tcl), which change no pin and no wire: on run F5's routed
# database they took hold from -8.8 ps on 99 endpoints to -1.9 ps on one (354 cells slowed), setup from +1.6 to
# +7.8 ps (2 cells made faster) and the slew misses from 28 pins to 20 (20 drivers made faster). Slew is
# repaired 10% below the limit and both timing checks with a 5 ps margin, as below.
source [file join [file dirname [info script]] vt_swap.tcl]
vt_repair_slew 10 5
vt_repair_paths max 5 5
vt_repair_paths min 5 5
# What the data-path swaps leave at RAM inputs, by the RAM's own clock buffer (flow/vt_swap.tcl says how); a probe
# on run F7's final database took hold from -2.0 ps (two feature-RAM inputs) to +0.4 ps with four such swaps.
vt_repair_ram_clocks 5 5
report_slack "after Vt swaps"

# Repair by buffers and sizing, for what the swaps left; these cells and their nets are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
# Run F4's routed database missed setup by 7.8 ps (1 endpoint) and hold by 8.0 ps at the fast corner (70 endpoints),
# and 63 pins broke the 0.32 ns slew limit at the slow corner, most of them scan-enable pins in u_requant. The slew
# repair keeps a margin of 10% below the Liberty limit, and the hold repair 5 ps over the flow's own extraction,
# whose routed figures in run F4 matched sign-off's (-7.8 and -8.0 ps); a 10 ps margin took 964 hold buffers there.
# On run F5 the flow's extraction counted 28 slew pins over the limit where sign-off counted 25.
if {$::env(ECO_BUFFERS)} {
  repair_design -slew_margin 10 -verbose
  repair_timing -setup -setup_margin 5 -verbose
  repair_timing -hold -hold_margin 5 -verbose
} else {
  utl::warn FLW 89 "ECO_BUFFERS is 0: no buffer repair, so what the Vt swaps left stays"
}
# Only new and resized cells are legalized: every other cell is LOCKED for the placer and PLACED again after it,
# so the placer moves no cell that the repair left alone, and no net on such a cell loses its wires. In run F4's
# fourth attempt the placer moved enough neighbours of about 1,000 new and resized cells that 4,431 nets were routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
utl::info FLW 97 "[llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
report_slack "repaired"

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
# Pins beside a net with a non-default rule
# Run F4's detailed routing left one violation: the clock tree's rule gives core_clk double spacing, and the pin of
# ring_in_data[4] lay one M5 track beside the core_clk pin. A pin closer to such a pin than the rule's spacing is
# moved away along its edge by whole tracks to the nearest place clear of every pin, and its net is routed again.
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend boxes $box } }
  return $boxes
}
proc pin_gap {a b vertical} {
  if {$vertical} {
    if {[lindex $a 3] <= [lindex $b 1] || [lindex $b 3] <= [lindex $a 1]} { return 1e9 }
    return [expr {max([lindex $b 0] - [lindex $a 2], [lindex $a 0] - [lindex $b 2])}]
  }
  if {[lindex $a 2] <= [lindex $b 0] || [lindex $b 2] <= [lindex $a 0]} { return 1e9 }
  return [expr {max([lindex $b 1] - [lindex $a 3], [lindex $a 1] - [lindex $b 3])}]
}
proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
set pins_moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
  set ndr [$net getNonDefaultRule]
  foreach box [pin_boxes $bterm] {
    set layer [$box getTechLayer]
    set rule [$ndr getLayerRule $layer]
    if {$rule eq "NULL"} continue
    set need [expr {max([$rule getSpacing], [$layer getSpacing])}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set pitch [$layer getPitch]
    set own [box_list $box]
    foreach other [$block getBTerms] {
      if {$other eq $bterm || [$other getSigType] in {POWER GROUND}} continue
      foreach obox [pin_boxes $other] {
        if {[$obox getTechLayer] ne $layer} continue
        set theirs [box_list $obox]
        if {[pin_gap $own $theirs $vertical] >= $need} continue
        set axis [expr {$vertical ? 0 : 1}]
        set side [expr {([lindex $theirs $axis] + [lindex $theirs [expr {$axis + 2}]]) >= ([lindex $own $axis] + [lindex $own [expr {$axis + 2}]]) ? 1 : -1}]
        set placed 0
        for {set step 1} {$step <= 20 && !$placed} {incr step} {
          set shift [expr {$side * $step * $pitch}]
          set moved_box [list [expr {[lindex $theirs 0] + ($vertical ? $shift : 0)}] [expr {[lindex $theirs 1] + ($vertical ? 0 : $shift)}] \
                             [expr {[lindex $theirs 2] + ($vertical ? $shift : 0)}] [expr {[lindex $theirs 3] + ($vertical ? 0 : $shift)}]]
          if {[pin_gap $own $moved_box $vertical] < $need} continue
          set clear 1
          foreach third [$block getBTerms] {
            if {$third eq $other} continue
            foreach tbox [pin_boxes $third] {
              if {[$tbox getTechLayer] eq $layer && [pin_gap [box_list $tbox] $moved_box $vertical] < [$layer getSpacing]} { set clear 0 }
            }
          }
          if {!$clear} continue
          place_pin -pin_name [$other getName] -layer [$layer getName] \
            -location [list [micron [expr {([lindex $moved_box 0] + [lindex $moved_box 2]) / 2}]] [micron [expr {([lindex $moved_box 1] + [lindex $moved_box 3]) / 2}]]] \
            -pin_size [list [micron [expr {[lindex $moved_box 2] - [lindex $moved_box 0]}]] [micron [expr {[lindex $moved_box 3] - [lindex $moved_box 1]}]]]
          set onet [$other getNet]
          $other disconnect
          $other connect $onet
          dict set touched [$onet getName] $onet
          if {[$onet getWire] ne "NULL"} { odb::dbWire_destroy [$onet getWire] }
          utl::info FLW 95 [format "pin %s moved %.3f um from %s (gap under %.3f um)" [$other getName] [micron $shift] [$bterm getName] [micron $need]]
          incr pins_moved
          set placed 1
        }
        if {!$placed} { error "no clear place for pin [$other getName] beside [$bterm getName]" }
      }
    }
  }
}
utl::info FLW 96 "$pins_moved pins moved clear of non-default-rule pins"
utl::info FLW 91 "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The router runs again when a net was touched or when the detailed-route stage left violations, which it then
# works on from the routed wires. An ECO route can stop with DRT-1231 (a pin without access point) on a net that
# was not touched; that pin's net then loses its wires too and the route runs again, at most five times. Each round
# starts the router over (run F4: 25 to 95 minutes lost a round). Run F5's recovery also destroyed the other nets
# of the pin's cell, clock nets among them; only the named pin's net is destroyed now.
set report [open $build/reports/detail_route_drc.rpt]
set left [regexp -all -line {^\s*violation type:} [read $report]]
close $report
utl::info FLW 93 "detailed route left $left violations"
proc eco_route {reports} {
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter [expr {min($::env(DETAIL_ROUTE_ITERATIONS), 10)}]
}
if {[dict size $touched] || $left} {
  for {set round 1} {1} {incr round} {
    # The error that reaches Tcl carries only its code, so the router's own lines are kept to find the pin's name.
    utl::teeStringBegin
    set failed [catch {eco_route $reports} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || $round == 5 || ![llength $pins]} { error "ECO route, round $round: $message" }
    foreach {match pin} $pins {
      # The router prints the name as the database holds it, brackets escaped.
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 names pin $pin, which the database lacks" }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      set nets [list [$net getName]]
      utl::warn FLW 94 "ECO route stopped with DRT-1231 on $pin; net [join $nets {, }] is routed again"
    }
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
