# Clock trees of core_clk and ring_clk, rooted below the north centre
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Root gates
# The top's root gates are set in one row just below the core_clk pin. The tree builder then moves every clock
# gate to the centre of its loads, these too (104 to 116 um in run F8). Held in place through the tree in a trial
# from F8's detailed placement, they left u_load's port registers about 50 ps after the mean before any balancing,
# so the move stands.
set gates [lmap inst [$block getInsts] {
  if {[regexp {^u_\w+_root_gate/} [$inst getName]]} { set inst } else continue
}]
if {[llength $gates] == 0} {
  error "no root clock gates found"
}
set pin_box [[$block findBTerm core_clk] getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_width [[[lindex $gates 0] getMaster] getWidth]
set gap [expr {2 * $row_height}]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [llength $gates] * ($gate_width + $gap) / 2}]
set y [expr {[$core yMax] - 3 * $row_height}]
foreach gate [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates] {
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set x [expr {$x + $gate_width + $gap}]
}
detailed_placement
foreach gate $gates {
  lassign [$gate getLocation] x y
  utl::info FLW 50 [format "%s at (%.2f, %.2f) um" [$gate getName] [micron $x] [micron $y]]
}

# RAM clock pins
# The tree builder would give the RAMs a macro tree of their own, clocked well apart from their registers.
# Their pins are taken off core_clk here and put on the nearest leaf of the register tree afterwards.
set ram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "core_clk"} {
    error "[$inst getName] has no clk pin on core_clk"
  }
  $pin disconnect
  lappend ram_pins $pin
}

# Tree
# Clock wires are estimated on M5, which has 19 ohm/um, instead of the platform's 51.
set_wire_rc -clock -layer M5
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $tree_buffer -root_buf $tree_buffer

# Leaves
# The tree builder keeps its buffers out of the RAM channels, so the leaves of the feature banks' channel
# registers were driven from up to 85 um away, some through its own long-wire buffers, with up to 160 ps
# of slew at the slow corner against the kit's 60 ps at typical. Each leaf buffer is moved to the centre
# of its flops, and a leaf wider than 30 um is cut into pieces, each driven by a copy of its buffer.
# Repeaters would have fixed the slew too, but made those registers 100 ps late. The tree builder's dummy
# loads stay with the first piece.
set piece [dbu 30]
set moved 0
set split 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set sinks {}
  set dummies {}
  set others 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    if {[[$pin getInst] findITerm SI] ne "NULL"} {
      lappend sinks $pin
    } elseif {[string match clkload* [[$pin getInst] getName]]} {
      lappend dummies [$pin getInst]
    } else {
      incr others
    }
  }
  if {$others || [llength $sinks] == 0} continue
  set points [lmap pin $sinks { lrange [$pin getAvgXY] 1 2 }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set pieces [expr {max(1, min([llength $sinks], int(ceil(max($width, $height) / double($piece)))))}]
  lassign [$inst getLocation] x y
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {$pieces == 1 && abs($x - $centre_x) + abs($y - $centre_y) < $piece / 3} continue

  set axis [expr {$width > $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap pin $sinks point $points { list [lindex $point $axis] $pin $point }]]
  set input [[$inst findITerm A] getNet]
  for {set index 0} {$index < $pieces} {incr index} {
    set group [lrange $sorted [expr {$index * [llength $sorted] / $pieces}] [expr {($index + 1) * [llength $sorted] / $pieces - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 1 }]] / [llength $group]}]
    if {$index == 0} {
      $inst setLocation $x $y
      foreach dummy $dummies { $dummy setLocation $x $y }
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$index]
    set copy_net [odb::dbNet_create $block [$net getName]_$index]
    $copy_net setSigType CLOCK
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach item $group {
      set pin [lindex $item 1]
      $pin disconnect
      $pin connect $copy_net
    }
  }
  incr moved
  if {$pieces > 1} { incr split }
}
global_connect
utl::info FLW 53 "$moved leaf buffers moved to their flops, $split of them cut into pieces of 30 um at most"

