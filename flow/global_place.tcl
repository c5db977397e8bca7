# Global placement, timing and routability driven
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
source $::env(FASTROUTE_TCL)

# Tie cells
# One tie cell for each load, placed with the logic, because repair_tie_fanout drops them beside the RAM pins, off the rows.
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tie_low/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tie_high/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in [list $tie_low $tie_high]} {
    $inst setPlacementStatus NONE
  }
}

# Read registers
# Each feature RAM's read data is registered in the channel beside its pins (stage 7), so that the long wire to
# the array starts there. The channels are soft-blocked, and in run F8 global placement left these registers in
# the free strips at both ends of the RAM row instead, up to 304 um from the crossbar registers. So every
# register that a read pin feeds, with the gates that feed it alone, is set in the channel row of that pin
# against the RAM's halo, and held fixed through global placement. The legalizer takes them as they stand.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {2 * $::env(CELL_PAD_SITES) * $site_width}]
set halo [dbu $::env(MACRO_ROWS_HALO_X)]
set end_cap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]

proc combinational {inst} {
  return [expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] eq "NULL" && ![string match TAP* [[$inst getMaster] getName]]}]
}

proc sole_load_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return NULL }
  set loads [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
  if {[llength $loads] != 1} { return NULL }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [combinational [$pin getInst]]} { return [$pin getInst] }
  }
  return NULL
}

# The gates before a register's data input that drive nothing else, nearest first
proc feeding_gates {register} {
  set gates {}
  set pins [list [$register findITerm D]]
  while {[llength $pins] && [llength $gates] < 4} {
    set next {}
    foreach pin $pins {
      set gate [sole_load_driver $pin]
      if {$gate eq "NULL" || $gate in $gates} continue
      lappend gates $gate
      lappend next {*}[lmap input [$gate getITerms] { if {[$input isInputSignal]} { set input } else continue }]
    }
    set pins $next
  }
  return $gates
}

set held {}
set read_registers {}
foreach ram [find_rams fakeram_256x128 feature] {
  set box [$ram getBBox]
  set pins_east [expr {[$ram getOrient] eq "MY"}]
  set probe_x [expr {$pins_east ? [$box xMax] + $halo + $end_cap : [$box xMin] - $halo - $end_cap}]
  set rows [lmap row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= $probe_x && $probe_x < [$row_box xMax]} { set row_box } else continue
  }]
  set count 0
  foreach pin [$ram getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    set registers {}
    foreach load [[$pin getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[$inst findITerm SI] ne "NULL"} {
        lappend registers $inst
      } elseif {[combinational $inst]} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach next [[$output getNet] getITerms] {
            if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D" && [[$next getInst] findITerm SI] ne "NULL"} {
              lappend registers [$next getInst]
            }
          }
        }
      }
    }
    foreach register $registers {
      if {$register in $held} continue
      set row ""
      foreach row_box $rows {
        if {[$row_box yMin] <= $pin_y && $pin_y < [$row_box yMax]} { set row $row_box }
      }
      if {$row eq ""} {
        error "no row beside [$ram getName]/[[$pin getMTerm] getName] for [$register getName]"
      }
      # The row's end cap stands against the halo, and the cells follow it into the channel.
      set x [expr {$pins_east ? [$row xMin] + $end_cap + $gap : [$row xMax] - $end_cap - $gap}]
      foreach cell [list $register {*}[feeding_gates $register]] {
        if {$cell in $held} continue
        set width [[$cell getMaster] getWidth]
        if {!$pins_east} { set x [expr {$x - $width}] }
        if {$x < [$row xMin] || $x + $width > [$row xMax]} {
          error "[$cell getName] does not fit the channel row beside [$ram getName]"
        }
        $cell setLocation $x [$row yMin]
        $cell setPlacementStatus FIRM
        lappend held $cell
        set x [expr {$pins_east ? $x + $width + $gap : $x - $gap}]
      }
      lappend read_registers [list $ram $register]
      incr count
    }
  }
  utl::info FLW 20 "[$ram getName]: $count read registers placed beside its pins"
}
if {![llength $read_registers]} {
  error "no read register found beside the feature RAMs"
}

