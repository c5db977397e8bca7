# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Run from the project root: CHECK_ODB=build/flow/detail_place.odb CHECK_SCAN=unstitched openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_SCAN says what the database must hold: swapped scan flops with open scan inputs before the stitch stage
# (unstitched), or whole chains from it on (stitched).

# Flow settings
set root [file normalize [file join [file dirname [info script]] ..]]
set settings {}
set config [open $root/flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set odb $::env(CHECK_ODB)
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set failures {}

proc pass {item detail} {
  puts "PASS $item: $detail"
}

proc fail {item detail} {
  global failures
  puts "FAIL $item: $detail"
  lappend failures $item
}

proc um {dbu} {
  return [expr {double($dbu) / $::unit}]
}

# Utilization
# The outline is sized at the target from the synthesized netlist, or frozen at that size, and taps, port buffers
# and repair add up to ten points by the end of placement, so the placed figure must lie between two points under
# and ten over. Fill and decap cells, which only a routed database holds, are left out.
set target [dict get $settings TARGET_UTILIZATION]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set detail [format "%.1f%% of the core, window %d%% to %d%%" $utilization [expr {$target - 2}] [expr {$target + 10}]]
if {$utilization >= $target - 2 && $utilization <= $target + 10} {
  pass utilization $detail
} else {
  fail utilization $detail
}

# Aspect ratio
set aspect [dict get $settings CORE_WIDTH_OVER_HEIGHT]
set ratio [expr {double([$core dx]) / [$core dy]}]
set detail [format "core width over height %.3f, target %s within 0.05" $ratio $aspect]
if {abs($ratio - $aspect) <= 0.05} {
  pass aspect_ratio $detail
} else {
  fail aspect_ratio $detail
}

# Frozen outline
# From RTL freeze the core keeps the figures in flow/config.mk, and the die adds eight rows on each side.
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {[dict exists $settings FROZEN_CORE_WIDTH] && [dict get $settings FROZEN_CORE_WIDTH] ne ""} {
  set width [expr {round([dict get $settings FROZEN_CORE_WIDTH] * $unit)}]
  set height [expr {round([dict get $settings FROZEN_CORE_HEIGHT] * $unit)}]
  set margin [expr {8 * $row_height}]
  set detail [format "core %.3f x %.3f um, die %.3f x %.3f um, frozen core %s x %s um with eight rows around it" \
    [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]] \
    [dict get $settings FROZEN_CORE_WIDTH] [dict get $settings FROZEN_CORE_HEIGHT]]
  if {[$core dx] == $width && [$core dy] == $height && [$core xMin] - [$die xMin] == $margin && [$core yMin] - [$die yMin] == $margin
      && [$die xMax] - [$core xMax] == $margin && [$die yMax] - [$core yMax] == $margin} {
    pass outline $detail
  } else {
    fail outline $detail
  }
} else {
  puts "SKIP outline: flow/config.mk holds no frozen core, so the floorplan sized it from the netlist"
}

# RAMs
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend rams $inst }
}
proc bank {word index} {
  foreach ram $::rams {
    set name [$ram getName]
    if {[string first ${word}_bank $name] >= 0 && [regexp -all -inline {\d+} $name] eq $index} {
      return $ram
    }
  }
  return ""
}

# Orientation and row
# From west to east: hash banks 0 and 2 stacked, then 1 and 3, then the feature pairs and the weight pair.
# Within each pair the west bank is mirrored (pins east) and the east bank is not (pins west).
set order {{hash 0 MY} {hash 1 R0} {feature 0 MY} {feature 1 R0} {feature 2 MY} {feature 3 R0} {weight 0 MY} {weight 1 R0}}
set stacked {{hash 2 MY hash 0} {hash 3 R0 hash 1}}
set row_problems {}
set previous_east ""
foreach entry $order {
  lassign $entry word index orient
  set ram [bank $word $index]
  if {$ram eq ""} {
    lappend row_problems "no $word bank $index"
    continue
  }
  set box [$ram getBBox]
  if {[$ram getOrient] ne $orient} {
    lappend row_problems "[$ram getName] is [$ram getOrient], not $orient"
  }
  if {[$box yMin] != [$core yMin]} {
    lappend row_problems [format "[$ram getName] stands %.3f um above the core's south edge" [um [expr {[$box yMin] - [$core yMin]}]]]
  }
  if {$previous_east ne "" && [$box xMin] < $previous_east} {
    lappend row_problems "[$ram getName] is out of order"
  }
  set previous_east [$box xMax]
}
foreach entry $stacked {
  lassign $entry word index orient below_word below_index
  set ram [bank $word $index]
  set below [bank $below_word $below_index]
  if {$ram eq "" || $below eq ""} {
    lappend row_problems "no $word bank $index or $below_word bank $below_index"
    continue
  }
  if {[$ram getOrient] ne $orient} {
    lappend row_problems "[$ram getName] is [$ram getOrient], not $orient"
  }
  set box [$ram getBBox]
  set below_box [$below getBBox]
  # The gap may reach eight rows, the period at which the rows meet the M4 tracks that the RAM pins must sit on.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  if {[$box xMin] != [$below_box xMin] || [$box yMin] < [$below_box yMax] || [$box yMin] - [$below_box yMax] > 8 * $row_height} {
    lappend row_problems "[$ram getName] is not stacked on [$below getName]"
  }
}
if {[llength $rams] != 10} {
  lappend row_problems "[llength $rams] macros, not 10"
}
if {[llength $row_problems]} {
  fail macros [join $row_problems "; "]
} else {
  pass macros "10 RAMs in one south row, hash banks stacked, R0 and MY as planned"
}

