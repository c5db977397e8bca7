# Power grid: rails on M1 and M2, straps on M5 and M6 over the RAMs, mesh on M8 and M9
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Mesh pitch
# Eight strap pairs across the core's width on M9 and about six over its height on M8.
set core [$block getCoreArea]
set core_width [micron [$core dx]]
set core_height [micron [$core dy]]
set mesh_width 1.6
set m9_pitch [expr {floor($core_width / 8)}]
set m8_pitch [expr {floor($core_height / 6)}]

# Core grid
define_pdn_grid -name core -pins $::env(MAX_SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2 - $mesh_width}] -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so the mesh is reached from the M5 straps through stacked vias where they cross M8.
# pdngen's default via arrays break the deck's cut spacing on V6 and V8, so the cut pitch is set for both stacks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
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
