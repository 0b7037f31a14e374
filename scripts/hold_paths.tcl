#===========================================================================
# hold_paths.tcl
# Worst hold paths of the built tree, before hold repair
#===========================================================================

# The clock tree stage runs as the flow has it, from a copy of the placed
# database in BUILD_DIR, up to and with the line STOP_AFTER of flow/cts.tcl.
foreach name {BUILD_DIR HOLD_REPORT THREAD_COUNT STOP_AFTER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold_paths: FAIL, $name not given"
        exit 1
    }
}
if {![file exists $::env(BUILD_DIR)/4_place.odb]} {
    puts "hold_paths: FAIL, no $::env(BUILD_DIR)/4_place.odb"
    exit 1
}

set stream [open flow/cts.tcl]
set steps  [read $stream]
close $stream
set stop "\n$::env(STOP_AFTER)\n"
set cut  [string first $stop $steps]
if {$cut < 0} {
    puts "hold_paths: FAIL, flow/cts.tcl has no line '$::env(STOP_AFTER)'"
    exit 1
}
set steps [string range $steps 0 [expr {$cut + [string length $stop] - 1}]]

# The stage's own thread count is for a whole build; this run takes less
set pinned [string map [list {set_thread_count $thread_count} "set_thread_count $::env(THREAD_COUNT)"] $steps]
if {$pinned eq $steps} {
    puts "hold_paths: FAIL, no set_thread_count line in flow/cts.tcl"
    exit 1
}
eval $pinned

set block [ord::get_db_block]

#---------------------------------------------------------------------------
# Endpoint classes
#---------------------------------------------------------------------------

proc is_port {object} {
    llength [get_ports -quiet [get_full_name $object]]
}

proc endpoint_class {pin} {
    set name [get_full_name $pin]
    if {[is_port $pin]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        return macro
    }
    if {[get_property $pin lib_pin_name] eq "SI"} {
        return scan
    }
    if {[string match u_engine.u_scoreboard.* $name]} {
        return scoreboard
    }
    return rest
}

# Every failing endpoint once, at its worst corner
set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set counts {}
set worst  {}
foreach path $paths {
    set class [endpoint_class [get_property $path endpoint]]
    set start [expr {[is_port [get_property $path startpoint]] ? "port" : "register"}]
    dict incr counts "$class $start"
    if {![dict exists $worst "$class $start"]} {
        dict set worst "$class $start" $path
    }
}
set groups {}
foreach class {scoreboard macro scan port rest} {
    foreach start {register port} {
        lappend groups "$class $start"
    }
}

set report [open $::env(HOLD_REPORT) w]
puts $report "clock tree stage after '$::env(STOP_AFTER)', failing hold endpoints: [llength $paths]"
foreach group $groups {
    lassign $group class start
    set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
    set slack "none"
    if {[dict exists $worst $group]} {
        set slack [format %.1f [get_property [dict get $worst $group] slack]]
    }
    puts $report [format "endpoint %-10s from %-8s endpoints %5d worst %s" $class $start $count $slack]
}
close $report

#---------------------------------------------------------------------------
# Worst path of each class
#---------------------------------------------------------------------------

# Each path is timed three times: with the grade's derates, with the clock
# derates at 1.0, and with none, so that the slack each set costs shows.
proc path_report {pin title} {
    set stream [open $::env(HOLD_REPORT) a]
    puts $stream "\n===== $title"
    close $stream
    tee -append -file $::env(HOLD_REPORT) [list report_checks -path_delay min -to $pin \
        -format full_clock_expanded -fields {slew cap input_pins} -digits 1]
}

set picked {}
foreach group $groups {
    if {![dict exists $worst $group]} {
        continue
    }
    set pin [get_full_name [get_property [dict get $worst $group] endpoint]]
    lappend picked [list $group $pin]
    path_report $pin "$group $pin graded"
}

set_timing_derate -early -clock -cell_delay 1.0
set_timing_derate -early -clock -net_delay  1.0
set_timing_derate -late  -clock -cell_delay 1.0
set_timing_derate -late  -clock -net_delay  1.0
foreach entry $picked {
    lassign $entry group pin
    path_report $pin "$group $pin clock-underated"
}

unset_timing_derate
foreach entry $picked {
    lassign $entry group pin
    path_report $pin "$group $pin underated"
}
puts "hold_paths: [llength $paths] failing endpoints, report in $::env(HOLD_REPORT)"
