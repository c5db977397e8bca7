# Timing and slew repair by threshold-voltage swaps, sourced by the ECO stage
#
# ASAP7's SLVT, LVT and RVT cells share one layout and differ only in their implant, so a cell swapped to
# another flavour keeps every pin and every wire: the routed database needs no new routing. Clock-tree cells
# (cells that drive a clock net) and RAMs are never swapped. A swap that breaks the other check's margin on
# any data pin of the cell is taken back. Margins are in the SDC's time unit (ps).

proc vt_other {cell direction} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $cell -> stem flavour]} { return "" }
  set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set other $stem[lindex $order $index]
  if {[get_lib_cells -quiet */$other] eq ""} { return "" }
  return $other
}

# Worst slack over the data pins of a cell: max is setup at the slow corner, min is hold at the fast corner.
proc vt_cell_slack {inst min_max} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# A cell that may be swapped: a standard cell whose outputs drive no clock net.
proc vt_swappable {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isBlock]} { return 0 }
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# Swaps the cell one flavour in the given direction and keeps the swap if the guarded check keeps its margin
# on every data pin and the test script, evaluated afterwards, holds. Returns 1 when the swap is kept.
proc vt_try_swap {inst direction guard_min_max guard_margin test} {
  set cell [get_property $inst ref_name]
  set other [vt_other $cell $direction]
  if {$other eq "" || ![vt_swappable $inst]} { return 0 }
  replace_cell $inst [lindex [get_lib_cells */$other] 0]
  if {[vt_cell_slack $inst $guard_min_max] < $guard_margin || ![uplevel 1 $test]} {
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    return 0
  }
  return 1
}

# Setup (max) or hold (min) repair along the worst path of each endpoint under the margin, from the endpoint
# backwards: setup makes cells faster as long as hold keeps its margin, hold makes them slower as long as
# setup keeps its margin. Returns the number of swaps.
proc vt_repair_paths {min_max margin other_margin {max_rounds 10} {scope {}}} {
  if {$min_max eq "min"} {
    lassign {fast slower max} corner direction guard
  } else {
    lassign {slow faster min} corner direction guard
  }
  set swaps 0
  set refused {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    # Path objects do not survive a swap, so each path is read into names first.
    set paths {}
    foreach end [find_timing_paths -path_delay $min_max -corner $corner -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 {*}$scope] {
      set outputs {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
          set outputs [linsert $outputs 0 [get_full_name $pin]]
        }
      }
      lappend paths [list [get_full_name [get_property $end endpoint]] $outputs]
    }
    set progress 0
    foreach path $paths {
      lassign $path endpoint outputs
      foreach output $outputs {
        if {[get_property [get_pins $endpoint] slack_$min_max] >= $margin} break
        set inst [get_cells -of_objects [get_pins $output]]
        set name [get_full_name $inst]
        if {[dict exists $refused $name]} continue
        set before [get_property [get_pins $endpoint] slack_$min_max]
        if {[vt_try_swap $inst $direction $guard $other_margin \
               [list expr "\[get_property \[get_pins {$endpoint}\] slack_$min_max\] > $before"]]} {
          incr progress
        } else {
          dict set refused $name 1
        }
      }
    }
    utl::info FLW 98 [format "Vt swap, %s round %d: %d endpoints under %.1f ps, %d cells made %s" \
      [expr {$min_max eq "min" ? "hold" : "setup"}] $round [llength $paths] $margin $progress $direction]
    incr swaps $progress
    if {!$progress} break
  }
  return $swaps
}

# Pins whose slew exceeds the given fraction of their limit, read from the slew report's worst 5,000 pins;
# the report must list at least one pin.
proc vt_slew_pins {fraction} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_count 5000
  set said [utl::redirectStringEnd]
  set found {}
  set rows 0
  foreach line [split $said \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit slew]} continue
    incr rows
    if {$slew > $fraction * $limit} { lappend found $pin }
  }
  if {!$rows} { error "the slew report lists no pin" }
  return $found
}

