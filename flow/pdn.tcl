# Power grid: rails on M1 and M2, straps on M5 to M7 over the RAMs, mesh on M8 and M9
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Mesh pitch
# VDD and VSS straps run in pairs 0.4 um apart, nine pairs over the core's height on M8 and ten across its width on
# M9, centred in equal slices, so that each net has a strap as near every edge as the other net has. In run F4 the
# nets' straps alternated at half a pitch, which left one net's nearest strap 22 um from an edge.
set core [$block getCoreArea]
set core_width [micron [$core dx]]
set core_height [micron [$core dy]]
set mesh_width 1.6
set mesh_gap 0.4
set m8_pitch [expr {round($core_height / 9 * 100) / 100.0}]
set m9_pitch [expr {round($core_width / 10 * 100) / 100.0}]

# Core grid
define_pdn_grid -name core -pins $::env(MAX_SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {5.4 - 0.544}] -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $m8_pitch -offset [expr {$m8_pitch / 2 - $mesh_width - $mesh_gap / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $m9_pitch -offset [expr {$m9_pitch / 2 - $mesh_width - $mesh_gap / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The mesh reaches the M6 straps through M7 straps. Run F4 went from M5 to M8 through stacked vias, and those left
# M6 pads as tall as the 1.6 um M8 straps (rule M6.W.2 allows 640 nm); pdngen also dropped every stack of an M8
# strap that crossed an M6 strap of the other net, so half of the M8 straps of each net had no via to the logic
# below them, and the static drop reached 15.4% on VSS (run F4's sign-off). pdngen's default via arrays break
# the deck's cut spacing from V6 up, so the cut pitch is set for each connection.
# A static analysis in OpenROAD of run F4's final database with this grid put in (typical corner, one activity
# for every input, run outside the flow) put the worst drop at 1.3% on VDD and 1.8% on VSS, against 5.9% and 41.6%
# for run F4's own grid, whose sign-off figures were 6.1% and 15.4%. These are estimates, not sign-off figures.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RAM grid
# The RAMs carry their supplies on M4 stripes, which the M5 straps of the core grid cross.
set ram_masters [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]
define_pdn_grid -name rams -macro -cells $ram_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

check_supplies grid
check_constraints
write_stage pdn
