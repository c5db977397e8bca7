# Shared by the own stages: loading, constraints and the checks that stop the flow

set build $::env(FLOW_BUILD)

# Views at both corners, then the stage's database
proc load_stage {odb} {
  source $::env(PLATFORM_TCL)
  define_corners slow fast
  foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
  foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Padding applies to every legalization after global placement, which pads by the same count.
  set_placement_padding -global -left $::env(CELL_PAD_SITES) -right $::env(CELL_PAD_SITES)
  read_constraints
}

# OpenSTA only warns about a pattern that matches nothing, so any warning while the SDC is read stops the stage.
proc read_constraints {} {
  utl::redirectStringBegin
  read_sdc $::env(FLOW_SDC)
  set said [utl::redirectStringEnd]
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $said]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading $::env(FLOW_SDC):\n[join $warnings \n]"
  }
}

# Unconstrained endpoints, unclocked registers, ports without delays and loops all stop the stage.
# The one exception is the scan input of a flop whose chain is not stitched yet, which has nothing to time.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
  set said [string trim [utl::redirectStringEnd]]
  if {$said ne ""} {
    error "check_setup is not clean:\n[join [lrange [split $said \n] 0 20] \n]"
  }

  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set said [utl::redirectStringEnd]
  set open_scan 0
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { incr open_scan }
  }
  set scan_inputs 0
  set unconstrained {}
  foreach line [split $said \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    if {[string match */SI $pin]} {
      incr scan_inputs
    } else {
      lappend unconstrained $pin
    }
  }
  if {[llength $unconstrained] || $scan_inputs > $open_scan} {
    error "[expr {[llength $unconstrained] + $scan_inputs}] unconstrained endpoints ($open_scan open scan inputs), first: [lrange $unconstrained 0 9]"
  }
  utl::info FLW 1 "constraints: check_setup clean but for $scan_inputs scan inputs not stitched yet"
}

# Every supply pin of every instance on its net; with grid, each net in one piece too
proc check_supplies {{grid ""}} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
  }
  if {$grid eq "grid"} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  utl::info FLW 2 "supplies: every supply pin connected"
}

# RAMs by master and bank word, in the order of their bank index
# The index is the one number in the instance path, whether it comes from a name (u_hash_bank_2) or a generate loop (g_bank[2]).
proc find_rams {master_name word} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [$inst getName]
    if {[string first ${word}_bank $name] < 0} continue
    set numbers [regexp -all -inline {\d+} $name]
    if {[llength $numbers] != 1} {
      error "no single bank index in $name"
    }
    lappend found [list [lindex $numbers 0] $inst]
  }
  set indices [lmap pair $found { lindex $pair 0 }]
  if {[llength [lsort -unique $indices]] != [llength $indices]} {
    error "$word banks share an index: [lmap pair $found { [lindex $pair 1] getName }]"
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {micron} {
  return [expr {round($micron * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc write_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
  utl::info FLW 3 "wrote $::env(FLOW_BUILD)/$name.odb"
}

# Standard cells (taps and end caps aside) and RAMs: count and areas in um2
proc cell_areas {block} {
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cells $cell_area $macro_area]
}
