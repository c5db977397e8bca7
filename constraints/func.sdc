# Cutter-SCE, function mode (times in ps, capacitance in fF)

# Clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set core_period [get_property [get_clocks core_clk] period]

# Scan held off
# scan_en is the shift enable of every scan flop and the test enable of every clock gate, and it is low in this mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The RAMs have only a typical view, so they carry twice the derate of the cells, and their setup checks grow by as much.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# Core clock ports
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 440 [get_ports {load_tvalid load_tlast load_tdest* load_tdata* core_rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {load_tvalid load_tlast load_tdest* load_tdata* core_rst_n}]
set_output_delay {*}$core_outside -max 440 [get_ports load_tready]
set_output_delay {*}$core_outside -min 0 [get_ports load_tready]
set_input_delay {*}$core_outside -max 400 [get_ports {site_tvalid site_tlast site_tdata*}]
set_input_delay {*}$core_outside -min 0 [get_ports {site_tvalid site_tlast site_tdata*}]
set_output_delay {*}$core_outside -max 400 [get_ports site_tready]
set_output_delay {*}$core_outside -min 0 [get_ports site_tready]
set_output_delay {*}$core_outside -max 440 [get_ports {out_tvalid out_tlast out_tdata*}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_tvalid out_tlast out_tdata*}]
set_input_delay {*}$core_outside -max 440 [get_ports out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports out_tready]

# Ring clock ports
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 3500 [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set_output_delay {*}$ring_outside -max 3500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan ports
# Chains 0 to 7 run on core_clk and chain 8 on ring_clk. They sit beside the streams and the ring, so they get
# the same budgets, which keeps the stitched chain ends timed in this mode too.
set_input_delay {*}$core_outside -max 440 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 440 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring_outside -max 3500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 3500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Crossings
# Every path between the clocks ends in a cutter_sync stage or a register held stable by its handshake, so it is bounded to one core period instead of a clock relation.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# The two clocks are asynchronous, so a hold relation between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Every path between the clocks ends in a cutter_sync stage or a register held stable by its handshake, so it is bounded to one core period instead of a clock relation.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# The two clocks are asynchronous, so a hold relation between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