# RAM pins on tracks
# Every signal pin of a RAM must have its centre on an M4 track, or the router may find no way in.
set off_track {}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M4"} {
    set m4_tracks [$grid getGridY]
  }
}
if {![info exists m4_tracks] || [llength $m4_tracks] < 2} {
  fail ram_pins "the database has no M4 track grid"
} else {
  set track_origin [lindex $m4_tracks 0]
  set track_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
  set checked 0
  foreach ram $rams {
    foreach iterm [$ram getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        if {[$layer getName] ne "M4"} continue
        incr checked
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($centre - $track_origin) % $track_pitch != 0} {
          lappend off_track "[$ram getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$checked == 0} {
    fail ram_pins "no M4 pin found on the RAMs"
  } elseif {[llength $off_track]} {
    fail ram_pins "[llength $off_track] of $checked RAM pins off the M4 tracks, such as [lindex $off_track 0]"
  } else {
    pass ram_pins "$checked RAM pins, all on M4 tracks"
  }
}

# Keep-outs
# No standard cell may reach into the halo around a RAM.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $unit)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $unit)}]
set keep_outs [lmap ram $rams {
  set box [$ram getBBox]
  list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
set detail [format "halo %s x %s um around each RAM" [dict get $settings MACRO_ROWS_HALO_X] [dict get $settings MACRO_ROWS_HALO_Y]]
if {[llength $intruders]} {
  fail keep_outs "[llength $intruders] cells inside the $detail, first: [lrange $intruders 0 4]"
} else {
  pass keep_outs "no cell inside the $detail"
}

# Pin sides
set sides {
  left   {load_* site_* core_rst_n scan_en scan_in*}
  right  {out_* scan_out*}
  top    {core_clk ring_clk ring_rst_n ring_in_*}
  bottom {ring_out_*}
}
set die [$block getDieArea]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
  set found [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {$wanted eq "" || $found ne $wanted} {
    lappend misplaced "$name on $found"
  }
}
# core_clk stands within a twentieth of the die width from the north centre.
set clock_box [[$block findBTerm core_clk] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
if {$clock_offset > [$die dx] / 20.0} {
  lappend misplaced [format "core_clk %.1f um from the north centre" [um $clock_offset]]
}
if {[llength $misplaced]} {
  fail pin_sides "[llength $misplaced] pins off their side: [lrange $misplaced 0 9]"
} else {
  pass pin_sides "$signal_pins pins on their interface's edge, core_clk at the north centre"
}

# Scan
# Every flop is a scan flop whose enable hangs on the scan_en tree, and each chain has its ports. Before the stitch
# stage every scan input is still open; from it on, a chain runs from scan_in[i] to scan_out[i] through SI and QN,
# with only buffers and inverters between flops.
set chain_count 9
set scan_mode [expr {[info exists ::env(CHECK_SCAN)] ? $::env(CHECK_SCAN) : ""}]
# Whether a net hangs on a port through buffers and inverters alone; the repair after stitching builds the
# scan_en tree about thirty buffers deep.
proc driven_from_port {net port} {
  global on_port
  set path {}
  set result 0
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    if {[info exists on_port($port,$net)]} {
      set result $on_port($port,$net)
      break
    }
    lappend path $net
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
      set result 1
      break
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} { set next [$input getNet] }
        }
      }
    }
    set net $next
  }
  foreach seen $path { set on_port($port,$seen) $result }
  return $result
}
set scan_flops 0
set open_inputs 0
set plain {}
set loose_enables {}
set enable_port [$block findBTerm scan_en]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[$inst findITerm SI] eq "NULL"} {
    if {[$inst findITerm CLK] ne "NULL"} { lappend plain [$inst getName] }
    continue
  }
  incr scan_flops
  if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_inputs }
  if {![driven_from_port [[$inst findITerm SE] getNet] scan_en]} { lappend loose_enables [$inst getName] }
}
set problems {}
if {$scan_flops == 0} { lappend problems "no scan flops" }
if {[llength $plain]} { lappend problems "[llength $plain] flops without a scan input, such as [lindex $plain 0]" }
if {[llength $loose_enables]} { lappend problems "[llength $loose_enables] scan enables off the scan_en tree, such as [lindex $loose_enables 0]" }
if {$enable_port eq "NULL" || [$enable_port getIoType] ne "INPUT"} { lappend problems "no scan_en input" }
for {set index 0} {$index < $chain_count} {incr index} {
  foreach {port direction} [list "scan_in\[$index\]" INPUT "scan_out\[$index\]" OUTPUT] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne $direction} { lappend problems "no [string tolower $direction] $port" }
  }
}
if {[llength $problems]} {
  fail scan_flops [join $problems "; "]
} else {
  pass scan_flops "$scan_flops scan flops, every enable on the scan_en tree, $chain_count scan_in and scan_out ports"
}

