# edu_top, functional mode

# Clocks
set core_period 7.407
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axil_clk -period 16.666 [get_ports axil_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Both resets pass their synchronizers outside test mode.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Neighbour insertion
# The front end, the frame-output neighbour, the scan controller and the register-port master
# are all taken at 5.1 ns of insertion, later than our own tree, so they launch later (added to
# every input's maximum delay) and capture later (a negative minimum delay, that is a hold
# requirement, on every output). The 5.1 ns is a slow-corner figure: a slow corner's measured
# mean arrival is used against it, and every other corner or an unbuilt tree keeps the planned
# arrival, which is pessimistic at the fast corner. The core tree is held to a mean of 4.158 ns
# at the slow corner, so the lag that the integrator is given is 0.942 ns, and the other corners
# take that lag. The register port's tree keeps its planned 4.0 ns.
source /opt/signoff/sdc.tcl
proc insertion_lag {clock} {
    set arrival [dict get {core_clk 4.158 axil_clk 4.0} $clock]
    set slow ""
    if {[info commands sta::scenes] ne ""} {
        set scenes {}
        foreach scene [sta::scenes] {
            lappend scenes [expr {[info commands $scene] eq "" ? $scene : [$scene name]}]
        }
        set slow [lsearch -inline -glob $scenes *slow*]
        if {$slow eq "" && [llength $scenes] == 1 && [info exists ::env(SIGNOFF_CORNER)]
            && [string match *slow* $::env(SIGNOFF_CORNER)]} {
            set slow [lindex $scenes 0]
        }
    }
    if {$slow ne ""} {
        set measured [mean_clock_arrival $clock $slow]
        if {$measured > 0.0} {
            set arrival $measured
        }
    }
    return [expr {max(0.0, 5.1 - $arrival)}]
}

# core_clk ports
set core [at_mean_arrival core_clk]
set core_lag [insertion_lag core_clk]

# Event stream, west edge
set event_in [get_ports {s_evt_tvalid s_evt_tdata[*]}]
set_input_delay {*}$core -max [expr {3.3 + $core_lag}] $event_in
set_input_delay {*}$core -min 0.0 $event_in
set_output_delay {*}$core -max 3.3 [get_ports s_evt_tready]
set_output_delay {*}$core -min [expr {-$core_lag}] [get_ports s_evt_tready]

# Drain stream, east edge
set drain_out [get_ports {m_pix_tvalid m_pix_tdata[*] m_pix_tlast m_pix_tuser[*]}]
set_output_delay {*}$core -max 3.75 $drain_out
set_output_delay {*}$core -min [expr {-$core_lag}] $drain_out
set_input_delay {*}$core -max [expr {3.75 + $core_lag}] [get_ports m_pix_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_pix_tready]

# Scan sync, north edge
set_input_delay {*}$core -max [expr {4.6 + $core_lag}] [get_ports {sync_frame sync_line}]
set_input_delay {*}$core -min 0.0 [get_ports {sync_frame sync_line}]

# Scan chains 0 to 7, south edge
# Nothing samples the chains in functional mode. They keep the shift mode's 40% share of the
# outside, here of the functional period, so that no path through them goes unbounded.
set chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $chains_in
set_input_delay {*}$core -min 0.0 $chains_in
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $chains_out
set_output_delay {*}$core -min 0.0 $chains_out

# axil_clk ports
set axil [at_mean_arrival axil_clk]
set axil_lag [insertion_lag axil_clk]

# Register port, north edge
set register_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
    s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axil -max [expr {8.3 + $axil_lag}] $register_in
set_input_delay {*}$axil -min 0.0 $register_in
set_output_delay {*}$axil -max 8.3 $register_out
set_output_delay {*}$axil -min [expr {-$axil_lag}] $register_out

# Scan chain 8, south edge
set_input_delay {*}$axil -max [expr {0.4 * 16.666}] [get_ports {scan_in[8]}]
set_input_delay {*}$axil -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$axil -max [expr {0.4 * 16.666}] [get_ports {scan_out[8]}]
set_output_delay {*}$axil -min 0.0 [get_ports {scan_out[8]}]

# Clock domain crossings
# The request and acknowledge each pass a two-flop synchronizer, and the address, write data and
# read result are held stable while they cross. One core_clk period bounds every crossing path,
# so the held words settle before the synchronized handshake can read them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks axil_clk] -to [get_clocks core_clk]
# Same bound towards the register port, which also carries the core reset's two-flop copy.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks axil_clk]
# The clocks are asynchronous, so hold between them has no meaning; the synchronizers cover it.
set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks core_clk]
# Same reason, towards the register port.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axil_clk]

# Asynchronous resets
# Both resets assert asynchronously and release through their synchronizers. One core_clk
# period bounds the wire from each pin to its synchronizer and bypass.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n axil_rst_n}]
# Removal is covered by the synchronizers, whose first stage may go metastable.
set_false_path -hold -from [get_ports {core_rst_n axil_rst_n}]

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
