#===========================================================================
# check_placed.tcl
# Legality, supplies and constraints of the placed design
#===========================================================================

# PLACED_DEF names another layout than the build's, and EXTRA_SDC a file
# read after the flow's constraints.

source flow/settings.tcl

set placed_def $build_dir/4_place.def
if {[info exists ::env(PLACED_DEF)]} { set placed_def $::env(PLACED_DEF) }

set failures 0
proc judge {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

read_views SS
read_def $placed_def
set block [ord::get_db_block]

#---------------------------------------------------------------------------
# Constraints
#---------------------------------------------------------------------------

# The reader only warns where a constraint names nothing, so its messages
# are caught and judged here.
with_output_to_variable sdc_messages {
    read_constraints
    if {[info exists ::env(EXTRA_SDC)]} { read_sdc $::env(EXTRA_SDC) }
}
set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $sdc_messages]
foreach line $unmatched { puts "  $line" }
judge [expr {[llength $unmatched] == 0}] "constraints that match nothing: [llength $unmatched]"

with_output_to_variable setup_gaps { check_setup -verbose }
set setup_gaps [string trim $setup_gaps]
if {$setup_gaps ne ""} { puts $setup_gaps }
judge [expr {$setup_gaps eq ""}] "unconstrained endpoints, ports and clocks"

#---------------------------------------------------------------------------
# Placement
#---------------------------------------------------------------------------

set legal [expr {![catch { check_placement -verbose } message]}]
if {!$legal} { puts $message }
judge $legal "legal placement of cells and macros"

#---------------------------------------------------------------------------
# Supplies
#---------------------------------------------------------------------------

foreach net {VDD VSS} {
    set joined [expr {![catch { check_power_grid -net $net } message]}]
    if {!$joined} { puts $message }
    judge $joined "every $net shape joined to the grid"
}

# The grid check follows shapes only, so each cell's own supply pins are
# counted as well.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            if {$loose < 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] not on $wanted" }
            incr loose
        }
    }
}
judge [expr {$loose == 0}] "supply pins off VDD or VSS: $loose"

#---------------------------------------------------------------------------
# Verdict
#---------------------------------------------------------------------------

if {$failures} {
    puts "check_placed: $failures failed"
    exit 1
}
puts "check_placed: all passed"