# The stitch stage puts an AND with the scan enable in front of each scan_out port, so that it is 0 outside shift.
proc scan_out_gate {inst through} {
  if {![string match AND2* [[$inst getMaster] getName]]} { return 0 }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && $input ne $through && [driven_from_port [$input getNet] scan_en]} { return 1 }
  }
  return 0
}

proc next_hops {net} {
  set hops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend hops [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend hops [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [scan_out_gate $inst $iterm]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend hops {*}[next_hops [$output getNet]]
        }
      }
    }
  }
  return $hops
}
if {$scan_mode eq "unstitched"} {
  # The stitch stage takes each scan_in port without loads and each scan_out port behind a buffer.
  set problems {}
  if {$open_inputs != $scan_flops} {
    lappend problems "[expr {$scan_flops - $open_inputs}] of $scan_flops scan inputs connected before the stitch stage"
  }
  for {set index 0} {$index < $chain_count} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getITerms]]} {
      lappend problems "scan_in\[$index\] already has loads"
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set buffered 0
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
      }
    }
    if {!$buffered} { lappend problems "scan_out\[$index\] has no port buffer" }
  }
  if {[llength $problems]} {
    fail chains [join $problems "; "]
  } else {
    puts "PASS chains: not stitched yet as expected before the stitch stage, all $scan_flops scan inputs open, ports ready; the chains are checked on the final database"
  }
} elseif {$scan_mode eq "stitched"} {
  set chains 0
  set visited 0
  set broken {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set hops [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [next_hops [$bterm getNet]]}]
    set length 0
    while {[llength $hops] == 1 && [lindex $hops 0 0] eq "flop" && $length <= $scan_flops} {
      incr length
      set flop [lindex $hops 0 1]
      set hops [next_hops [[$flop findITerm QN] getNet]]
    }
    if {[llength $hops] == 1 && [lindex $hops 0 1] eq "scan_out\[$index\]"} {
      incr chains
      incr visited $length
    } else {
      lappend broken "chain $index after $length flops"
    }
  }
  if {$chains == $chain_count && $visited == $scan_flops && $open_inputs == 0} {
    pass chains "$chains chains hold all $scan_flops scan flops"
  } else {
    fail chains "$chains of $chain_count chains whole, $visited of $scan_flops flops on them, $open_inputs scan inputs open; [join $broken {, }]"
  }
} else {
  fail chains "CHECK_SCAN must be stitched or unstitched, not '$scan_mode'"
}

# Routing layers
set signal_top [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
set supply_layers [list [dict get $settings MIN_SUPPLY_LAYER] [dict get $settings MAX_SUPPLY_LAYER]]
set layer_problems {}
if {[$block getMaxRoutingLayer] > [$signal_top getRoutingLevel]} {
  lappend layer_problems "signal routing reaches level [$block getMaxRoutingLayer]"
}
# A routed database's wires are read path by path, with the top layer of each via.
set decoder [odb::dbWireDecoder]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > [$signal_top getRoutingLevel]} {
      lappend layer_problems "[$net getName] on [$layer getName]"
      break
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend layer_problems "no $name net"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
    }
  }
  if {[lsort -unique $pin_layers] ne [dict get $settings MAX_SUPPLY_LAYER]} {
    lappend layer_problems "$name pins on [lsort -unique $pin_layers]"
  }
  set strap_layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend strap_layers [[$box getTechLayer] getName] }
    }
  }
  foreach layer $supply_layers {
    if {$layer ni $strap_layers} { lappend layer_problems "$name has no straps on $layer" }
  }
}
if {[llength $layer_problems]} {
  fail routing_layers [join [lrange $layer_problems 0 9] "; "]
} else {
  pass routing_layers "signals up to [$signal_top getName] ($routed_nets nets routed), supply mesh on [join $supply_layers { and }] with its pins on [dict get $settings MAX_SUPPLY_LAYER]"
}

# A miss listed in signoff/pending as floorplan_ITEM is printed but lets the run pass.
set pending {}
if {[file exists $root/signoff/pending]} {
  set listed [open $root/signoff/pending]
  foreach line [split [read $listed] \n] {
    if {[regexp {^floorplan_(\w+)\s} $line -> item]} { lappend pending $item }
  }
  close $listed
}
set open_items {}
foreach item $failures {
  if {$item in $pending} {
    puts "PENDING $item: listed in signoff/pending as floorplan_$item"
  } else {
    lappend open_items $item
  }
}
if {[llength $open_items]} {
  puts "check_floorplan: [llength $open_items] failed ([join $open_items {, }]) on $odb"
  exit 1
}
puts "check_floorplan: all passed on $odb"
