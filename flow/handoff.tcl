# Hand-off views of the final database for one mode: its SDC, and in the function mode the LEF abstract, the
# scan chain table and the constraints that the Liberty views are written from
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)
set work $views/work
file mkdir $work
load_stage $build/final.odb
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
set block [ord::get_db_block]
set corner_names {slow SS fast FF}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Statements of a written SDC, continuation lines joined
proc sdc_statements {text} {
  set statements {}
  set statement ""
  foreach line [split $text \n] {
    append statement $line
    if {[string index $statement end] eq "\\"} {
      set statement [string range $statement 0 end-1]
      continue
    }
    lappend statements $statement
    set statement ""
  }
  return $statements
}

# write_sdc gives the derates that are set on lib cells in the order of a map keyed by each cell's address,
# which changes from one session to the next, and gives them once for each loaded corner, since the RAMs' one
# Liberty file is read at both. Such lines are put where the first of them stood, in order of the lib cell's name,
# each line once; a cell's own lines keep the order that write_sdc gives them.
proc lib_cell_derates_in_order {text} {
  set kept {}
  set derates {}
  set first -1
  foreach line [split $text \n] {
    if {[regexp {^set_timing_derate .*\[get_lib_cells \{(\S+)\}\]$} $line -> cell]} {
      if {$first < 0} {
        set first [llength $kept]
      }
      if {[list $cell $line] ni $derates} {
        lappend derates [list $cell $line]
      }
      continue
    }
    lappend kept $line
  }
  if {$first < 0} {
    return $text
  }
  # lsort is a merge sort, so it keeps the order of equal keys.
  set ordered [lmap entry [lsort -dictionary -index 0 $derates] { lindex $entry 1 }]
  return [join [linsert $kept $first {*}$ordered] \n]
}

# Bus bits in one entry, so that a table line reads load_tdata[127:0]
proc port_groups {ports} {
  set bits {}
  foreach port $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit]} {
      dict lappend bits $base $bit
    } else {
      dict set bits $port {}
    }
  }
  set groups {}
  dict for {base indices} $bits {
    if {[llength $indices] == 0} {
      lappend groups $base
      continue
    }
    set indices [lsort -integer $indices]
    set runs {}
    set first [lindex $indices 0]
    set last $first
    foreach bit [lrange $indices 1 end] {
      if {$bit != $last + 1} {
        lappend runs [expr {$first == $last ? $first : "$last:$first"}]
        set first $bit
      }
      set last $bit
    }
    lappend runs [expr {$first == $last ? $first : "$last:$first"}]
    foreach range [lreverse $runs] {
      lappend groups "$base\[$range\]"
    }
  }
  return $groups
}

# Constraints as signed off
# write_sdc resolves the port budgets, which count from the mean clock arrival at the registers, into a
# -reference_pin on the register nearest that mean at both corners, so the file needs no helper to read.
set written $work/${mode}_written.sdc
write_sdc -no_timestamp $written
write_text $written [lib_cell_derates_in_order [read_text $written]]
set statements [sdc_statements [read_text $written]]

# Port budgets
set budgets {}
foreach statement $statements {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(.+)\}\]$} \
          $statement -> direction value clock side port]} continue
  dict set budgets $port [list $direction $clock] $side [format %g $value]
}
set rows {}
dict for {port entry} $budgets {
  dict for {key sides} $entry {
    dict lappend rows [list {*}$key [dict get $sides min] [dict get $sides max]] $port
  }
}
set table {}
dict for {key ports} $rows {
  lassign $key direction clock min max
  foreach group [port_groups $ports] {
    lappend table [format "#   %-22s %-7s %-9s %7s %7s" $group $direction $clock $min $max]
  }
}
if {![llength $table]} {
  error "no port delay in the written SDC of $mode"
}
set table [lsort -dictionary $table]

