# Layout timing of the scan paths, read after the functional SDC

# The layout frees scan_en so that shift paths get hold repair along with the
# functional ones. Sign-off holds it at 0 in func and 1 in shift.
unset_case_analysis [get_ports scan_en]

# scan_en settles during the shift clock's low phase, so a short budget is
# enough to keep its tree timed.
set_input_delay {*}$core -max 1.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
