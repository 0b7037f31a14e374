#===========================================================================
# scan_enable_timing.tcl
# Scan enable timed into clock gates and scan flip-flops
#===========================================================================

# Run in OpenROAD from the project root, one session a corner. TIMING_CASE
# names a file read after the constraints, to plant a fault.

source flow/settings.tcl
source flow/settings_backend.tcl

foreach name {TIMING_CORNER TIMING_DEF TIMING_SPEF TIMING_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan_enable_timing: FAIL, $name not given"
        exit 1
    }
}
set corner      [string toupper $::env(TIMING_CORNER)]
set def_file    $::env(TIMING_DEF)
set spef_file   $::env(TIMING_SPEF)
set report_file $::env(TIMING_REPORT)
set shift_sdc   constraints/ame_shift.sdc
foreach file [list $def_file $spef_file $shift_sdc] {
    if {![file exists $file]} {
        puts "scan_enable_timing: FAIL, no file $file"
        exit 1
    }
}
if {$corner ni {SS FF}} {
    puts "scan_enable_timing: FAIL, corner $corner is neither SS nor FF"
    exit 1
}

#---------------------------------------------------------------------------
# Final layout, parasitics and shift constraints
#---------------------------------------------------------------------------

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [macro_lefs]] {
    read_lef $lef
}
foreach lib [concat [kit_libs $corner] [macro_libs]] {
    read_liberty $lib
}
read_def $def_file

# The port budgets count from the propagated tree, so the parasitics go in
# ahead of the constraints, and again after them for the loads that they set.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $shift_sdc

# Shift mode holds the enable at 1. It is freed here and given the budget
# of the mode's other tester ports on both clocks, so that each of its
# edges is timed to the pins it reaches in either domain.
set enable_port   [get_ports scan_en]
set enable_budget 2000
unset_case_analysis $enable_port
set_input_delay {*}[at_mean_arrival clk] -max $enable_budget $enable_port
set_input_delay {*}[at_mean_arrival clk] -min 0 $enable_port
set_input_delay {*}[at_mean_arrival reg_clk] -max $enable_budget -add_delay $enable_port
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 -add_delay $enable_port

if {[info exists ::env(TIMING_CASE)] && $::env(TIMING_CASE) ne ""} {
    puts "scan_enable_timing: case $::env(TIMING_CASE)"
    source $::env(TIMING_CASE)
}
read_spef $spef_file

# Drivers that the parasitics leave out may lie elsewhere, such as unread
# macro outputs, but none may drive a net of the enable's tree.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "scan_enable_timing: FAIL, cannot read the parasitic annotation: $annotation"
    exit 1
}
set tree {}
foreach pin [get_fanout -from $enable_port -flat] {
    dict set tree [get_full_name $pin] 1
}
set bare {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver] && [dict exists $tree $driver]} {
        lappend bare $driver
    }
}

#---------------------------------------------------------------------------
# Pin groups
#---------------------------------------------------------------------------

set macro_wrappers {
    u_arg_store.g_bank[0].u_bank u_arg_store.g_bank[1].u_bank
    u_arg_store.g_bank[2].u_bank u_arg_store.g_bank[3].u_bank
    u_arg_store.g_bank[4].u_bank u_arg_store.g_bank[5].u_bank
    u_arg_store.g_bank[6].u_bank u_arg_store.g_bank[7].u_bank
    u_desc_table.u_table u_reply_gen.u_queue
}

set failures {}
if {![dict size $tree]} {
    lappend failures "the enable reaches no pin"
}
if {[llength $bare]} {
    lappend failures "[llength $bare] drivers of the enable's tree without parasitics, first [lindex $bare 0]"
}

set macro_pins {}
foreach wrapper $macro_wrappers {
    set pattern [string map {[ {\[} ] {\]}} $wrapper.u_macro_gate.u_cell/SE]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] != 1} {
        lappend failures "no test-enable pin $wrapper.u_macro_gate.u_cell/SE"
        continue
    }
    dict set macro_pins [get_full_name $pin] $pin
}

set gate_pins {}
set flop_pins {}
foreach pin [get_pins -quiet */SE] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $macro_pins $name]} {
        continue
    } elseif {[string match ICG* $cell]} {
        dict set gate_pins $name $pin
    } elseif {[string match SDF* $cell]} {
        dict set flop_pins $name $pin
    }
}
set groups [list \
    "macro clock gate TE" $macro_pins \
    "other clock gate TE" $gate_pins \
    "scan flip-flop SE"   $flop_pins]