# Drivers and loads that the budgets assume
set drivers {}
set loads {}
foreach statement $statements {
  if {[regexp {^set_driving_cell .*-lib_cell (\S+)} $statement -> driver]} { lappend drivers $driver }
  if {[regexp {^set_load .*?(-?[\d.]+) \[get_ports} $statement -> load]} { lappend loads [format %g $load] }
}
set drivers [lsort -unique $drivers]
set loads [lsort -unique $loads]
if {[llength $drivers] != 1 || [llength $loads] != 1} {
  error "the budgets of $mode assume drivers {$drivers} and loads {$loads}, not one of each"
}
if {$mode eq "func"} {
  set against_views [list \
    "# stand. Against the Liberty views, whose arcs count from the clock pin, an input budget B becomes B plus" \
    "# the mean arrival from that pin, and an output budget B becomes B minus it. Each view's header gives the" \
    "# means at its corner. Budgets by port (ps):"]
} else {
  set against_views [list "# stand. The Liberty views model the function mode only. Budgets by port (ps):"]
}

set header [list \
  "# cutter_sce, [dict get {func {function mode} shift {scan shift mode}} $mode] (times in ps, capacitance in fF)" \
  "# Written by flow/handoff.tcl from the final database (write_sdc -no_timestamp) and constraints/$mode.sdc." \
  "#" \
  "# Port budgets" \
  "# Each input delay is the time that the port's data may take outside the block after the clock edge, and" \
  "# each output delay the time that the data needs outside before the next edge. They count from the mean" \
  "# arrival of the port's clock at the block's own registers, which -reference_pin names below as the register" \
  "# nearest that mean at SS and FF. Applied to the flat netlist with its SPEF, the lines below hold as they" \
  {*}$against_views \
  "#" \
  [format "#   %-22s %-7s %-9s %7s %7s" port dir clock min max] \
  {*}$table \
  "#" \
  "# Every input is driven by [lindex $drivers 0] and every output carries [lindex $loads 0] fF, as the budgets assume." \
  ""]
write_text $views/cutter_sce_$mode.sdc "[join $header \n]\n[read_text $written]"

if {$mode ne "func"} {
  exit
}

# Constraints of the Liberty views
# write_timing_model counts an input's driving cell into every arc of that input, so a clock port's driver
# would land in every arc of the model and a data port's driver in its setup and hold,
# where the integrator's own timing counts the real driver again. Each driver is replaced by the transition
# that it gives the port at the view's corner, which keeps every delay inside the block as signed off.
# Port delays, loads and derates are set aside by write_timing_model itself, so they are left out.
set kept {}
foreach statement $statements {
  if {[lindex [regexp -inline {^\S+} $statement] 0] ni {set_driving_cell set_input_delay set_output_delay set_load}} {
    lappend kept $statement
  }
}
foreach corner {slow fast} {
  set lines [list "# cutter_sce, function mode: the constraints that the [dict get $corner_names $corner] Liberty view is written from" \
                  "# Written by flow/handoff.tcl from constraints/func.sdc, with each input's driver replaced by its transition." \
                  {*}$kept "# Input transitions"]
  foreach port [lsort -dictionary [lmap input [all_inputs] { get_name $input }]] {
    utl::redirectStringBegin
    report_slews -scenes $corner -digits 4 [get_ports $port]
    set said [utl::redirectStringEnd]
    if {![regexp {\^ ([\d.]+):([\d.]+) v ([\d.]+):([\d.]+)} $said -> rise_min rise_max fall_min fall_max]} {
      error "no slew at $port: $said"
    }
    foreach {transition side value} [list rise min $rise_min rise max $rise_max fall min $fall_min fall max $fall_max] {
      lappend lines "set_input_transition -$transition -$side $value \[get_ports {$port}\]"
    }
  }
  write_text $work/views_[dict get $corner_names $corner].sdc "[join $lines \n]\n"
}

# LEF abstract
# write_abstract_lef covers every layer that the block uses with one obstruction over the whole outline. M1 to
# M8 keep it. The VT implant layers are not routing layers, and M9 holds only the grid's straps, which are the
# VDD and VSS pins, so the top's grid can reach them there. Their obstructions are dropped.
set raw $work/abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
set lef {}
set layer ""
set in_obstructions 0
set kept_layers {}
foreach line [split [string trimright [read_text $raw]] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {[regexp {^M[1-8]$} $layer]} {
      lappend kept_layers $layer
    } else {
      continue
    }
  } elseif {$in_obstructions && ![regexp {^M[1-8]$} $layer]} {
    continue
  }
  lappend lef $line
}
if {[lsort $kept_layers] ne {M1 M2 M3 M4 M5 M6 M7 M8}} {
  error "the abstract obstructs [lsort $kept_layers], not M1 to M8"
}
write_text $views/cutter_sce.lef "# cutter_sce abstract: written by flow/handoff.tcl (write_abstract_lef -bloat_occupied_layers) from the final database\n[join $lef \n]\n"

