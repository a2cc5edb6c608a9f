# edu_top, scan shift mode

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester drives both resets straight from their pins.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Port budgets
# The test pins sit on the south edge of the spine, and the tester's scan controller drives
# and samples them across the die. We give the outside 40% of the 40 ns shift period each way
# (16 ns), which covers the controller's clock to output or setup and a wire of a few
# millimetres, and leaves 24 ns for the route from the pin to a chain's first or last flop
# anywhere in a partition. The other ports are driven and sampled by the tester in this mode
# and get the same share. Chain 8 holds the axil_clk domain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axil [at_mean_arrival axil_clk]
set outside [expr {0.4 * 40.0}]

# Scan chains
set chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $outside $chains_in
set_input_delay {*}$core -min 0.0 $chains_in
set_output_delay {*}$core -max $outside $chains_out
set_output_delay {*}$core -min 0.0 $chains_out
set_input_delay {*}$axil -max $outside [get_ports {scan_in[8]}]
set_input_delay {*}$axil -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$axil -max $outside [get_ports {scan_out[8]}]
set_output_delay {*}$axil -min 0.0 [get_ports {scan_out[8]}]

# core_clk ports
# The tester drives the resets like any other pin here, and each one reaches every flop of
# its domain through the bypass, so recovery and removal are timed against its shift clock.
set core_in [get_ports {core_rst_n s_evt_tvalid s_evt_tdata[*] m_pix_tready sync_frame sync_line}]
set core_out [get_ports {s_evt_tready m_pix_tvalid m_pix_tdata[*] m_pix_tlast m_pix_tuser[*]}]
set_input_delay {*}$core -max $outside $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max $outside $core_out
set_output_delay {*}$core -min 0.0 $core_out

# axil_clk ports
set register_in [get_ports {axil_rst_n s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
    s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axil -max $outside $register_in
set_input_delay {*}$axil -min 0.0 $register_in
set_output_delay {*}$axil -max $outside $register_out
set_output_delay {*}$axil -min 0.0 $register_out

# Clock domain crossings
# The functional crossings carry no scan data, and the chains never mix clocks. The paths between
# registers of the two domains keep the functional bound of one core_clk period, so that nothing
# across them goes untimed. Port paths stay out of the bound: the tester drives the resets through
# the bypass like any other pin, and those paths are timed against the shift clocks.
set core_period 7.407
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock axil_clk] -to [all_registers -clock core_clk]
# Same bound towards the register port.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock core_clk] -to [all_registers -clock axil_clk]
# The two shift clocks come from the tester unrelated in phase, so hold across them has no meaning.
set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks core_clk]
# Same reason, towards the register port.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axil_clk]

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