#---------------------------------------------------------------------------
# Worst slack from each edge of the enable
#---------------------------------------------------------------------------

# {pin slack} of the worst path to each pin of the group from one edge of
# the enable, for setup (max) or hold (min). Only a launch on the clock of
# the pin's own check counts: the bound across the two clocks would
# otherwise stand in for a missing check.
proc pin_slacks {pins edge delay} {
    set paths [find_timing_paths -path_delay $delay -${edge}_from $::enable_port \
                   -to [dict values $pins] -group_path_count [expr {[dict size $pins] * 2}] \
                   -endpoint_path_count 1]
    set slacks {}
    foreach path $paths {
        set launch  [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch eq "" || $capture eq ""
            || [get_property $launch name] ne [get_property $capture name]} {
            continue
        }
        set name  [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

set checks {setup max rise setup max fall hold min rise hold min fall}
set summary {}
set per_pin {}
foreach {group pins} $groups {
    if {![dict size $pins]} {
        lappend failures "no pin in the group $group"
        continue
    }
    foreach {check delay edge} $checks {
        set slacks [pin_slacks $pins $edge $delay]
        set untimed {}
        foreach name [dict keys $pins] {
            if {![dict exists $slacks $name]} { lappend untimed $name }
        }
        set worst ""
        set worst_pin ""
        dict for {name slack} $slacks {
            if {![dict exists $pins $name]} continue
            if {abs($slack) > 1e6} {
                lappend untimed $name
                continue
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin $name
            }
        }
        lappend summary [list $group $check $edge [dict size $pins] [llength $untimed] $worst $worst_pin]
        if {$group eq "macro clock gate TE"} {
            dict for {name slack} $slacks {
                dict set per_pin $name "$check $edge" $slack
            }
            if {[llength $untimed]} {
                lappend failures "$check of scan_en $edge untimed at [join $untimed {, }]"
            }
        } elseif {[llength $untimed]} {
            lappend failures "$check of scan_en $edge untimed at [llength $untimed] of [dict size $pins] $group pins, first [lindex $untimed 0]"
        }
        if {$worst ne "" && $worst < 0} {
            lappend failures [format "%s of scan_en %s at %s: slack %.1f ps at %s" \
                                  $check $edge $group $worst $worst_pin]
        }
    }
}

#---------------------------------------------------------------------------
# Report
#---------------------------------------------------------------------------

set lines {}
lappend lines "# layout: $def_file"
lappend lines "# parasitics: $spef_file"
lappend lines "# corner: $corner, [llength [kit_libs $corner]] kit files and [llength [macro_libs]] RAM views"
lappend lines "# constraints: $shift_sdc, clock tree built, scan_en free with input delay -max $enable_budget -min 0 ps on clk and reg_clk"
lappend lines "# unannotated: $unannotated drivers without parasitics, $partial in part, [llength $bare] of them on the enable's [dict size $tree] pins"
lappend lines ""
lappend lines [format "%-22s %-6s %-5s %6s %8s %10s  %s" group check edge pins untimed "worst ps" "worst pin"]
foreach row $summary {
    lassign $row group check edge count untimed worst worst_pin
    set value [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    lappend lines [format "%-22s %-6s %-5s %6d %8d %10s  %s" $group $check $edge $count $untimed $value $worst_pin]
}
lappend lines ""
lappend lines [format "%-58s %10s %10s %10s %10s" "test-enable pin (ps)" "setup rise" "setup fall" "hold rise" "hold fall"]
foreach name [dict keys $macro_pins] {
    set values {}
    foreach key {"setup rise" "setup fall" "hold rise" "hold fall"} {
        if {[dict exists $per_pin $name $key]} {
            lappend values [format %.1f [dict get $per_pin $name $key]]
        } else {
            lappend values untimed
        }
    }
    lappend lines [format "%-58s %10s %10s %10s %10s" $name {*}$values]
}

set stream [open $report_file w]
foreach line $lines {
    puts $stream $line
    puts "scan_enable_timing: $corner $line"
}
close $stream

# Worst path of each edge and check at the macro gates, in full
if {[dict size $macro_pins]} {
    foreach {check delay edge} $checks {
        report_checks -path_delay $delay -${edge}_from $enable_port -to [dict values $macro_pins] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "scan_enable_timing: FAIL at $corner, $failure"
    }
    exit 1
}
puts "scan_enable_timing: PASS at $corner"
exit 0
