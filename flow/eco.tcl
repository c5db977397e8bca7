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

# Port budgets as sign-off times them
# The SDC takes each port's reference register at the mean clock arrival when it is read, which load_stage does
# before any parasitics and with both corners loaded, while sign-off reads its own extraction one corner at a time
# and takes the register nearest that corner's mean. On run F11's first final database the flow's register sat
# 16.5 ps earlier at SS than sign-off's, so core_rst_n to u_weight.g_bank[1].enable read +11.2 ps in the flow and
# -5.3 ps at sign-off. The SDC is not read again, since OpenSTA cannot safely replace an input delay that has a
# reference pin. At each corner, the offset of sign-off's register from the flow's widens the margin of the port
# paths that it makes worse: inputs for setup where sign-off's is later, outputs where it is earlier, and the
# other way round for hold.
report_slack "routed"

proc reference_offsets {clock} {
  set chosen [array get ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] != 2} { error "the SDC chose [expr {[llength $chosen] / 2}] reference registers for $clock" }
  set here [lindex $chosen 1]
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets {}
  dict for {corner mean} $means {
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} continue
      set time [dict get $rising $name $corner]
      lappend ranked [list [expr {abs($time - $mean)}] [sta::get_full_name $pin] $time]
    }
    set theirs [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    set ours [dict get [::clock_arrival::at_vertex [lindex [$here vertices] 0] rise 1] $name $corner]
    dict set offsets $corner [sta::time_sta_ui [expr {$theirs - $ours}]]
  }
  return $offsets
}
set offsets [reference_offsets core_clk]
set later [dict get $offsets slow]
set earlier [dict get $offsets fast]
utl::info FLW 104 [format "sign-off's core_clk port reference lies %.1f ps from this session's at the slow corner, %.1f ps at the fast one" $later $earlier]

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

# Port paths with sign-off's reference (above)
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
vt_repair_paths max [expr {5 + max(0, $later)}] 5 10 [list -from $inputs]
vt_repair_paths max [expr {5 + max(0, -$later)}] 5 10 [list -to $outputs]
vt_repair_paths min [expr {5 + max(0, -$earlier)}] 5 10 [list -from $inputs]
vt_repair_paths min [expr {5 + max(0, $earlier)}] 5 10 [list -to $outputs]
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

# Pins the router would stop on (DRT-1231)
# The router cuts the die into tiles of 7 GCells. In each tile it finds the pins of a routed net through the net's
# wire ends and vias that land on a pin's shapes, takes the access points of each such pin that lie in the same
# tile, and stops with DRT-1231 if there are none. Only a pin with a shape on a routing layer can be met away from
# its access points; in ASAP7 these are mainly the scan flops' D and SI pins, whose M2 bar runs up to 31 nm past the
# outermost access point. Detailed routing leaves wires split exactly on the tile edges of its passes, and where such
# an edge crosses a bar, a path of the pin's net starts or ends on the bar on the far side of the edge. Any later
# pass with the same tiling stops there. The router's first three passes start their tiles at GCell 0, -2 and -5.
# F8's routed database holds 0, 6 and 16 such pins for them; runs F5 and F6 stopped at the start of the third pass
# at u_accum.g_site[13].row[37]$_DFF_P_/SI and u_array.g_row[6].g_column[0].u_pe.product_high[8]$_DFF_P_/D, whose
# bars a tile edge of that pass cuts 2 and 10 nm from the end. Before each router call the nets of such pins for the
# first pass's tiles lose their wires, so the router takes them afresh from the access points.
proc wire_points {net layer} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set current NULL
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set current [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {$current eq $layer} { lappend points $point }
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
      if {$current eq $layer} { lappend points $point }
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      if {$bottom eq $layer || $top eq $layer} { lappend points $point }
      set current [expr {$current eq $bottom ? $top : $bottom}]
    }
  }
  return $points
}
# Tiles of the router's first pass that hold a coordinate, edges included
proc first_pass_tiles {lines coordinate} {
  set index [lsearch -sorted -integer -bisect $lines $coordinate]
  if {$index < 0} { set index 0 }
  set tiles [list [expr {$index / 7}]]
  if {[lindex $lines $index] == $coordinate && $index % 7 == 0 && $index > 0} { lappend tiles [expr {$index / 7 - 1}] }
  return $tiles
}
proc in_tile {lines_x lines_y point tile} {
  expr {[lindex $tile 0] in [first_pass_tiles $lines_x [lindex $point 0]] && [lindex $tile 1] in [first_pass_tiles $lines_y [lindex $point 1]]}
}
# Access points of every unique placement of a cell, in the cell's corner coordinates; a pin's own are those that
# fall on its shapes. The database holds those that detailed routing computed, and a cell swapped to another
# threshold voltage since then has the same layout, so its points are looked up under the name without flavour.
proc layout_key {mterm} {
  return "[regsub {_(SL|L|R)$} [[$mterm getMaster] getName] {}]/[$mterm getName]"
}
proc first_pass_stops {block skip} {
  set grid [$block getGCellGrid]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  set bars {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} { dict set bars $mterm $layer }
          }
        }
      }
    }
  }
  set access_points {}
  foreach access [$block getAccessPoints] {
    set mpin [$access getMPin]
    if {$mpin eq "NULL" || ![dict exists $bars [$mpin getMTerm]]} continue
    dict lappend access_points [layout_key [$mpin getMTerm]] [$access getPoint]
  }
  set stops {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {![dict exists $bars $mterm]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue
      set layer [dict get $bars $mterm]
      if {![dict exists $access_points [layout_key $mterm]]} { error "[$inst getName]/[$mterm getName] has no access point" }
      set box [$inst getBBox]
      set all_shapes {}
      set shapes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry shape_layer rect
        set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        lappend all_shapes $shape
        if {$shape_layer eq $layer} { lappend shapes $shape }
      }
      set own {}
      foreach point [lsort -unique [dict get $access_points [layout_key $mterm]]] {
        set x [expr {[$box xMin] + [lindex $point 0]}]
        set y [expr {[$box yMin] + [lindex $point 1]}]
        foreach shape $all_shapes {
          lassign $shape x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { lappend own [list $x $y]; break }
        }
      }
      foreach point [wire_points $net $layer] {
        lassign $point x y
        set on_pin 0
        foreach shape $shapes {
          lassign $shape x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set on_pin 1 }
        }
        if {!$on_pin} continue
        foreach tx [first_pass_tiles $lines_x $x] {
          foreach ty [first_pass_tiles $lines_y $y] {
            set served 0
            foreach access_point $own {
              if {[in_tile $lines_x $lines_y $access_point [list $tx $ty]]} { set served 1; break }
            }
            if {!$served} { dict set stops [$inst getName]/[$mterm getName] [list $net $point $own] }
          }
        }
      }
    }
  }
  return $stops
}
proc clear_stops {block skip} {
  set nets {}
  set stops [first_pass_stops $block $skip]
  utl::info FLW 103 "first-pass check: [dict size $stops] pins would stop the router"
  dict for {pin stop} $stops {
    lassign $stop net point own
    utl::info FLW 102 "[$net getName] routed again: its wire meets [string map {\\ {}} $pin] at ($point), in a tile without its access points ([join $own {, }])"
    dict set nets [$net getName] $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return $nets
}

# The router's markers, one per violation, with the nets each names
proc drc_markers {file} {
  set report [open $file]
  set text [read $report]
  close $report
  set markers {}
  foreach section [lrange [split [regsub -all -line {^\s*violation type:} $text "\x01"] "\x01"] 1 end] {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $section] { lappend nets $name }
    lappend markers $nets
  }
  return $markers
}

