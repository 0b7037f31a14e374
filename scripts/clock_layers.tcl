#===========================================================================
# clock_layers.tcl
# Clock wire length by layer, trunks on M5 and M6
#===========================================================================

# Usage: LAYOUT_DEF=routed.def [LAYOUT_LEFS="..."] run with the router's Tcl.
# A clock net is a leaf when it reaches a clock pin of a register or macro.
# Every other clock net must have no wire below M5, except the short
# pieces that reach a pin on M1 from the via stack above it: wire that
# lies wholly within pin_reach of one of the net's own pins. No trunk may
# have wire above M6, since every free M7 track lies beside a chip bus
# wire, and no pin lies up there.

set lowest_trunk_layer  M5
set highest_trunk_layer M6
set pin_reach         1.0
set pass_through      {^(BUF|INV|CKINV|HB|ICG)}
set clock_ports       {clk reg_clk}

if {![info exists ::env(LAYOUT_DEF)] || ![file exists $::env(LAYOUT_DEF)]} {
    puts "clock_layers: FAIL, no routed DEF (LAYOUT_DEF)"
    exit 1
}
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set lowest  [[$tech findLayer $lowest_trunk_layer] getRoutingLevel]
set highest [[$tech findLayer $highest_trunk_layer] getRoutingLevel]

#---------------------------------------------------------------------------
# Clock nets from the ports down
#---------------------------------------------------------------------------

set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts "clock_layers: FAIL, no clock port $port"
        exit 1
    }
    lappend queue [$bterm getNet]
}
set kind {}
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $kind [$net getName]]} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp $pass_through [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } else {
            set leaf 1
        }
    }
    dict set kind [$net getName] [expr {$leaf ? "leaf" : "trunk"}]
}

#---------------------------------------------------------------------------
# Wire length by layer
#---------------------------------------------------------------------------

set totals {}
set faults {}
set away   0.0
set shape [odb::dbShape]
dict for {name role} $kind {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend faults "$name ($role) has no wire"
        }
        continue
    }
    set pins {}
    set reach [expr {round($pin_reach * $dbu)}]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                           [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                           [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set low  0.0
    set high 0.0
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer  [$shape getTechLayer]
        set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
        set key    "$role [$layer getName]"
        if {![dict exists $totals $key]} {
            dict set totals $key 0.0
        }
        dict set totals $key [expr {[dict get $totals $key] + $length}]
        if {$role eq "trunk" && [$layer getRoutingLevel] > $highest} {
            set high [expr {$high + $length}]
        }
        if {$role eq "trunk" && [$layer getRoutingLevel] < $lowest} {
            set access 0
            foreach pin $pins {
                lassign $pin x0 y0 x1 y1
                if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
                    set access 1
                    break
                }
            }
            if {!$access} {
                set low [expr {$low + $length}]
            }
        }
    }
    set away [expr {$away + $low + $high}]
    if {$low > 0} {
        lappend faults [format "%s (trunk) has %.3f um below %s away from its pins" $name $low $lowest_trunk_layer]
    }
    if {$high > 0} {
        lappend faults [format "%s (trunk) has %.3f um above %s" $name $high $highest_trunk_layer]
    }
}

set trunks [llength [lsearch -all [dict values $kind] trunk]]
set leaves [llength [lsearch -all [dict values $kind] leaf]]
puts "clock_layers: $trunks trunk nets, $leaves leaf nets"
puts [format "%-6s %-6s %12s" role layer length_um]
foreach key [lsort [dict keys $totals]] {
    puts [format "%-6s %-6s %12.1f" {*}$key [dict get $totals $key]]
}
foreach fault [lrange $faults 0 19] {
    puts "clock_layers: $fault"
}
if {[llength $faults]} {
    puts [format "clock_layers: FAIL, %d trunk nets off %s to %s, %.1f um in all" \
        [llength $faults] $lowest_trunk_layer $highest_trunk_layer $away]
    exit 1
}
if {$trunks == 0} {
    puts "clock_layers: FAIL, no trunk nets found"
    exit 1
}
puts "clock_layers: PASS"
exit 0