# Scan chains
# As scripts/scan_shift.py traces them: from scan_in through buffers and inverters to a flop's SI, from its QN
# to the next, and through the AND with scan_en in front of scan_out. Each flop's clock is traced back to its port.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      lappend enable_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

proc scan_steps {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      lappend found {*}[scan_steps [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^INV} $master] && $pin eq "A"} {
      lappend found {*}[scan_steps [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[regexp {^AND2x} $master] && $pin in {A B}} {
      set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
      if {$other in $::enable_nets} {
        lappend found {*}[scan_steps [[$inst findITerm Y] getNet] $inverted]
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "the clock of [$inst getName] passes $master [$driver getName]"
    }
  }
  error "the clock of [$inst getName] reaches no port"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} { incr scan_flops }
}
set summary {}
set order {}
set traced 0
for {set chain 0} {$chain < 9} {incr chain} {
  set steps [scan_steps [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
  set flops {}
  set clocks {}
  while {[llength $steps] == 1 && [lindex $steps 0 0] eq "flop" && [llength $flops] <= $scan_flops} {
    lassign [lindex $steps 0] kind inst inverted
    # The database escapes the brackets of a flattened name, which the netlist writes plain.
    lappend flops [string map {\\ {}} [$inst getName]]
    lappend clocks [clock_port $inst]
    # The flop's QN output inverts.
    set inverted [expr {!$inverted}]
    set steps [scan_steps [[$inst findITerm QN] getNet] $inverted]
  }
  if {[llength $steps] != 1 || [lindex $steps 0 1] ne "scan_out\[$chain\]" || ![llength $flops]} {
    error "scan chain $chain is broken after [llength $flops] flops"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "scan chain $chain runs on $clocks"
  }
  lappend summary [format "%-6s %-12s %-13s %-9s %6d  %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [lindex $clocks 0] [llength $flops] [expr {[lindex $steps 0 2] ? "yes" : "no"}]]
  set position 0
  foreach flop $flops {
    lappend order [format "%-6s %6d  %s" $chain [incr position] $flop]
  }
  incr traced [llength $flops]
}
if {$traced != $scan_flops} {
  error "the chains hold $traced of $scan_flops scan flops"
}
set lines [list \
  "# cutter_sce scan chains: written by flow/handoff.tcl from the final database" \
  "# Chains shift on the rising edge of their clock while scan_en is high, which also opens every clock gate." \
  "# A chain marked inverting gives out at scan_out the complement of what went in at scan_in." \
  "" \
  [format "%-6s %-12s %-13s %-9s %6s  %s" chain scan_in scan_out clock length inverting] \
  {*}$summary \
  "" \
  "# Order: position 1 is the flop next to scan_in." \
  [format "%-6s %6s  %s" chain position instance] \
  {*}$order]
write_text $views/cutter_sce_scan.txt "[join $lines \n]\n"
utl::info FLW 40 "hand-off views of $mode written to $views"
