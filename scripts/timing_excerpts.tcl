#===========================================================================
# timing_excerpts.tcl
# Own timing of the scoreboard allocate loop
#===========================================================================

source flow/settings.tcl

foreach name {TIMING_DEF TIMING_SPEF TIMING_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "timing_excerpts: FAIL, $name not given"
        exit 1
    }
}
set def_file    $::env(TIMING_DEF)
set spef_file   $::env(TIMING_SPEF)
set report_file $::env(TIMING_REPORT)
foreach file [list $def_file $spef_file $flow_sdc] {
    if {![file exists $file]} {
        puts "timing_excerpts: FAIL, no file $file"
        exit 1
    }
}

#---------------------------------------------------------------------------
# Views, layout and parasitics
#---------------------------------------------------------------------------

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [macro_lefs]] {
    read_lef $lef
}
set libraries [concat [kit_libs SS] [macro_libs]]
foreach lib $libraries {
    read_liberty $lib
}
read_def $def_file

# The port budgets take their reference pin from the propagated clock
# arrivals, so the parasitics go in before the constraints. They are read
# once more after them, since a load that the constraints set after their
# first arrival query is timed wrongly until then.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $spef_file

#---------------------------------------------------------------------------
# Loop ends
#---------------------------------------------------------------------------

set scoreboard u_engine.u_scoreboard

proc cells_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set cells [get_cells -quiet $::scoreboard.$pattern]
        if {![llength $cells]} {
            puts "timing_excerpts: FAIL, no cell matches $::scoreboard.$pattern"
            exit 1
        }
        lappend found {*}$cells
    }
    return $found
}

# The compare's two sides: the entries' address registers and the stage
# register, whose item carries the address and the kind
set entry_addresses [cells_of {g_entry*.address*}]
set stage_register  [cells_of {sb_item*}]

# Registers and clock gates that the match and the allocate-or-hold
# decision load within the same cycle
set decision [cells_of {
    entry_valid* entry_pending* cand* stage_valid* sb_valid* sb_live*
    skid_full* skid_live* credits* credit_none*
    u_sb_gate.u_cell u_sb_data_gate.u_cell
}]

#---------------------------------------------------------------------------
# Report
#---------------------------------------------------------------------------

set_cmd_units -time ns -capacitance fF
set worst [sta::worst_slack_cmd max]
if {abs($worst) > 1e3} {
    puts "timing_excerpts: FAIL, no timed path in the design"
    exit 1
}

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "timing_excerpts: FAIL, cannot read the parasitic annotation: $annotation"
    exit 1
}

set stream [open $report_file w]
puts $stream "# layout: $def_file"
puts $stream "# parasitics: $spef_file"
puts $stream "# liberty: [llength [kit_libs SS]] SS files of the kit and [llength [macro_libs]] RAM views, in $kit_lib_dir"
puts $stream "# constraints: $flow_sdc, clock tree built"
puts $stream "# unannotated: $unannotated drivers without parasitics, $partial in part"
puts $stream [format "# worst_setup_ns: %.4f" [expr {$worst * 1e9}]]
close $stream

foreach from [list $entry_addresses $stage_register] {
    report_checks -path_delay max -from $from -to $decision \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report_file
}
puts "timing_excerpts: report in $report_file"
exit 0
