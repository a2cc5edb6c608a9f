# edu_quad, functional mode

# Clock
set core_period 7.407
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset comes from the top's synchronizer, not from its pin, outside test mode.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets
# Every partition port is registered next to its pin, and the top registers the other end, so
# each boundary path runs register to register. We keep 2.5 ns of the period for the pin and the
# register inside (about 0.8 ns at the slow corner) and give the top the rest for its register
# and up to 700 um of buffered wire in the spine (about 2 ns). Both ends sit at the same planned
# mean arrival, so no insertion correction is added.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set outside [expr {$core_period - 2.5}]

# Reset and quadrant number
# The synchronized reset fans out through a tree on each side of the boundary, so it splits
# the period about evenly instead: 48% outside, the rest for the tree and recovery inside.
set_input_delay {*}$core -max [expr {0.48 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$core -max $outside [get_ports {quad_id[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {quad_id[*]}]

# Event in
set event_in [get_ports {evt_valid evt_element[*] evt_amp[*] evt_pixel[*] evt_half}]
set_input_delay {*}$core -max $outside $event_in
set_input_delay {*}$core -min 0.0 $event_in
set_output_delay {*}$core -max $outside [get_ports evt_ready]
set_output_delay {*}$core -min 0.0 [get_ports evt_ready]

# Remote update out
set update_out [get_ports {xo_valid xo_dest[*] xo_beam[*] xo_pixel[*] xo_half xo_inc[*]}]
set_output_delay {*}$core -max $outside $update_out
set_output_delay {*}$core -min 0.0 $update_out
set_input_delay {*}$core -max $outside [get_ports xo_ready]
set_input_delay {*}$core -min 0.0 [get_ports xo_ready]

# Remote update in
set update_in [get_ports {xi_valid xi_beam[*] xi_pixel[*] xi_half xi_inc[*]}]
set_input_delay {*}$core -max $outside $update_in
set_input_delay {*}$core -min 0.0 $update_in
set_output_delay {*}$core -max $outside [get_ports xi_ready]
set_output_delay {*}$core -min 0.0 [get_ports xi_ready]

# Drain
set drain_in [get_ports {drn_start drn_half drn_ready line_open[*]}]
set drain_out [get_ports {drn_valid drn_data[*] drn_beam[*] drn_done}]
set_input_delay {*}$core -max $outside $drain_in
set_input_delay {*}$core -min 0.0 $drain_in
set_output_delay {*}$core -max $outside $drain_out
set_output_delay {*}$core -min 0.0 $drain_out

# Config
set config_in [get_ports {cfg_write cfg_read cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -max $outside $config_in
set_input_delay {*}$core -min 0.0 $config_in
set_output_delay {*}$core -max $outside [get_ports {cfg_rdata[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {cfg_rdata[*]}]

# Status
set status [get_ports {sts_late[*] sts_saturate[*] init_done}]
set_output_delay {*}$core -max $outside $status
set_output_delay {*}$core -min 0.0 $status

# Scan pins
# Nothing samples the chains in functional mode, but they keep the same budget as the other
# ports so that no path through them goes unbounded.
set_input_delay {*}$core -max $outside [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