# Delay lines
# The tree builder pads branches with chains of its tree buffer, BUFx12, about 30 ps each at the slow corner (run
# F11's balance log), and the padded branches are those of the free-running registers and clock gates, which
# toggle whether the engine works or not. On F11's final netlist the 70 delay and balance buffers that toggle in
# the workload's idle window drew 0.55 mW of its 2.65 mW of standard-cell power, most of it the BUFx12's own
# internal power (runs/f12_delay_lines.rst). A buffer on a delay line needs delay, not drive: one that drives
# nothing but up to three inputs of tree buffers or clock gates, within 15 um of it, is made BUFx2 (0.52 fF
# input against 1.16), here and in each balance round below, and it goes back to BUFx12 if its loads outgrow
# that. The steps below measure the delays that these cells give.
set delay_buffer BUFx2_ASAP7_75t_L
set delay_master [[ord::get_db] findMaster $delay_buffer]
set tree_master [[ord::get_db] findMaster $tree_buffer]
if {$delay_master eq "NULL" || $tree_master eq "NULL"} {
  error "no master for $delay_buffer or $tree_buffer"
}
proc delay_line_load {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  lassign [$inst getLocation] x y
  set xs [list $x]
  set ys [list $y]
  set count 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set master [[$pin getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|ICG)} [$master getName]]} { return 0 }
    incr count
    lassign [$pin getAvgXY] found pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {$count >= 1 && $count <= 3 && $span <= [dbu 15]}
}
proc delay_lines {label} {
  global block delay_master tree_master
  set small 0
  set large 0
  foreach inst [$block getInsts] {
    if {![regexp {^(delaybuf|balance_buffer)} [$inst getName]]} continue
    set master [$inst getMaster]
    if {$master ne $delay_master && $master ne $tree_master} continue
    set wanted [expr {[delay_line_load $inst] ? $delay_master : $tree_master}]
    if {$master ne $wanted && ![$inst swapMaster $wanted]} {
      error "[$inst getName]: [$wanted getName] does not fit"
    }
    if {$wanted eq $delay_master} { incr small } else { incr large }
  }
  utl::info FLW 57 "delay lines, $label: $small delay and balance buffers of [$delay_master getName], $large of [$tree_master getName]"
}
delay_lines "after the tree"

# Delay chains
# The tree builder pads every branch to the latest clock-gate subtree with chains of delay buffers, and
# overshoots: the free-running registers came out about 40 ps later than the mean. A buffer whose subtree
# sits later than the mean by more than half its own delay is taken out, one at a time, latest first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc subtree {net} {
  global latencies subtree_of
  set sum 0.0
  set count 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      set sum [expr {$sum + [dict get $latencies [$inst getName]]}]
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lassign [subtree [$output getNet]] more_sum more_count
      set sum [expr {$sum + $more_sum}]
      incr count $more_count
      if {[string match delaybuf* [$inst getName]]} {
        dict set subtree_of [$inst getName] [list $more_sum $more_count]
      }
    }
  }
  return [list $sum $count]
}