# Slew repair: the driver of each pin within the margin (in percent) of its slew limit is made faster, as long
# as hold keeps its margin and the pin's slew falls. Returns the number of swaps.
proc vt_repair_slew {slew_margin hold_margin {max_rounds 5}} {
  set fraction [expr {1.0 - $slew_margin / 100.0}]
  set swaps 0
  set refused {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set pins [vt_slew_pins $fraction]
    set progress 0
    foreach name $pins {
      set pin [get_pins -quiet $name]
      set net [get_nets -quiet -of_objects $pin]
      if {$pin eq "" || $net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -quiet -of_objects $driver]
        if {$inst eq "" || [dict exists $refused [get_full_name $inst]]} continue
        set before [get_property $pin slew_max]
        if {[vt_try_swap $inst faster min $hold_margin [list expr "\[get_property \[get_pins {$name}\] slew_max\] < $before"]]} {
          incr progress
        } else {
          dict set refused [get_full_name $inst] 1
        }
      }
    }
    utl::info FLW 99 [format "Vt swap, slew round %d: %d pins within %d%% of their limit, %d drivers made faster" \
      $round [llength $pins] $slew_margin $progress]
    incr swaps $progress
    if {!$progress} break
  }
  return $swaps
}

# Worst slack of the check over a RAM's input or output data pins (the clock pin left out).
proc vt_ram_slack {inst direction min_max clock_pin} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == $direction"] {
    if {[get_full_name $pin] eq $clock_pin} continue
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Hold at RAM inputs by the RAM's own clock buffer. The clock-tree stage hangs each RAM's clock pin on a buffer
# that drives that pin alone (flow/cts.tcl, "RAM clock pins back on the tree"), so a faster flavour of that buffer
# moves only that RAM's clock edge earlier: its inputs gain hold and lose setup, its outputs launch earlier and
# gain setup but lose hold. Data-path swaps cannot go past RVT, and in run F7 two hold misses at a feature RAM's
# data inputs (-2.0 and -1.7 ps) had nothing left to slow. The buffer of a RAM whose inputs sit under the hold
# margin is made one flavour faster, and the swap is kept only if that RAM's worst input hold rises, its inputs
# keep the setup margin, its outputs keep the hold margin, and the block's setup WNS stays at or above the lower
# of the margin and its value before. Returns the number of swaps.
proc vt_repair_ram_clocks {margin other_margin {max_rounds 3}} {
  set swaps 0
  set rams 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set progress 0
    set under 0
    foreach db_inst [[ord::get_db_block] getInsts] {
      if {![[$db_inst getMaster] isBlock]} continue
      if {$round == 1} { incr rams }
      set inst [get_cells [$db_inst getName]]
      # The clock pin is the input on a clock net; its driver must drive nothing else.
      set buffer ""
      set clock_pin ""
      foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set clock_pin "[get_full_name $inst]/[[$iterm getMTerm] getName]"
        if {[llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set buffer [get_cells [[$other getInst] getName]] }
        }
      }
      if {$clock_pin eq ""} { error "RAM [$db_inst getName] has no input on a clock net" }
      set before [vt_ram_slack $inst input min $clock_pin]
      if {$before >= $margin} continue
      incr under
      if {$buffer eq "" || ![string match BUF* [get_property $buffer ref_name]]} {
        utl::warn FLW 101 "[$db_inst getName]: input hold [format %.1f $before] ps, but its clock pin has no buffer of its own"
        continue
      }
      set cell [get_property $buffer ref_name]
      set other [vt_other $cell faster]
      if {$other eq ""} continue
      set setup_before [worst_slack -max -corner slow]
      replace_cell $buffer [lindex [get_lib_cells */$other] 0]
      if {[vt_ram_slack $inst input min $clock_pin] <= $before
          || [vt_ram_slack $inst input max $clock_pin] < $other_margin
          || [vt_ram_slack $inst output min $clock_pin] < $other_margin
          || [worst_slack -max -corner slow] < min($setup_before, $other_margin)} {
        replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
        continue
      }
      incr progress
    }
    if {!$rams} { error "no RAM found for the RAM clock swaps" }
    utl::info FLW 100 [format "Vt swap, RAM clock round %d: %d of %d RAMs with inputs under %.1f ps of hold, %d clock buffers made faster" \
      $round $under $rams $margin $progress]
    incr swaps $progress
    if {!$progress} break
  }
  return $swaps
}
