# edu_top, sky130 reference, functional mode

# Clocks
create_clock -name core_clk -period 11.764 [get_ports core_clk]
create_clock -name axil_clk -period 16.666 [get_ports axil_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Both resets pass their synchronizers outside test mode.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Port budgets
# The shipping sky130 die gives its neighbours the same share of the core cycle as the IHP
# block: 40% for the event stream, 45% for the drain and 55% for the sync inputs. The register
# port keeps 8.3 ns of its unchanged 60 MHz clock. There is no clock tree to correct for here.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axil [at_mean_arrival axil_clk]
set event_budget [expr {0.40 * 11.764}]
set drain_budget [expr {0.45 * 11.764}]
set sync_budget [expr {0.55 * 11.764}]

# Event stream
set_input_delay {*}$core -max $event_budget [get_ports {s_evt_tvalid s_evt_tdata[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {s_evt_tvalid s_evt_tdata[*]}]
set_output_delay {*}$core -max $event_budget [get_ports s_evt_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_evt_tready]

# Drain stream
set drain_out [get_ports {m_pix_tvalid m_pix_tdata[*] m_pix_tlast m_pix_tuser[*]}]
set_output_delay {*}$core -max $drain_budget $drain_out
set_output_delay {*}$core -min 0.0 $drain_out
set_input_delay {*}$core -max $drain_budget [get_ports m_pix_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_pix_tready]

# Scan sync
set_input_delay {*}$core -max $sync_budget [get_ports {sync_frame sync_line}]
set_input_delay {*}$core -min 0.0 [get_ports {sync_frame sync_line}]

# Register port
set register_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
    s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axil -max 8.3 $register_in
set_input_delay {*}$axil -min 0.0 $register_in
set_output_delay {*}$axil -max 8.3 $register_out
set_output_delay {*}$axil -min 0.0 $register_out

# Scan pins
# Nothing samples the chains in functional mode. They get 40% of the period outside, as the
# shift budget does, so that no path through them goes unbounded.
set chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.4 * 11.764}] $chains_in
set_input_delay {*}$core -min 0.0 $chains_in
set_output_delay {*}$core -max [expr {0.4 * 11.764}] $chains_out
set_output_delay {*}$core -min 0.0 $chains_out
set_input_delay {*}$axil -max [expr {0.4 * 16.666}] [get_ports {scan_in[8]}]
set_input_delay {*}$axil -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$axil -max [expr {0.4 * 16.666}] [get_ports {scan_out[8]}]
set_output_delay {*}$axil -min 0.0 [get_ports {scan_out[8]}]

# Clock domain crossings
# The request and acknowledge each pass a two-flop synchronizer, and the address, write data and
# read result are held stable while they cross. One core_clk period bounds every crossing path,
# so the held words settle before the synchronized handshake can read them.
set_max_delay 11.764 -ignore_clock_latency -from [get_clocks axil_clk] -to [get_clocks core_clk]
# Same bound towards the register port, which also carries the core reset's two-flop copy.
set_max_delay 11.764 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks axil_clk]
# The clocks are asynchronous, so hold between them has no meaning; the synchronizers cover it.
set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks core_clk]
# Same reason, towards the register port.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axil_clk]

# Asynchronous resets
# Both resets assert asynchronously and release through their synchronizers. One core_clk
# period bounds the wire from each pin to its synchronizer and bypass.
set_max_delay 11.764 -ignore_clock_latency -from [get_ports {core_rst_n axil_rst_n}]
# Removal is covered by the synchronizers, whose first stage may go metastable.
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n}]

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.5 [current_design]
