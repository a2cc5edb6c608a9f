# Constraint check of one mode on a synthesized netlist, in OpenSTA

foreach liberty $::env(CHECK_LIBS) {
    read_liberty $liberty
}
set faults 0

# Netlist
# Every instance must be a cell of the libraries: a module that is not found would be linked
# as an empty box and hide an unmapped instance.
with_output_to_variable linking {
    foreach netlist $::env(CHECK_NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(CHECK_TOP)
}
foreach line [split $linking "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        puts "FAIL: $line"
        incr faults
    }
}

# Reading
# Every name must match and every command must run.
if {[catch {with_output_to_variable reading { read_sdc $::env(CHECK_SDC) }} message]} {
    puts "FAIL: the constraints stop with: $message"
    incr faults
} else {
    foreach line [split $reading "\n"] {
        if {[regexp {^(Warning|Error)} $line]} {
            puts "FAIL: $line"
            incr faults
        }
    }
}

# Setup
# Only the asynchronous inputs may go without an input delay; they are bounded by set_max_delay.
with_output_to_variable setup { check_setup -verbose }
set groups {}
set heading ""
foreach line [split $setup "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        dict set groups $heading {}
    } elseif {[string trim $line] ne ""} {
        dict lappend groups $heading [string trim $line]
    }
}
dict for {heading names} $groups {
    set undelayed [string match "*input port* missing set_input_delay*" $heading]
    set left {}
    foreach name $names {
        if {!$undelayed || $name ni $::env(CHECK_ASYNCHRONOUS)} {
            lappend left $name
        }
    }
    if {!$undelayed || [llength $left]} {
        puts "FAIL: $heading [lrange $left 0 19]"
        incr faults
    }
}

# Timing before layout, for information
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

if {$faults} {
    puts "SDC CHECK FAIL: $faults faults in $::env(CHECK_SDC)"
    exit 1
}
puts "SDC CHECK PASS: $::env(CHECK_SDC)"