# Nets the detailed-route stage left in a violation are routed again with the ECO's own.
set left 0
foreach nets [drc_markers $build/reports/detail_route_drc.rpt] {
  incr left
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    dict set touched $name $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
utl::info FLW 93 "detailed route left $left violations"
# With no net to route the router does not run, so no pin is cleared. In F9 the check found one pin in a
# database with nothing else to route, and clearing it cost a whole-die router pass.
if {[dict size $touched]} {
  set touched [dict merge $touched [clear_stops $block $touched]]
}
utl::info FLW 91 "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Route
# Each call runs the router's first pass only (-droute_end_iter counts from 0), which in a routed database runs in
# the router's incremental mode and routes the nets without wires. Later passes tile the die differently and would meet
# the pins that detailed routing's own passes left split on their tile edges (above); they also work on the
# violations that the router counts in the routed database as read back, across the whole die (1,066 and 1,041 after
# the first pass of runs F6 and F8's ECO), which took 33 to 41 minutes a pass in F6. Signal nets named in a violation
# together with a net that the call routed lose their wires and are routed in the next call, at most three calls.
# A DRT-1231 stop that the check did not foresee costs that pin's net its wires and another call.
proc eco_route {reports} {
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter 0
}
set routing $touched
for {set round 1} {[dict size $routing]} {incr round} {
  if {$round > 3} { error "ECO route: violations on its own nets after three calls" }
  if {$round > 1} {
    set routing [dict merge $routing [clear_stops $block {}]]
  }
  # The error that reaches Tcl carries only its code, so the router's own lines are kept to find the pin's name.
  utl::teeStringBegin
  set failed [catch {eco_route $reports} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || ![llength $pins]} { error "ECO route, round $round: $message" }
    foreach {match pin} $pins {
      # The router prints the name as the database holds it, brackets escaped.
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 names pin $pin, which the database lacks" }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      dict set routing [$net getName] $net
      utl::warn FLW 94 "ECO route stopped with DRT-1231 on $pin; net [$net getName] is routed again"
    }
    continue
  }
  set markers [drc_markers $reports/eco_drc.rpt]
  set again {}
  set own 0
  foreach nets $markers {
    set mine 0
    foreach name $nets { if {[dict exists $routing $name]} { set mine 1 } }
    if {!$mine} continue
    incr own
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      dict set again $name $net
    }
  }
  utl::info FLW 92 "ECO route, call $round: [llength $markers] violations, $own of them on the [dict size $routing] nets it routed"
  dict for {name net} $again {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  if {$own && ![dict size $again]} { error "ECO route: $own violations on its own nets, none on a signal net to route again" }
  set routing $again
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
