# Clock insertion delay and skew of a stage at one corner: all registers, free-running and gated ones, port registers and RAMs
# Run through flow.mk (make -f flow/flow.mk clock-report CLOCK_STAGE=post_cts), which runs it once for each corner.

set corner $::env(CLOCK_CORNER)
set stage $::env(FLOW_PREVIOUS)

proc fail {reason} {
  puts "clock_report: $reason"
  puts "clock_report: FAIL"
  exit 1
}

# One corner in the session, so every arrival below is that corner's
source $::env(PLATFORM_TCL)
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
set odb $::env(FLOW_BUILD)/$stage.odb
if {![file readable $odb]} {
  fail "cannot read $odb"
}
read_db $odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Clock tree
# Before the tree is built, a clock port drives its gates and registers itself, and propagated arrivals
# through that one net would read as a tree. So every clock port must drive buffers or inverters alone.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "[get_name $clock] has no port net in $odb"
    }
    set direct {}
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend direct [regsub {_ASAP7_75t_.*} $master ""]
      }
    }
    if {[llength $direct]} {
      fail "[get_name $clock] drives [llength $direct] cells directly ([lrange [lsort -unique $direct] 0 4]), so $stage has no clock tree"
    }
  }
}

# Parasitics from the wires once the design is routed, else from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# extract_parasitics alone leaves the timer without them, so every arrival would come from the cells alone
# (run F8's final database read 249 to 359 ps that way, against 389 to 499 ps extracted). The extraction is
# written out and read back, and a clock net that the timer still sees without parasitics stops the report.
# Repair can clone a cell of a submodule to the top under a name that keeps the slash (F15's
# clone_1_u_gather_root_gate/u_icg), which the timer then reads as a path through a module that has no such
# cell, so the SPEF read back misses its pins. Such cells are renamed in this session alone.
set top [$block getTopModule]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] < 0 || [$inst getModule] ne $top} continue
  set flat [string map {/ _} $name]
  if {[$block findInst $flat] ne "NULL" || ![$inst rename $flat]} {
    fail "cannot rename the top-level cell $name"
  }
  incr renamed
}
if {$renamed} {
  puts "clock_report: $renamed top-level cells with a slash in their names renamed for the SPEF read back"
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(FLOW_BUILD)/reports/${stage}_clock_$corner.spef
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set said [utl::redirectStringEnd]
set bare {}
foreach line [split $said \n] {
  if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend bare [$net getName] }
}
if {[llength $bare]} {
  fail "[llength $bare] clock nets without parasitics in $stage, such as [lindex $bare 0]"
}

# Port registers
# Flops reached from an input port, or reaching an output port, through logic alone. Clock ports and
# scan_en, which is held by case analysis in both modes, are left out.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

set port_flops {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in {core_clk ring_clk scan_en}} continue
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT"} {
        if {![$iterm isInputSignal]} continue
        set next [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
      } else {
        if {![$iterm isOutputSignal]} continue
        set next [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
      }
      if {[sequential $inst]} {
        if {[$inst findITerm SI] ne "NULL"} { dict set port_flops [string map {\\ ""} [$inst getName]] 1 }
        continue
      }
      foreach pin $next {
        set other [$pin getNet]
        if {$other ne "NULL" && ![dict exists $seen [$other getName]]} {
          dict set seen [$other getName] 1
          lappend nets $other
        }
      }
    }
  }
}

# Latency of each clock pin
# The midpoint of the early and the late arrival of the rising edge, as the port budgets count it.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Branch type
# A register is gated when a clock gate stands anywhere on its clock path, and free-running when only buffers
# and inverters do.
proc gated {net} {
  global gated_net
  set key [$net getName]
  if {[info exists gated_net($key)]} { return $gated_net($key) }
  set result 0
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set result 1
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set result [gated [$input getNet]] }
      }
    }
  }
  set gated_net($key) $result
  return $result
}

proc group_line {clock group values mean} {
  lassign [summary $values] low group_mean high
  set off [expr {max($high - $mean, $mean - $low)}]
  return [format "%-10s %-16s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock $group [llength $values] \
    $low $group_mean $high [expr {$high - $low}] $off]
}

set lines {}
lappend lines "Clock latency and skew of $stage at the $corner corner, in ps ([expr {$routed ? "extracted" : "placement"}] parasitics)"
lappend lines "Each group gives its latency range and skew, and how far its registers sit from the mean of all registers."
lappend lines ""
lappend lines [format "%-10s %-16s %6s %8s %8s %8s %8s %10s" clock group count min mean max skew "off mean"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set period [get_property [get_clocks $clock] period]
  set all {}
  set branches [dict create free-running {} gated {}]
  set ports {}
  set rams {}
  set slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set cell [get_name [$inst cell]]
    if {[string match ICG* $cell]} continue
    set value [latency $pin]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {[string match fakeram* $cell]} {
      lappend rams [list $name $value]
      continue
    }
    lappend all $value
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend branches [expr {[gated $net] ? "gated" : "free-running"}] $value
    if {[dict exists $port_flops $name]} { lappend ports $value }
  }
  if {![llength $all]} {
    fail "$clock reaches no register in $stage"
  }
  lassign [summary $all] low mean high
  lappend lines [format "%-10s %-16s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock registers [llength $all] $low $mean $high \
    [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
  dict for {branch values} $branches {
    if {[llength $values]} { lappend lines [group_line $clock $branch $values $mean] }
  }
  set off 0.0
  if {[llength $ports]} {
    lappend lines [group_line $clock "port registers" $ports $mean]
    lassign [summary $ports] port_low port_mean port_high
    set off [expr {max($port_high - $mean, $mean - $port_low)}]
  }
  if {[llength $rams]} {
    lappend lines [group_line $clock RAMs [lmap ram $rams { lindex $ram 1 }] $mean]
  }
  foreach ram $rams {
    lassign $ram name value
    lappend lines [format "%-10s %-16s %6d %8s %8.1f %8s %8s %10.1f" $clock "RAM" 1 "" $value "" "" [expr {abs($value - $mean)}]]
    lappend lines "           $name"
  }
  lappend lines [format "%-10s period %.1f ps, port registers within %.1f ps of the mean (%.1f%%), clock pins slew %.1f ps at most" \
    $clock $period $off [expr {100.0 * $off / $period}] $slew]
}

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set file [open $reports/${stage}_clock_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
report_clock_skew

# Hold under the flow's margin
# At the fast corner, every endpoint of the func mode whose hold slack is under the 5 ps that the flow's repairs
# keep, worst first, with its start point, as the timer's path ends give them (no report text is parsed).
if {$corner eq "fast"} {
  set holds {}
  foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 100000 -endpoint_path_count 1 \
                  -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "a hold path end without a slack ($slack)"
    }
    lappend holds [format "%8.2f  %s -> %s" $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  set file [open $reports/${stage}_hold_margin_fast.txt w]
  puts $file "Hold slack under 5 ps at the fast corner, func mode, [expr {$routed ? "extracted" : "placement"}] parasitics of $stage (ps): [llength $holds] endpoints"
  puts $file [join $holds \n]
  close $file
  puts "clock_report: [llength $holds] endpoints with hold slack under 5 ps at the fast corner, in $reports/${stage}_hold_margin_fast.txt"
}
puts "clock_report: PASS, [llength [all_clocks]] clocks of $stage at the $corner corner in $reports/${stage}_clock_$corner.txt"
