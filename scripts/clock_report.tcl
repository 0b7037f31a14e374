#===========================================================================
# clock_report.tcl
# Clock skew, insertion delay and port register arrivals
#===========================================================================

# Usage: LAYOUT_DEF, LAYOUT_LEFS, CLOCK_CORNER (ss or ff) and, for a routed
# layout, LAYOUT_SPEF; run from the project root with the router's Tcl.
# One corner a session, as sign-off times them. Arrivals are late rising
# arrivals at every register and macro clock pin. A register on a port
# path must lie within 5% of its period or 30 ps of the mean, whichever
# is larger, and no clock pin may see a slew over 50 ps.

set port_share       0.05
set port_least       30.0
set clock_slew_limit 50.0
set clock_ports      {clk reg_clk}

source flow/settings.tcl
source flow/settings_backend.tcl

foreach name {LAYOUT_DEF LAYOUT_LEFS CLOCK_CORNER} {
    if {![info exists ::env($name)]} {
        puts "clock_report: FAIL, $name not given"
        exit 1
    }
}
set corner $::env(CLOCK_CORNER)
read_corner_libs $corner
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $func_sdc
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    read_spef -corner $corner $::env(LAYOUT_SPEF)
} else {
    set_wire_values
    estimate_parasitics -placement
}

#---------------------------------------------------------------------------
# Registers on port paths
#---------------------------------------------------------------------------

set port_registers {}
set inputs [get_ports -filter "direction == input" *]
set inputs [lsearch -all -inline -not -exact [lmap port $inputs {get_full_name $port}] clk]
set inputs [lsearch -all -inline -not -exact $inputs reg_clk]
foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
    dict set port_registers [get_full_name [get_cells -quiet -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set port_registers [get_full_name [get_cells -quiet -of_objects $pin]] 1
}

#---------------------------------------------------------------------------
# Arrivals by clock
#---------------------------------------------------------------------------

set faults 0
puts [format "%-8s %-3s %6s %9s %9s %9s %9s %9s %9s" clock cor sinks mean_ps min_ps max_ps spread_ps port_ps bar_ps]
foreach clock $clock_ports {
    set period [get_property [get_clocks $clock] period]
    set bar    [expr {max($port_share * $period, $port_least)}]
    set arrivals {}
    set worst_slew 0.0
    set worst_slew_pin ""
    set macro_arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e20} {
            puts "clock_report: [get_full_name $pin] has no clock arrival"
            incr faults
            continue
        }
        dict set arrivals [get_full_name $pin] $arrival
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} {
            dict set macro_arrivals [get_full_name $pin] $arrival
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
    }
    if {[dict size $arrivals] == 0} {
        puts "clock_report: $clock reaches no register"
        incr faults
        continue
    }
    set values [dict values $arrivals]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]

    set port_worst 0.0
    set port_pin   ""
    set port_count 0
    set over       0
    dict for {pin arrival} $arrivals {
        if {![dict exists $port_registers [file dirname $pin]]} {
            continue
        }
        incr port_count
        set off [expr {abs($arrival - $mean)}]
        if {$off > $bar} {
            incr over
        }
        if {$off > $port_worst} {
            set port_worst $off
            set port_pin   $pin
        }
    }
    dict for {pin arrival} $macro_arrivals {
        puts [format "clock_report: %s macro %s at %+.1f ps from the mean" $clock $pin [expr {$arrival - $mean}]]
    }
    puts [format "%-8s %-3s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" \
              $clock $corner [llength $values] $mean $low $high [expr {$high - $low}] $port_worst $bar]
    puts [format "clock_report: %s %d port registers, worst %s at %.1f ps from the mean, %d over" \
              $clock $port_count $port_pin $port_worst $over]
    puts [format "clock_report: %s worst clock pin slew %.1f ps at %s" $clock $worst_slew $worst_slew_pin]
    if {$over} {
        incr faults
    }
    if {$worst_slew > $clock_slew_limit} {
        puts "clock_report: $clock slew over $clock_slew_limit ps"
        incr faults
    }
}

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

if {$faults} {
    puts "clock_report: FAIL, $faults faults at $corner"
    exit 1
}
puts "clock_report: PASS at $corner"
exit 0
