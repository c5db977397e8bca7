# Scan chains by clock leaf and placement: chains 0 to 7 on core_clk, chain 8 on ring_clk
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
set block [ord::get_db_block]

# Clock of each scan flop
# The clock pin is traced back through clock gates and buffers to its port. An inverter on the way would put
# falling-edge flops in a rising-edge chain, so it stops the stage.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
  error "clock of [[$iterm getInst] getName] reaches no port"
}

set flops_of [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops_of $port]} {
    error "scan flop [$inst getName] runs on $port"
  }
  dict lappend flops_of $port $inst
}

# Order by clock leaf and location
# The chains are stitched once the tree is built, so that each flop takes its scan input from a flop on the
# same leaf buffer wherever it can. Two gated branches are clocked up to 80 ps apart at the fast corner, and
# every step between them needs hold buffers. The leaves are taken in eight bands of equal flop count from
# north to south, one chain each, and within a band in a serpentine of columns from west to east, whose
# width keeps the wire shortest at about sqrt(2 W H / N) for N leaves in a band W wide and H high.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set column_width [expr {max(1, round(sqrt(2.0 * $width * $height / [llength $points])))}]
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Chain order
# Within a leaf, each next flop is the nearest one left, starting from the flop nearest to the end of the
# leaf before.
proc chain_order {flops} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set points {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend points [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
  }
  set order {}
  set here ""
  foreach members [serpentine $points] {
    set left [lmap flop $members { list {*}[centre $flop] $flop }]
    if {$here eq ""} {
      set here [lrange [lindex [lsort -integer -index 0 $left] 0] 0 1]
    }
    while {[llength $left]} {
      lassign $here x y
      set best 0
      set best_distance ""
      set index 0
      foreach item $left {
        set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set item [lindex $left $best]
      lappend order [lindex $item 2]
      set here [lrange $item 0 1]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# Bands
# A leaf whose centre falls in a band goes to it whole, except at a boundary, where the flops of the leaf
# that crosses it are split by height so that the bands hold equal counts.
set leaf_of {}
foreach flop [dict get $flops_of core_clk] {
  dict lappend leaf_of [[[$flop findITerm CLK] getNet] getName] $flop
}
set keyed {}
dict for {leaf members} $leaf_of {
  set heights [lmap flop $members { list [lindex [centre $flop] 1] $flop }]
  set sum_y [tcl::mathop::+ {*}[lmap item $heights { lindex $item 0 }]]
  set by_height [lmap item [lsort -integer -decreasing -index 0 $heights] { lindex $item 1 }]
  lappend keyed [list [expr {$sum_y / [llength $members]}] $by_height]
}
set ordered {}
foreach entry [lsort -integer -decreasing -index 0 $keyed] {
  lappend ordered {*}[lindex $entry 1]
}
set core_chains 8
set chains {}
set start 0
for {set index 0} {$index < $core_chains} {incr index} {
  set end [expr {([llength $ordered] * ($index + 1)) / $core_chains}]
  lappend chains [chain_order [lrange $ordered $start [expr {$end - 1}]]]
  set start $end
}
lappend chains [chain_order [dict get $flops_of ring_clk]]

# Chain ends
# A chain must not end on a synchronizer stage, whose output would then reach a port. cutter_sync names its
# register stage, so such a flop at the end of a chain trades places with the last flop of another kind.
proc synchronizer {flop} {
  return [regexp {\.stage\\?\[} [$flop getName]]
}

set chains [lmap chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {[synchronizer [lindex $chain end]]} {
    set other $last
    while {$other >= 0 && [synchronizer [lindex $chain $other]]} { incr other -1 }
    if {$other < 0} {
      error "a chain holds only synchronizer flops"
    }
    set moved [lindex $chain $other]
    set chain [linsert [lreplace $chain $other $other] end $moved]
  }
  set chain
}]

# Stitching
# Each flop's QN feeds the next SI, so a chain inverts once for each flop.
set buffer_cell [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
set scan_out_gate_cell AND2x2_ASAP7_75t_L
proc scan_output {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set input [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {[llength [$input getITerms]]} {
    error "scan_in\[$index\] already has loads"
  }
  set wire 0
  foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
    [$next findITerm SI] connect [scan_output $previous]
    lassign [centre $previous] x0 y0
    lassign [centre $next] x1 y1
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }

  # The RTL ties scan_out low, so its port buffer is moved from the tie cell to the last flop.
  set output [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [lindex [lmap pin [$output getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] has no port buffer"
  }
  set port_buffer [$driver getInst]
  set tie_net [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] was driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  # The chain ends on a flop without reset, so in functional mode scan_out would carry an unknown value after
  # reset (run F4's final netlist: scan_out[7:0] unknown in every cycle). An AND with the flop's own scan enable
  # holds the port at 0 outside shift.
  set last [lindex $chain end]
  set enable [[$last findITerm SE] getNet]
  if {$enable eq "NULL"} {
    error "the last flop of chain $index has no scan enable"
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate_cell] scan_out_gate_$index]
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  $gate setLocation [[$port_buffer getBBox] xMin] [[$port_buffer getBBox] yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect [scan_output $last]
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gated
  [$port_buffer findITerm A] connect $gated

  # Input port buffer beside the pin
  set pin_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set core [$block getCoreArea]
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] scan_in_buffer_$index]
  set buffered [odb::dbNet_create $block scan_in_buffered_$index]
  set top [expr {[$core yMax] - [[$port_buffer getMaster] getHeight]}]
  $port_buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] [expr {min(max([$pin_box yMin], [$core yMin]), $top)}]
  $port_buffer setPlacementStatus PLACED
  [[lindex $chain 0] findITerm SI] connect $buffered
  [$port_buffer findITerm A] connect $input
  [$port_buffer findITerm Y] connect $buffered

  set first [centre [lindex $chain 0]]
  set last [centre [lindex $chain end]]
  utl::info FLW 40 [format "chain %d: %d flops on %s, from (%.1f, %.1f) to (%.1f, %.1f) um, %.0f um between flops" \
    $index [llength $chain] [expr {$index < $core_chains ? "core_clk" : "ring_clk"}] \
    [micron [lindex $first 0]] [micron [lindex $first 1]] [micron [lindex $last 0]] [micron [lindex $last 1]] [micron $wire]]
  incr index
}

# Scan enable tree
# Case analysis holds scan_en in both modes, yet one buffer drives every SE pin, so the tree is built
# with the case lifted and the slew limits of the library binding.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
report_design_area

check_supplies
check_constraints
write_stage stitch
