#===========================================================================
# spare_list.tcl
# Spare cell list of the final database
#===========================================================================

# Run with the layout tool from the project root; SPARE_LIST names the file
# to write. Locations are the cells' lower-left corners in um.

source flow/settings.tcl

if {![info exists ::env(SPARE_LIST)]} {
    error "spare_list: SPARE_LIST not given"
}
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [macro_lefs]] { read_lef $lef }
read_db $build_dir/8_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port at the root of a leaf net, through buffers and inverters
proc clock_root {net} {
    for {set level 0} {$level < 32} {incr level} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "none" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
            return "gated by [$inst getName]"
        }
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set net [[lindex $inputs 0] getNet]
    }
    return "none"
}

proc pin_text {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend pins "[[$iterm getMTerm] getName]=open"
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            lappend pins "[[$iterm getMTerm] getName]=[[$driver getInst] getName]"
        }
    }
    join $pins " "
}

#---------------------------------------------------------------------------
# Spare groups
#---------------------------------------------------------------------------

set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+)_(.+)$} $name -> group kind]} continue
    lassign [$inst getLocation] x y
    set clock "-"
    if {[string match sdfh_* $kind]} {
        set leaf  [[$inst findITerm CLK] getNet]
        set clock "[clock_root $leaf]:[$leaf getName]"
    }
    lappend rows [list $group $name [[$inst getMaster] getName] \
        [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
        [$inst getOrient] $clock [pin_text $inst]]
}
set rows [lsort -integer -index 0 [lsort -dictionary -index 1 $rows]]

set stream [open $::env(SPARE_LIST) w]
puts $stream "# Spare cells of $design_top, written by flow/spare_list.tcl from the final database"
puts $stream "# group name cell x_um y_um orientation clock:leaf_net tied_pins"
foreach row $rows {
    puts $stream [join $row "\t"]
}

#---------------------------------------------------------------------------
# Revision pairs
#---------------------------------------------------------------------------

puts $stream "# Revision cells of the ID register bits 7:0"
puts $stream "# name cell x_um y_um orientation drives"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match *u_revision.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set net    [$output getNet]
    set loads  0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    }
    set drives [expr {$loads ? [string map {\\ ""} [$net getName]] : "open"}]
    puts $stream [join [list [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
        [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
        [$inst getOrient] $drives] "\t"]
}
close $stream
puts "spare_list: [llength $rows] spare cells written to $::env(SPARE_LIST)"
