# Power grid: rails on M1 and M2, straps on M5 and M6 over the RAMs, mesh on M8 and M9
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Mesh
# VDD and VSS straps run in pairs on M8 and M9, 1.6 um wide and 1.0 um apart (rules M8.S.8 and M9.S.8 want 1 um
# beside an edge of 1 um or more), each pair centred in an equal slice: ten pairs across the core's width on M9,
# and on M8 one pair every 16.2 um, three M6 pitches, in the band that the M6 straps leave free (see below).
# In run F4 the nets' straps alternated at half a pitch, so one net's nearest strap lay 22 um from an edge.
set core [$block getCoreArea]
set core_width [micron [$core dx]]
set core_height [micron [$core dy]]
set mesh_width 1.6
set mesh_gap 1.0
set m8_pitch 16.2
set m9_pitch [expr {round($core_width / 10 * 100) / 100.0}]

# Core grid
# pdngen places a strap pair's first strap (VSS) with its centre at the offset.
define_pdn_grid -name core -pins $::env(MAX_SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M6 straps lie 0.369 to 0.657 um (VSS) and 0.753 to 1.041 um (VDD) above the core's edge, every 5.4 um, which
# leaves a band from 1.041 to 5.769 um free; the M8 pair (4.2 um) is centred in it, at 3.405 um.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $m8_pitch \
  -offset [expr {3.405 - ($mesh_width + $mesh_gap) / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $m9_pitch \
  -offset [expr {$m9_pitch / 2 - ($mesh_width + $mesh_gap) / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so the mesh is reached from the M5 straps through stacked vias where they cross M8.
# In run F4 those stacks left M6 pads as tall as the M8 strap (1.6 um; rule M6.W.2 allows 640 nm), and pdngen
# dropped every stack whose M6 pad met an M6 strap of the other net, so half of each net's M8 straps fed nothing
# below them: the static drop reached 15.4% on VSS (run F4's sign-off). Now at most four rows of cuts make each
# stack (M6 pads 0.396 um tall), and the M8 straps lie clear of the M6 straps, so every crossing has its stack
# (484 on VDD, 495 on VSS). M7 straps would have served too, but a cut inside a wide M7 strap breaks V6.M7.AUX.2
# (30 markers in one 38 x 35 um window, in a run of the kit's deck outside the flow), which is not among the rules
# that run F4's sign-off found stock blocks breaking. pdngen's default via arrays break the deck's cut spacing, so
# the cut pitch is set.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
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
