#===========================================================================
# trunk_guard.tcl
# The route stages' trunk layer guard on a routed DEF
#===========================================================================

# Usage: LAYOUT_DEF=routed.def LAYOUT_LEFS="..." run with the router's Tcl.
# Lists the trunks that the route and ECO stages would route again, each
# with its first stray shape, and fails if there is one.

source flow/settings.tcl
source flow/settings_backend.tcl

if {![info exists ::env(LAYOUT_DEF)] || ![file exists $::env(LAYOUT_DEF)]} {
    puts "trunk_guard: FAIL, no routed DEF (LAYOUT_DEF)"
    exit 1
}
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set dbu [[ord::get_db_block] getDefUnits]

set trunks [llength [trunk_nets]]
if {$trunks == 0} {
    puts "trunk_guard: FAIL, no trunk nets found"
    exit 1
}
set strays [trunks_off_layers]
foreach stray $strays {
    lassign $stray net layer box
    puts [format "trunk_guard: %s off %s on %s at (%.2f, %.2f)" [$net getName] $cts_trunk_layers \
              $layer [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}]]
}
if {[llength $strays]} {
    puts "trunk_guard: FAIL, [llength $strays] of $trunks trunk nets off $cts_trunk_layers"
    exit 1
}
puts "trunk_guard: PASS, $trunks trunk nets on $cts_trunk_layers"
exit 0
