#===========================================================================
# floorplan_faults.tcl
# Placed layout with three floorplan faults, for the check
#===========================================================================

# openroad -exit tests/cases/floorplan_faults.tcl writes
# $build_dir/floorplan_faults.def from the placed DEF with a bank turned
# away from its channel, one reserved M7 blockage gone, one receive pin
# moved to the north edge, and $build_dir/floorplan_die_fault.def with the
# die one 0.54 um step wider than the set outline. The die fault stands in
# a file of its own because it moves the east edge under every other check.

source flow/settings.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [macro_lefs]] { read_lef $lef }
read_def $build_dir/4_place.def
set block [ord::get_db_block]

# Bank turned away from its channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
        lassign [$inst getLocation] origin_x origin_y
        $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] \
                          [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
        $inst setPlacementStatus FIRM
        break
    }
}

# Reserved blockage gone
odb::dbObstruction_destroy [lindex [$block getObstructions] 100]

# Receive pin on the north edge
set bpin  [lindex [[$block findBTerm "rx_tdata\[0\]"] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set top   [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 50000 [expr {$top - 200}] [expr {50000 + $width}] $top

write_def $build_dir/floorplan_faults.def

# Die one step wider than the set outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 540}] [$die yMax]]
write_def $build_dir/floorplan_die_fault.def