# Crossbar registers
# The registers that take the read registers of several banks through gates alone (stage 8) belong at the array's
# south edge. With the read registers held at the channel floor, global placement drew them into the free corners
# of the RAM row as well, up to 208 um from the array's input registers, since the gap between the feature pairs,
# nearest to all four channels, is soft-blocked. They are set with their gates in a column just above the RAM row,
# midway between the channels, two to a row in the order of their read registers' height, and held too.
set sources {}
foreach entry $read_registers {
  lassign $entry ram register
  set nets [list [[$register findITerm QN] getNet]]
  for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[$inst findITerm SI] ne "NULL"} {
          if {[[$load getMTerm] getName] eq "D" && $inst ni [lmap item $read_registers { lindex $item 1 }]} {
            dict lappend sources $inst [list $ram [lindex [$register getLocation] 1]]
          }
        } elseif {[combinational $inst]} {
          lappend next {*}[lmap output [$inst getITerms] { if {[$output isOutputSignal]} { $output getNet } else continue }]
        }
      }
    }
    set nets $next
  }
}
set crossbar {}
dict for {register fed} $sources {
  if {[llength [lsort -unique [lmap item $fed { lindex $item 0 }]]] < 2} continue
  set heights [lmap item $fed { lindex $item 1 }]
  lappend crossbar [list [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}] $register]
}
if {![llength $crossbar]} {
  error "no register takes the read registers of several banks"
}
set middle [expr {round([tcl::mathop::+ {*}[lmap entry $read_registers { lindex [[lindex $entry 1] getLocation] 0 }]] / double([llength $read_registers]))}]
set floor 0
foreach ram [find_rams fakeram_256x128 feature] {
  set floor [expr {max($floor, [[$ram getBBox] yMax] + [dbu $::env(MACRO_ROWS_HALO_Y)])}]
}
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $floor && [$row_box xMin] < $middle && $middle < [$row_box xMax]} { list $row_box [$row_box yMin] } else continue
}]]
set index 0
foreach entry [lsort -real -index 0 $crossbar] {
  set register [lindex $entry 1]
  lassign [lindex $rows [expr {$index / 2}]] row
  if {$row eq ""} {
    error "no row above the RAM row for [$register getName]"
  }
  set cells [list $register {*}[feeding_gates $register]]
  set width [tcl::mathop::+ {*}[lmap cell $cells { expr {[[$cell getMaster] getWidth] + $gap} }]]
  # The first of a row goes west of the middle, the second east of it.
  set x [expr {$index % 2 ? $middle + $gap : $middle - $width}]
  set x [expr {[$row xMin] + ($x - [$row xMin]) / $site_width * $site_width}]
  foreach cell $cells {
    if {$cell in $held} continue
    $cell setLocation $x [$row yMin]
    $cell setPlacementStatus FIRM
    lappend held $cell
    set x [expr {$x + [[$cell getMaster] getWidth] + $gap}]
  }
  incr index
}
utl::info FLW 22 [format "%d crossbar registers placed above the RAM row at x %.1f um" [llength $crossbar] [micron $middle]]

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left $::env(CELL_PAD_SITES) -pad_right $::env(CELL_PAD_SITES)
foreach cell $held {
  $cell setPlacementStatus PLACED
}

# Stage 8 wires
# The wire from each read register to the next registers, through gates, is the longest of the probe-to-array
# pipeline, and the specification keeps it under about 120 um.
foreach ram [find_rams fakeram_256x128 feature] {
  set lengths {}
  foreach entry $read_registers {
    lassign $entry owner register
    if {$owner ne $ram} continue
    lassign [$register getLocation] x y
    set nets [list [[$register findITerm QN] getNet]]
    for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[$inst findITerm SI] ne "NULL"} {
            if {[[$load getMTerm] getName] eq "D"} {
              lassign [$inst getLocation] load_x load_y
              lappend lengths [micron [expr {abs($load_x - $x) + abs($load_y - $y)}]]
            }
          } elseif {[combinational $inst]} {
            lappend next {*}[lmap output [$inst getITerms] { if {[$output isOutputSignal]} { $output getNet } else continue }]
          }
        }
      }
      set nets $next
    }
  }
  if {![llength $lengths]} {
    error "the read registers of [$ram getName] feed no register"
  }
  set long [llength [lmap length $lengths { if {$length > 120} { set length } else continue }]]
  utl::info FLW 21 [format "%s: read registers to the next registers %.1f um at most, %d of %d over 120 um" \
    [$ram getName] [tcl::mathfunc::max {*}$lengths] $long [llength $lengths]]
}

check_supplies
check_constraints
write_stage global_place
