#===========================================================================
# report_abstract.tcl
# Abstract LEF read back, shapes per layer
#===========================================================================

# openroad -exit scripts/report_abstract.tcl, from the project's root.
# ABSTRACT_LEF names another abstract than the build's.

source flow/settings.tcl

set abstract_lef $build_dir/views/$design_top.lef
if {[info exists ::env(ABSTRACT_LEF)]} { set abstract_lef $::env(ABSTRACT_LEF) }
if {![file exists $abstract_lef]} {
    error "report_abstract: no $abstract_lef"
}

read_lef $kit_tech_lef
read_lef $abstract_lef

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
    error "report_abstract: $abstract_lef holds no macro $design_top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

#---------------------------------------------------------------------------
# Shapes by layer
#---------------------------------------------------------------------------

proc tally {kind box} {
    set layer [[$box getTechLayer] getName]
    set area  [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
    dict incr ::count $layer,$kind
    set key $layer,$kind,area
    dict set ::count $key [expr {([dict exists $::count $key] ? [dict get $::count $key] : 0) + $area}]
}

set count {}
foreach box [$master getObstructions] {
    tally obstruction $box
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            tally pin $box
        }
    }
}

puts [format "%s, %.3f x %.3f um" [$master getName] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
puts [format "%-8s %12s %14s %10s %12s" layer obstructions "area um2" pins "area um2"]
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {![dict exists $count $name,obstruction] && ![dict exists $count $name,pin]} continue
    set row $name
    foreach kind {obstruction pin} {
        if {[dict exists $count $name,$kind]} {
            lappend row [dict get $count $name,$kind] [format %.3f [dict get $count $name,$kind,area]]
        } else {
            lappend row 0 0
        }
    }
    puts [format "%-8s %12s %14s %10s %12s" {*}$row]
}

if {![llength [$master getObstructions]]} {
    error "report_abstract: $design_top has no obstructions"
}
