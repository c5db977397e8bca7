# RAM inputs' hold at the fast corner on the final extraction, against the global-route estimate
# Run through 'make ram-hold', which gives it the final database and its SPEF; it writes build/reports/ram_hold.txt.

proc fail {reason} {
  puts "ram_hold: $reason"
  puts "ram_hold: FAIL"
  exit 1
}

# One corner, as sign-off times it
set build $::env(FLOW_BUILD)
source $::env(PLATFORM_TCL)
define_corners fast
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
foreach file [list $build/final.odb $build/final.spef $build/reports/global_route_ram_hold.txt] {
  if {![file readable $file]} { fail "cannot read $file" }
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $build/final.spef
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
# A driver without a load (the tree's dummy loads) has no wire, so only a driver with loads must be annotated.
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  fail "parasitics incomplete: [string range [string trim $annotation] 0 400]"
}
set block [ord::get_db_block]
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} continue
  set iterm [$block findITerm $driver]
  set bterm [$block findBTerm $driver]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } elseif {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    fail "unannotated driver $driver is not in the database"
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    fail "driver $driver has loads but no parasitics"
  }
}

# Estimate from the global route stage
set estimate {}
set listing [open $build/reports/global_route_ram_hold.txt]
foreach line [split [read $listing] \n] {
  if {$line eq "" || [string match #* $line]} continue
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]]} { fail "unparsed line in the estimate: $line" }
  dict set estimate [lindex $line 1] [lindex $line 0]
}
close $listing
if {![dict size $estimate]} { fail "the estimate lists no RAM input" }

# Each RAM input, worst drop first
set rows {}
set rams {}
dict for {name before} $estimate {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} { fail "$name is not in the final netlist" }
  set after [get_property $pins slack_min]
  lappend rows [list [expr {$after - $before}] $before $after $name]
  set ram [file dirname $name]
  if {![dict exists $rams $ram] || $after < [lindex [dict get $rams $ram] 0]} {
    dict set rams $ram [list $after $before $name]
  }
}
set rows [lsort -real -index 0 $rows]
set out [open $build/reports/ram_hold.txt w]
puts $out "# RAM inputs' hold slack at FF (ps): global-route estimate against final extraction; written by scripts/ram_hold.tcl"
puts $out "# worst input of each RAM"
foreach ram [lsort [dict keys $rams]] {
  lassign [dict get $rams $ram] after before name
  puts $out [format "%8.1f %8.1f  %s" $before $after $name]
}
set drops [lmap row $rows { lindex $row 0 }]
set count [llength $drops]
puts $out [format "# drop over %d inputs: worst %.1f, median %.1f, best %.1f" $count \
  [lindex $drops 0] [lindex $drops [expr {$count / 2}]] [lindex $drops end]]
puts $out "# drop    estimate  final  input"
foreach row $rows {
  puts $out [format "%8.1f %8.1f %8.1f  %s" {*}$row]
}
close $out

# Worst final paths with their clock branches
report_checks -path_delay min -to [lmap name [dict keys $estimate] { get_pins $name }] -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} > $build/reports/ram_hold_paths.rpt
puts [exec head -n 14 $build/reports/ram_hold.txt]
