# Power of a netlist at the typical corner, with the activity of one SAIF window (run by idle_ratio.py)

set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]
  }
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $kit/fakeram7_256x34.lib
read_liberty $kit/fakeram_256x128.lib

read_verilog $env(POWER_NETLIST)
link_design cutter_sce
read_sdc $env(POWER_SDC)

read_saif -scope $env(POWER_SCOPE) $env(POWER_SAIF)
report_activity_annotation
puts "leaf cells [llength [get_cells *]]"
report_power -digits 6 -format json > $env(POWER_JSON)
if {[info exists env(POWER_INSTANCES)]} {
  report_power -instances [get_cells *] -digits 9 > $env(POWER_INSTANCES)
}
