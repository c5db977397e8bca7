# Port timing of cutter_sce at one corner in OpenSTA, on the flat netlist with its SPEF (flat), through the
# Liberty view in a one-engine top (engine), or in the two-engine top (pair). Run by scripts/check_views.py.
set side $::env(CHECK_SIDE)
set out [open $::env(CHECK_OUT) w]

proc fail {reason} {
  puts "check_views: $reason"
  exit 1
}

proc row {args} {
  puts $::out [join $args \t]
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Design
suppress_msg 1212
foreach file $::env(CHECK_LIBS) {
  read_liberty $file
}
if {$side eq "flat"} {
  read_verilog $::env(CHECK_NETLIST)
  link_design cutter_sce
  # Every SPEF name must be found in the netlist, or its net would be timed without its wires.
  sta::redirect_string_begin
  read_spef $::env(CHECK_SPEF)
  set said [sta::redirect_string_end]
  set missing [regexp -all -line {^Warning 16\d\d:} $said]
  if {$missing} {
    fail "$missing names of $::env(CHECK_SPEF) are not in the netlist, first: [lindex [split [string trim $said] \n] 0]"
  }
} else {
  read_liberty $::env(CHECK_MODEL)
  if {[get_lib_cells -quiet */cutter_sce] eq ""} {
    fail "$::env(CHECK_MODEL) has no cell cutter_sce"
  }
  read_verilog $::env(CHECK_TOPS)
  if {$side eq "engine"} {
    link_design one_engine
    set engines {u_engine}
  } else {
    link_design two_engines
    set engines {u_engine0 u_engine1}
  }
  # Mean clock arrival at the registers from each clock pin, as the view's header gives it
  regexp {mean clock arrival at the registers: ([^"]*)"} [read_text $::env(CHECK_MODEL)] -> said
  if {![info exists said]} {
    fail "$::env(CHECK_MODEL) gives no mean clock arrival"
  }
  set means {}
  foreach {clock value unit} [string map {, { }} $said] {
    dict set means $clock $value
  }
}

# Top ports that meet an engine port, one list for each engine
# A port shared by the engines counts for the first only, and the ring link between them has no top port.
proc top_ports {port} {
  if {$::side eq "flat"} {
    return [list $port]
  }
  set found {}
  set seen {}
  foreach engine $::engines {
    set pin [get_pins -quiet $engine/$port]
    if {$pin eq ""} {
      fail "the view has no pin $port"
    }
    set ports {}
    foreach top [get_ports -quiet -of_objects [get_nets -of_objects $pin]] {
      set name [get_full_name $top]
      if {$name ni $seen} {
        lappend ports $name
        lappend seen $name
      }
    }
    lappend found $ports
  }
  return $found
}

# Statements of an SDC, continuation lines joined
proc statements {path} {
  set found {}
  set statement ""
  foreach line [split [read_text $path] \n] {
    append statement $line
    if {[string index $statement end] eq "\\"} {
      set statement [string range $statement 0 end-1]
      continue
    }
    if {![regexp {^\s*(#|$)} $statement]} {
      lappend found $statement
    }
    set statement ""
  }
  return $found
}

proc command {statement} {
  return [lindex [regexp -inline {^\S+} $statement] 0]
}

# Each statement once for every top port that it reaches
proc apply_statement {statement} {
  if {![regexp {^(.*)\[get_ports \{(\S+)\}\]\s*$} $statement -> head port]} {
    uplevel #0 $statement
    return
  }
  foreach ports [top_ports $port] {
    if {[llength $ports]} {
      uplevel #0 "$head \[get_ports [list $ports]\]"
    }
  }
}

# The integrator's SDC
# Clocks, case analysis and loads are taken as written, port budgets as a table. Derates are left out, because
# a Liberty view carries none and the integrator applies its own.
set budgets {}
set clock_port {}
set drivers {}
set uncertainty {}
foreach statement [statements $::env(CHECK_SDC)] {
  set command [command $statement]
  if {$command in {create_clock set_propagated_clock set_case_analysis set_load}} {
    apply_statement $statement
  } elseif {$command in {set_driving_cell set_input_transition}} {
    lappend drivers $statement
  } elseif {$command eq "set_clock_uncertainty"} {
    lappend uncertainty $statement
  } elseif {$command in {set_input_delay set_output_delay}} {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(.+)\}\]$} \
            $statement -> direction value clock bound port]} {
      fail "unread port delay: $statement"
    }
    dict set budgets $port direction $direction
    dict set budgets $port clock $clock
    dict set budgets $port $bound $value
  }
  if {$command eq "create_clock" && [regexp {\-name (\S+) .*\[get_ports \{(\S+)\}\]} $statement -> clock port]} {
    dict set clock_port $clock $port
  }
}
if {![dict size $budgets] || [dict size $clock_port] != 2} {
  fail "$::env(CHECK_SDC) gives [dict size $budgets] port budgets and [dict size $clock_port] clocks"
}
foreach clock [all_clocks] {
  row clock [get_name $clock] [get_property $clock period]
}

proc worst {args} {
  set ends [find_timing_paths -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [format %.4f [get_property [lindex $ends 0] slack]]
}

# Port arcs
# Each input gets the transition that the views were written with (its driver's at the corner), and no driver,
# so that both sides see the same edge at every port. Every port gets a zero delay against its own clock and
# no uncertainty, so a slack here is the period less the arc (setup, clock to output) or the arc itself (hold,
# with its sign turned for an input).
if {$side ne "pair"} {
  set transitions 0
  foreach statement [statements $::env(CHECK_VIEWS_SDC)] {
    if {[command $statement] eq "set_input_transition"} {
      apply_statement $statement
      incr transitions
    }
  }
  if {$transitions == 0} {
    fail "$::env(CHECK_VIEWS_SDC) gives no input transition"
  }
  dict for {port budget} $budgets {
    set clock [dict get $budget clock]
    if {[dict get $budget direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
      foreach transition {rise fall} {
        row arc $port $clock setup $transition [worst -${transition}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]
        row arc $port $clock hold $transition [worst -${transition}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]
      }
      unset_input_delay -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      foreach transition {rise fall} {
        row arc $port $clock max $transition [worst -from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay max]
        row arc $port $clock min $transition [worst -from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay min]
      }
      unset_output_delay -clock $clock [get_ports $port]
    }
  }
  close $out
  puts "check_views: $side done"
  exit
}

# Two engines
# The ports get the drivers of the integrator's SDC, and each budget counts from the engine's clock pin plus
# the mean arrival that the view gives, which is how the integrator's SDC says to apply it.
foreach statement $drivers {
  apply_statement $statement
}
dict for {port budget} $budgets {
  set clock [dict get $budget clock]
  set direction [dict get $budget direction]
  set mean [dict get $means $clock]
  foreach engine $engines ports [top_ports $port] {
    if {![llength $ports]} continue
    set reference [get_pins $engine/[dict get $clock_port $clock]]
    foreach bound {min max} {
      set value [expr {$direction eq "input" ? [dict get $budget $bound] + $mean : [dict get $budget $bound] - $mean}]
      set_${direction}_delay $value -clock $clock -reference_pin $reference -$bound -add_delay [get_ports $ports]
    }
  }
}
foreach statement $uncertainty {
  uplevel #0 $statement
}
foreach port [lsort -dictionary [lmap top [concat [all_inputs] [all_outputs]] { get_name $top }]] {
  if {$port in [dict keys $clock_port]} continue
  set through [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  row pair $port setup [worst $through [get_ports $port] -path_delay max]
  row pair $port hold [worst $through [get_ports $port] -path_delay min]
}
foreach pin [get_pins u_engine1/ring_in*] {
  row link [get_full_name $pin] setup [worst -through $pin -path_delay max]
  row link [get_full_name $pin] hold [worst -through $pin -path_delay min]
}
close $out
puts "check_views: $side done"