set removed 0
while 1 {
  set latencies {}
  set worst ""
  foreach clock {core_clk ring_clk} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[$inst findITerm SI] eq "NULL"} continue
      set value [get_property $pin arrival_max_rise]
      dict set latencies [$inst getName] $value
      lappend values $value
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set subtree_of {}
    subtree [[$block findBTerm $clock] getNet]
    dict for {name result} $subtree_of {
      lassign $result sum count
      set inst [$block findInst $name]
      if {$count == 0 || [llength [[[$inst findITerm Y] getNet] getITerms]] != 2} continue
      set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      set late [expr {$sum / $count - $mean - $delay / 2}]
      if {$late > 0 && ($worst eq "" || $late > $worst_late)} {
        set worst $inst
        set worst_late $late
      }
    }
  }
  if {$worst eq ""} break
  set input [[$worst findITerm A] getNet]
  set output [[$worst findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $worst
  odb::dbNet_destroy $output
  incr removed
}
utl::info FLW 52 "$removed delay buffers taken out of the tree"

# Port-register branches
# Port budgets count from the mean clock arrival at the registers, and the specification holds every register on
# a port path within 5% of the period of that mean (44.4 ps). In runs F5 and F6 the tree fed three leaves at the
# south-east corner, which clock u_requant's control registers, from one level-3 buffer 62 to 116 um away that
# drove seven other loads as well. There those registers read +34 to +40 ps over the mean on placement parasitics
# and +81.5 ps at sign-off, whose extraction saw 51 ps in that one wire, while the next port registers read +28 ps
# here and stayed within the limit at sign-off. A leaf whose port registers sit more than 30 ps after the mean
# here gets a branch of its own: copies of its parent and grandparent, fed from its great-grandparent and placed at
# one and two thirds of the way from it to the centroid of the late leaves under the same parent, so that no wire
# on the way carries other loads or spans much more than a third of the distance. The number of stages stays the same.
# Probe on run F6's tree (placement parasitics): those registers moved from +34..+40 to +10..+16 ps.
estimate_parasitics -placement
proc clock_latency_mid {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
proc tree_driver {iterm} {
  if {$iterm eq "NULL"} { return NULL }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return NULL
}
set port_cells {}
set inputs [lmap port [all_inputs] { if {[get_name $port] in {core_clk ring_clk scan_en}} continue; set port }]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell ne ""} { dict set port_cells [get_full_name $cell] 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell ne ""} { dict set port_cells [get_full_name $cell] 1 }
}
if {![dict size $port_cells]} {
  error "no register on a port path"
}
set late_leaves {}
set port_count 0
foreach clock {core_clk ring_clk} {
  set values {}
  set leaf_late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} continue
    set value [clock_latency_mid $pin]
    lappend values $value
    if {![dict exists $port_cells [get_full_name $cell]]} continue
    incr port_count
    set leaf [tree_driver [$inst findITerm CLK]]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set name [$leaf getName]
    if {![dict exists $leaf_late $name] || [dict get $leaf_late $name] < $value} { dict set leaf_late $name $value }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict for {name value} $leaf_late {
    if {$value - $mean <= 30.0} continue
    set leaf [$block findInst $name]
    set parent [tree_driver [$leaf findITerm A]]
    set grandparent [expr {$parent eq "NULL" ? "NULL" : [tree_driver [$parent findITerm A]]}]
    set source [expr {$grandparent eq "NULL" ? "NULL" : [tree_driver [$grandparent findITerm A]]}]
    if {$source eq "NULL" || ![string match BUF* [[$parent getMaster] getName]] || ![string match BUF* [[$grandparent getMaster] getName]] || ![string match BUF* [[$source getMaster] getName]]} {
      utl::warn FLW 47 [format "%s: port registers %.1f ps after the mean, but no buffer chain above it for a branch" $name [expr {$value - $mean}]]
      continue
    }
    dict lappend late_leaves [$parent getName] $leaf
    utl::info FLW 46 [format "%s: port registers up to %.1f ps after the %s mean" $name [expr {$value - $mean}] $clock]
  }
}
utl::info FLW 45 "$port_count registers on port paths"
set branches 0
dict for {parent_name leaves} $late_leaves {
  set parent [$block findInst $parent_name]
  set grandparent [tree_driver [$parent findITerm A]]
  set source [tree_driver [$grandparent findITerm A]]
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $leaves]}]
  set centre_y [expr {$sum_y / [llength $leaves]}]
  lassign [$source getLocation] source_x source_y
  set net [[$source findITerm Y] getNet]
  foreach original [list $grandparent $parent] share {1 2} {
    set copy [odb::dbInst_create $block [$original getMaster] port_branch_buffer_${branches}_$share]
    set copy_net [odb::dbNet_create $block port_branch_clock_${branches}_$share]
    $copy_net setSigType CLOCK
    $copy setLocation [expr {int($source_x + $share * ($centre_x - $source_x) / 3)}] [expr {int($source_y + $share * ($centre_y - $source_y) / 3)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $net
    [$copy findITerm Y] connect $copy_net
    set net $copy_net
  }
  foreach leaf $leaves {
    set pin [$leaf findITerm A]
    $pin disconnect
    $pin connect $net
  }
  utl::info FLW 44 [format "branch %d from %s for %d leaves under %s, centroid (%.1f, %.1f) um" $branches [$source getName] \
    [llength $leaves] $parent_name [micron $centre_x] [micron $centre_y]]
  incr branches
}
global_connect
utl::info FLW 48 "$branches port-register branches built"

# Flops on trunk nets
# The tree builder can hang a flop straight on a net that drives other tree buffers: in run F4 one flop sat 72 um
# from its level-3 driver, and its clock pin saw 120 ps of slew at typical against 60 ps. A flop more than 20 um
# from the driver of such a net gets a tree buffer of its own beside it, fed from the same net.
set far [dbu 20]
set trunk_flops 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set flops {}
  set buffers 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    if {[[$pin getInst] findITerm SI] ne "NULL" && [[$pin getMTerm] getName] eq "CLK"} {
      lappend flops $pin
    } elseif {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {!$buffers} continue
  lassign [$inst getLocation] x y
  foreach pin $flops {
    lassign [$pin getAvgXY] found pin_x pin_y
    if {abs($pin_x - $x) + abs($pin_y - $y) <= $far} continue
    set buffer [odb::dbInst_create $block [$inst getMaster] trunk_flop_buffer_$trunk_flops]
    set leaf [odb::dbNet_create $block trunk_flop_clock_$trunk_flops]
    $leaf setSigType CLOCK
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    $pin disconnect
    $pin connect $leaf
    [$buffer findITerm Y] connect $leaf
    utl::info FLW 54 [format "%s clocked from %s over %.1f um: own buffer" [[$pin getInst] getName] [$net getName] \
      [micron [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]]
    incr trunk_flops
  }
}
global_connect
utl::info FLW 55 "$trunk_flops flops on trunk nets given a buffer of their own"

# RAM clock pins back on the tree
# A leaf is a tree buffer that drives scan flops and traces back to core_clk through buffers alone. Each RAM
# gets a buffer of its own beside its pin, fed from the same net as the nearest leaf, so that it is clocked
# at the level of the flops without loading that leaf with a long wire.
proc ungated_leaf {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  set drives_flops 0
  foreach pin [[$output getNet] getITerms] {
    if {[[$pin getInst] findITerm SI] ne "NULL" && [[$pin getMTerm] getName] eq "CLK"} { set drives_flops 1 }
  }
  if {!$drives_flops} { return 0 }
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[$net getName] eq "core_clk"} { return 1 }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves [lmap inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [ungated_leaf $inst]} { set inst } else continue
}]
set halo [dbu $::env(MACRO_ROWS_HALO_X)]
set index 0
foreach pin $ram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the core_clk tree for [[$pin getInst] getName]"
  }
  set ram [$pin getInst]
  set box [$ram getBBox]
  set width [[$best getMaster] getWidth]
  set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $halo - $width : [$box xMax] + $halo}]
  set buffer [odb::dbInst_create $block [$best getMaster] ram_clock_buffer_$index]
  set net [odb::dbNet_create $block ram_clock_$index]
  $net setSigType CLOCK
  $buffer setLocation $x [expr {min($pin_y, [$box yMax])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 51 [format "%s clk on ram_clock_%d, beside %s" [$ram getName] $index [$best getName]]
  incr index
}
global_connect

# Balance
# The steps above leave whole branches early. The tree builder sizes its delay chains on its own estimate, and in
# run F8's final database the registers behind the array's input gate and the gather channel gates sat 30 to 40 ps
# before the mean on average (67 ps at most), while u_site's fill gates sat 25 to 33 ps after it. The target is the
# late arrival at the slow corner under which 95% of the registers lie. Every group of registers on one clock net,
# and every RAM pin, that sits earlier gets tree buffers in front of it, as high in the tree as all the groups below
# can take them, so that a whole branch is delayed at its gate rather than at each leaf; a branch that sits later
# moves up its delay line. Three rounds correct what the buffers' own wires add.
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return NULL
}
proc clock_input {inst} {
  foreach name {A CLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} { return $pin }
  }
  return NULL
}
set balance_index 0
set step ""
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} { delay_lines "before balance round $round" }
  estimate_parasitics -placement
  set groups {}
  set registers {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
    } elseif {[$inst findITerm SI] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    dict lappend groups [$iterm getNet] $value
    if {![[$inst getMaster] isBlock]} { lappend registers $value }
  }
  set sorted [lsort -real $registers]
  if {$round == 1} {
    set target [lindex $sorted [expr {int(0.95 * [llength $sorted])}]]
  }

  # The delay of one inserted buffer: first that of the tree builder's delay buffers, then that of the last round's,
  # each counted on the delay-line cells alone, since all but the last of a register group's own buffers are such.
  set delays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match [expr {$round == 1 ? "delaybuf*" : "balance_buffer_*"}] $name]} continue
    if {[$inst getMaster] ne $delay_master} continue
    lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  if {[llength $delays]} {
    set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  } elseif {$step eq ""} {
    error "no delay buffer in the tree to size the balance buffers on"
  }

  # What each clock net can take: the least that any group below it needs, and the least that any is late by.
  set need {}
  set late {}
  set parent {}
  set wants {}
  dict for {net values} $groups {
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
    set want [expr {max(0.0, -$offset)}]
    dict set wants $net $want
    while {$net ne "NULL"} {
      if {![dict exists $need $net] || [dict get $need $net] > $want} { dict set need $net $want }
      if {![dict exists $late $net] || [dict get $late $net] > $offset} { dict set late $net $offset }
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set input [clock_input [$driver getInst]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      dict set parent $net [$input getNet]
      set net [$input getNet]
    }
  }

  # Late branches
  # A branch later than the target by more than half a delay buffer's delay moves up the delay line that feeds
  # it, one buffer at a time while it stays that late, and a delay buffer left without loads goes. The tree
  # builder taps its lines at several points, so the chain step above can seldom take a buffer out whole: on
  # run T2's placement u_probe's and u_gather's pin gates sat 86 ps late behind a line of eleven.
  set moves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(delaybuf|balance_buffer)} [$inst getName]]} continue
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
      if {![$pin isInputSignal]} continue
      set branch NULL
      foreach item [[$pin getInst] getITerms] {
        if {[$item isOutputSignal]} { set branch [$item getNet] }
      }
      if {$branch eq "NULL" || ![dict exists $late $branch]} continue
      set excess [dict get $late $branch]
      set driver $inst
      set destination ""
      while {[regexp {^(delaybuf|balance_buffer)} [$driver getName]]} {
        set name [$driver getName]
        set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        if {$excess <= $delay / 2} break
        set excess [expr {$excess - $delay}]
        set destination [[$driver findITerm A] getNet]
        set up [net_driver $destination]
        if {$up eq "NULL"} break
        set driver [$up getInst]
      }
      if {$destination ne ""} { lappend moves [list $pin $destination] }
    }
  }
  foreach move $moves {
    lassign $move pin destination
    $pin disconnect
    $pin connect $destination
  }
  set removed 0
  set idle 1
  while {$idle} {
    set idle 0
    foreach inst [$block getInsts] {
      if {![regexp {^(delaybuf|balance_buffer)} [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {[llength [lmap pin [$output getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set idle 1
    }
  }

  set inserted 0
  dict for {net want} $need {
    if {![dict exists $parent $net]} continue
    set extra [expr {$want - [dict get $need [dict get $parent $net]]}]
    set count [expr {int(round($extra / $step))}]
    if {$count < 1} continue
    set inst [[net_driver $net] getInst]
    set input [clock_input $inst]
    set source [$input getNet]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $delay_master balance_buffer_$balance_index]
      set wire [odb::dbNet_create $block balance_clock_$balance_index]
      $wire setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $wire
      set source $wire
      incr balance_index
      incr inserted
    }
    $input disconnect
    $input connect $source
  }

  # Registers on a net that also feeds tree buffers or gates take what they need beyond the net's share through
  # buffers of their own.
  dict for {net want} $wants {
    set count [expr {int(round(($want - [dict get $need $net]) / $step))}]
    if {$count < 1} continue
    set members [lmap pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && ([$inst findITerm SI] ne "NULL" || [[$inst getMaster] isBlock])} { set pin } else continue
    }]
    lassign [[lindex $members 0] getAvgXY] found x y
    set source $net
    for {set index 0} {$index < $count} {incr index} {
      set master [expr {$index < $count - 1 ? $delay_master : $tree_master}]
      set buffer [odb::dbInst_create $block $master balance_buffer_$balance_index]
      set wire [odb::dbNet_create $block balance_clock_$balance_index]
      $wire setSigType CLOCK
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $wire
      set source $wire
      incr balance_index
      incr inserted
    }
    foreach pin $members {
      $pin disconnect
      $pin connect $source
    }
  }
  global_connect
  utl::info FLW 56 [format "balance round %d: target %.1f ps, registers %.1f to %.1f ps, %d branches moved up, %d delay buffers taken out, %d buffers of %.1f ps inserted" \
    $round $target [lindex $sorted 0] [lindex $sorted end] [llength $moves] $removed $inserted $step]
}

detailed_placement
check_placement -verbose
report_design_area

check_supplies
check_constraints
write_stage cts
