# Port buffers and electrical repair
source [file join [file dirname [info script]] common.tcl]
load_stage $build/$::env(FLOW_PREVIOUS).odb
estimate_parasitics -placement

# Port buffers
# buffer_ports skips an input under case analysis, so scan_en gets its buffer from insert_buffer.
set buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
buffer_ports -inputs -outputs -buffer_cell $buffer
insert_buffer -buffer_cell $buffer -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered

repair_design
report_design_area

check_supplies
check_constraints
write_stage resize
