#!/bin/sh
# Share of flip-flops clocked through a clock gate, from a netlist or a database \
TARGET_INPUT="$1" exec openroad -exit -no_init -no_splash -threads 1 "$0"

source [file join [file dirname [info script]] read_design.tcl]

set limit 90
if {[catch {read_design $env(TARGET_INPUT)} message]} {
  puts "gated_flops: $message"
  puts "TARGET gated_flops - >=${limit}% FAIL"
  exit 1
}

# A gate whose enable is tied high or left undriven never stops its clock, so its flops count as ungated.
proc gate_kind {inst} {
  set net [[$inst findITerm ENA] getNet]
  if {$net eq "NULL"} {
    return "gate with an open enable"
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      if {[string match TIEHI* [[[$candidate getInst] getMaster] getName]]} {
        return "gate with a tied enable"
      }
      return gate
    }
  }
  if {[llength [$net getBTerms]]} {
    return gate
  }
  return "gate with an open enable"
}

# Walks from a clock pin back through buffers and inverters. Returns gate, port or what drives the clock instead.
proc clock_source {iterm} {
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unconnected
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] ? "port" : "undriven"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [gate_kind $inst]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [regsub {_ASAP7_75t_.*} $master ""]
    }
    set iterm [$inst findITerm A]
  }
  return loop
}

# Unit of a flop, from its own name or else from its output net
proc unit_of {inst} {
  set name [$inst getName]
  if {[string match _* $name]} {
    foreach pin {QN Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set name [[$iterm getNet] getName]
      }
    }
  }
  if {[string match _* $name] || ![regexp {^([^./]+)[./]} $name -> unit]} {
    return (unnamed)
  }
  return $unit
}

# Flops by clock source
set flops 0
set gated 0
array set ungated_by_unit {}
array set ungated_by_source {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(ASYNC_)?(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq "gate"} {
    incr gated
    continue
  }
  incr ungated_by_source($source)
  incr ungated_by_unit([unit_of $inst])
}

if {$flops == 0} {
  puts "gated_flops: no flip-flop in $env(TARGET_INPUT)"
  puts "TARGET gated_flops - >=${limit}% FAIL"
  exit 1
}

puts "gated_flops: $gated of $flops flops behind a clock gate"
foreach source [lsort [array names ungated_by_source]] {
  puts "gated_flops: ungated, clock from $source: $ungated_by_source($source)"
}
foreach unit [lsort [array names ungated_by_unit]] {
  puts "gated_flops: ungated in $unit: $ungated_by_unit($unit)"
}

set share [expr {100.0 * $gated / $flops}]
set verdict [expr {$share >= $limit ? "PASS" : "FAIL"}]
puts [format "TARGET gated_flops %.1f%% >=%d%% %s" $share $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
