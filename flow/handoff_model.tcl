# Liberty view of the function mode at one corner, from the final database and its parasitics
# One corner only: with several loaded, write_timing_model gives every view the slow clock-to-output.
set ::clock_tree_built 1
set build $::env(FLOW_BUILD)
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set name [dict get {slow ss fast ff} $corner]

source $::env(PLATFORM_TCL)
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $build/final.odb
read_spef $build/final.spef
set block [ord::get_db_block]

# The constraints as signed off, each input's driver replaced by its transition (flow/handoff.tcl)
set sdc $views/work/views_[string toupper $name].sdc
utl::redirectStringBegin
read_sdc $sdc
set said [utl::redirectStringEnd]
if {[regexp -line {^.*WARNING.*$} $said warning]} {
  error "while reading $sdc: $warning"
}

# Mean clock arrival at the registers from each clock pin, for the integrator's budgets
source /opt/signoff/sdc.tcl
set means {}
foreach clock {core_clk ring_clk} {
  lappend means [format "%s %.1f ps" $clock [mean_clock_arrival $clock]]
}

set raw $views/work/model_$name.lib
write_timing_model -library_name cutter_sce_$name -cell_name cutter_sce $raw

# Leakage of the whole block, RAMs included, with OpenSTA's default state probabilities
utl::redirectStringBegin
report_power -digits 6
set said [utl::redirectStringEnd]
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $said -> leakage_watts]} {
  error "no total leakage in report_power:\n$said"
}

# Finishing
# The view is written with the library's units. Its area becomes the outline's, and VDD and VSS, which
# write_timing_model gives as plain inputs, become supply pins.
set file [open $raw]
set text [read $file]
close $file
if {![regexp {leakage_power_unit\s*:\s*"?1pW"?;} $text]} {
  error "the view's leakage unit is not 1pW"
}
if {![regexp {nom_voltage\s*:\s*([\d.]+);} $text -> volts]} {
  error "the view has no nominal voltage"
}
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
set leakage [format %.1f [expr {$leakage_watts * 1e12}]]
set edits [list \
  {comment\s*:\s*"";} \
  "comment : \"written by flow/handoff_model.tcl from the final database; mean clock arrival at the registers: [join $means {, }]\";" \
  {(nom_voltage\s*:\s*[\d.]+;)} \
  "\\1\n  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);" \
  {area\s*:\s*[\d.]+\s*\n} \
  "area : $area;\n    cell_leakage_power : $leakage;\n" \
  {pin\("VDD"\)\s*\{[^\}]*\}} \
  "pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }" \
  {pin\("VSS"\)\s*\{[^\}]*\}} \
  "pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }"]
foreach {pattern replacement} $edits {
  if {[regsub $pattern $text $replacement text] != 1} {
    error "the view has no match for $pattern"
  }
}
set file [open $views/cutter_sce_$name.lib w]
puts $file "/* cutter_sce, function mode at [string toupper $name]: written by flow/handoff_model.tcl from the final database */"
puts -nonewline $file $text
close $file
utl::info FLW 41 "Liberty view at [string toupper $name]: leakage $leakage pW, area $area um2, [join $means {, }]"
