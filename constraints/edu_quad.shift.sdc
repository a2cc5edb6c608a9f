# edu_quad, scan shift mode

# Clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the reset straight from the top's pin.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets
# The top keeps the same share as in functional mode, 70% of the period, and the partition
# the rest. The scan pins connect to the top's chain segments like any other boundary path.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set outside [expr {0.7 * 40.0}]
set inputs [get_ports {rst_n quad_id[*] scan_in[*]
    evt_valid evt_element[*] evt_amp[*] evt_pixel[*] evt_half xo_ready
    xi_valid xi_beam[*] xi_pixel[*] xi_half xi_inc[*]
    drn_start drn_half drn_ready line_open[*] cfg_write cfg_read cfg_addr[*] cfg_wdata[*]}]
set outputs [get_ports {scan_out[*] evt_ready
    xo_valid xo_dest[*] xo_beam[*] xo_pixel[*] xo_half xo_inc[*] xi_ready
    drn_valid drn_data[*] drn_beam[*] drn_done cfg_rdata[*] sts_late[*] sts_saturate[*] init_done}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0.0 $outputs

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
