#===========================================================================
# eco1_timing.tcl
# Slack of the paths that ECO 1 touched, before and after
#===========================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source eco/eco1_settings.tcl
set_thread_count $thread_count

read_corner_libs
read_db $build_dir/8_final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
foreach corner $corners {
    read_spef -corner $corner $coupled_dir/final/[dict get $corner_lib $corner].spef
}
report_stage eco1

# Before: release 1.2's final parasitics, written by the ECO before its change
set before [dict create]
set file [open $build_dir/reports/eco1_before.txt]
foreach line [split [string trim [read $file]] \n] {
    dict set before [lindex $line 0] [lrange $line 1 2]
}
close $file
set file [open $build_dir/reports/eco1_touched.txt]
set touched [split [string trim [read $file]] \n]
close $file

set worst_setup {}
set worst_hold  {}
puts [format "%-58s %10s %10s %10s %10s" pin setup_was setup_now hold_was hold_now]
foreach pin $touched {
    set setup [get_property [get_pins $pin] slack_max]
    set hold  [get_property [get_pins $pin] slack_min]
    lassign [expr {[dict exists $before $pin] ? [dict get $before $pin] : {- -}}] setup_was hold_was
    puts [format "%-58s %10s %10.1f %10s %10.1f" $pin \
        [expr {$setup_was eq "-" ? "new" : [format %.1f $setup_was]}] $setup \
        [expr {$hold_was eq "-" ? "new" : [format %.1f $hold_was]}] $hold]
    if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
    }
}
set verdict [expr {$worst_setup >= $eco1_setup_margin_ps && $worst_hold >= $eco1_hold_margin_ps ? "PASS" : "FAIL"}]
puts [format "eco1_timing: %s touched paths: worst setup %.1f ps (margin %s), worst hold %.1f ps (margin %s), %d pins" \
    $verdict $worst_setup $eco1_setup_margin_ps $worst_hold $eco1_hold_margin_ps [llength $touched]]
if {$verdict ne "PASS"} {
    exit 1
}
