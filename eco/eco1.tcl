#===========================================================================
# eco1.tcl
# ECO 1 on release 1.2's routed database: atomic fetch
#===========================================================================

source flow/settings.tcl
source flow/settings_backend.tcl
source eco/eco1_settings.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

set eco1_stop ""
if {[info exists ::env(ECO1_STOP)]} {
    set eco1_stop $::env(ECO1_STOP)
}
set report_file $build_dir/reports/eco1.txt
set report [open $report_file w]
proc note {text} {
    puts "eco1: $text"
    puts $::report $text
    flush $::report
}

#---------------------------------------------------------------------------
# Start check
#---------------------------------------------------------------------------

# The start must be release 1.2 as delivered; with another start the
# generated names could point at other gates.
foreach {file expected} $eco1_start_hashes {
    if {![file exists $file]} {
        error "eco1: start file $file is missing"
    }
    set found [lindex [exec sha256sum $file] 0]
    if {$found ne $expected} {
        error "eco1: start file $file has sha256 $found, release 1.2 has $expected; nothing changed"
    }
    note "start $file matches release 1.2 ($expected)"
}

#---------------------------------------------------------------------------
# Design, constraints and parasitics
#---------------------------------------------------------------------------

read_corner_libs
read_db $eco1_start_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_values

# Release 1.2's final parasitics, with the chip's buses, for the slacks
# before the change; those after it are read from the ECO's own extraction.
foreach corner $corners {
    read_spef -corner $corner $eco1_start_dir/coupled/final/[dict get $corner_lib $corner].spef
}
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

#---------------------------------------------------------------------------
# Netlist queries
#---------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "eco1: [$inst getName] drives no net"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]
}

# Cells whose output is the complement of a rising input
proc inverting {inst} {
    return [regexp {^(INV|NAND|NOR|AOI|OAI|XNOR)} [[$inst getMaster] getName]]
}

# Data input nets of a cell, scan and clock pins aside
proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Nets in the combinational fan-out of a net, with the number of inverting
# cells on the first path found to each
proc fanout_cone {start} {
    set parity [dict create [$start getName] 0]
    set queue  [list $start]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set level [dict get $parity [$net getName]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                continue
            }
            foreach out [$inst getITerms] {
                set next [$out getNet]
                if {![$out isOutputSignal] || $next eq "NULL"
                    || [dict exists $parity [$next getName]]} {
                    continue
                }
                dict set parity [$next getName] [expr {($level + [inverting $inst]) % 2}]
                lappend queue $next
            }
        }
    }
    return $parity
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells in the combinational fan-in of a net
proc fanin_cells {start} {
    set seen  [dict create]
    set queue [list $start]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]] || [is_register $inst]} {
            continue
        }
        dict set seen [$inst getName] $inst
        lappend queue {*}[input_nets $inst]
    }
    return [dict values $seen]
}

#---------------------------------------------------------------------------
# Edit point 1: handler check in dispatch
#---------------------------------------------------------------------------

# Registers give only QN, so each operation bit's register net is its
# complement. The handler-error register's input cone holds one cell that
# reads op[3], op[2] and op[1]: the decode of op[3:1] == 3'b111, which is
# now op == 4'd15. Its output gains op[0] by an OR of the complements.
set op_nets {}
foreach name $eco1_ds_op_registers {
    set inst [find_inst $name]
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
        error "eco1: $name has no QN net"
    }
    lappend op_nets [[$inst findITerm QN] getNet]
}
set error_input [[[find_inst $eco1_handler_error] findITerm D] getNet]
set decode {}
foreach inst [fanin_cells $error_input] {
    set reads [lmap net [input_nets $inst] { $net getName }]
    if {[lsort $reads] eq [lsort [lmap net [lrange $op_nets 1 3] { $net getName }]]} {
        lappend decode $inst
    }
}
if {[llength $decode] != 1} {
    error "eco1: [llength $decode] cells decode op\[3:1\] in the handler-error input cone, one expected"
}
set decode [lindex $decode 0]
if {![string match OR3* [[$decode getMaster] getName]]} {
    error "eco1: the op\[3:1\] decode [$decode getName] is [[$decode getMaster] getName], an OR of the complements expected"
}
set decode_net [output_net $decode]
note "handler check: [$decode getName] ([[$decode getMaster] getName]) gives [$decode_net getName] = !(op\[3:1\] == 3'b111)"

#---------------------------------------------------------------------------
# Edit point 2: write-back load in completion
#---------------------------------------------------------------------------

# Each operation bit of the completion payload is the first net that all 32
# entries' registers of that bit reach: the output of the read multiplexer.
set payload_op {}
set payload_parity {}
for {set bit 0} {$bit < 4} {incr bit} {
    set reach [dict create]
    set first_parity {}
    for {set entry 0} {$entry < $eco1_entries} {incr entry} {
        set name [format $eco1_payload_register $entry [expr {$eco1_payload_op_low + $bit}]]
        set qn [[[find_inst $name] findITerm QN] getNet]
        set cone [fanout_cone $qn]
        if {$entry == 0} {
            set first_parity $cone
        }
        dict for {net level} $cone {
            dict incr reach $net
        }
    }
    set common {}
    dict for {net count} $reach {
        if {$count == $eco1_entries} {
            lappend common $net
        }
    }
    set earliest {}
    foreach name $common {
        set driver [driver_of [$block findNet $name]]
        set fed 0
        foreach net [input_nets [$driver getInst]] {
            if {[$net getName] in $common} {
                set fed 1
            }
        }
        if {!$fed} {
            lappend earliest $name
        }
    }
    if {[llength $earliest] != 1} {
        error "eco1: payload op\[$bit\]: [llength $earliest] first nets common to all entries, one expected"
    }
    set net [$block findNet [lindex $earliest 0]]
    # QN is the complement; each inverting cell on the way flips it again
    lappend payload_op $net
    lappend payload_parity [dict get $first_parity [$net getName]]
    note "completion payload op\[$bit\]: [$net getName], [expr {[dict get $first_parity [$net getName]] ? "true" : "complement"}] of the bit"
}

# The write-back buffer's full flag loads on completion_valid; its input
# cell takes completion_valid through buffers or inverters on one pin.
set full_driver [driver_of [[[find_inst $eco1_writeback_full] findITerm D] getNet]]
set full_cell   [$full_driver getInst]
set valid_net   [[[find_inst $eco1_completion_valid] findITerm QN] getNet]
set valid_cone  [fanout_cone $valid_net]
set load_pin    {}
foreach iterm [$full_cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    if {![dict exists $valid_cone [$net getName]]} {
        continue
    }
    # Only buffers and inverters between the register and this pin
    set chain $net
    set plain 1
    while {[$chain getName] ne [$valid_net getName]} {
        set inst [[driver_of $chain] getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set plain 0
            break
        }
        set chain [lindex [input_nets $inst] 0]
    }
    if {$plain} {
        lappend load_pin $iterm
    }
}
if {[llength $load_pin] != 1} {
    error "eco1: [llength $load_pin] pins of [$full_cell getName] take completion_valid alone, one expected"
}
set load_pin [lindex $load_pin 0]
set load_net [$load_pin getNet]
if {[dict get $valid_cone [$load_net getName]] != 1} {
    error "eco1: [$full_cell getName]/[[$load_pin getMTerm] getName] takes completion_valid inverted"
}
if {![string match AO32* [[$full_cell getMaster] getName]]
    || [[$load_pin getMTerm] getName] ni {A1 A2 A3}} {
    error "eco1: the full flag's input cell [$full_cell getName] is not the expected AND-OR with completion_valid in its load term"
}
note "write-back load: [$full_cell getName]/[[$load_pin getMTerm] getName] ([[$full_cell getMaster] getName]) takes completion_valid on [$load_net getName]"

proc load_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return [centre [[driver_of $net] getInst]]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Nets of a buffer tree with their sense (1: the bit itself)
proc buffer_tree {net sense} {
    set tree  [list [list $net $sense]]
    set queue [list [list $net $sense]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net sense
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set next [list [output_net $inst] [expr {[string match INV* [[$inst getMaster] getName]] ? 1 - $sense : $sense}]]
            lappend tree $next
            lappend queue $next
        }
    }
    return $tree
}

#---------------------------------------------------------------------------
# Slack at the edit points before the change
#---------------------------------------------------------------------------

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pin slacks in the constraints' unit, ps
proc edit_slacks {label pins} {
    foreach pin $pins {
        set sta_pin [get_pins $pin]
        set setup [get_property $sta_pin slack_max]
        set hold  [get_property $sta_pin slack_min]
        note [format "%-7s %-60s setup %8.1f ps  hold %8.1f ps" $label $pin $setup $hold]
    }
}

# Every pin that the change may touch, for the before-and-after table
set before_pins [list [pin_name [$decode findITerm Y]] [pin_name [driver_of [lindex $op_nets 0]]] \
                      [pin_name [driver_of $load_net]] \
                      [pin_name [[find_inst $eco1_handler_error] findITerm D]] \
                      [pin_name [[find_inst $eco1_writeback_full] findITerm D]]]
for {set bit 0} {$bit < 4} {incr bit} {
    foreach entry [buffer_tree [lindex $payload_op $bit] [lindex $payload_parity $bit]] {
        lappend before_pins [pin_name [driver_of [lindex $entry 0]]]
    }
}
set file [open $build_dir/reports/eco1_before.txt w]
foreach pin $before_pins {
    puts $file [list $pin [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
}
close $file
edit_slacks before $before_pins
report_stage start

if {$eco1_stop eq "queries"} {
    exit
}

#---------------------------------------------------------------------------
# Netlist change
#---------------------------------------------------------------------------

# Wires and clock nets before the change: the ECO must leave every clock
# net's wiring as release 1.2 routed it.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shape    [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set shapes   {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]]
    }
    return [lsort $shapes]
}

set clock_wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_wires [$net getName] [wire_signature $net]
    }
}
note "clock nets before the change: [dict size $clock_wires]"

global_route -start_incremental

set added_cells {}
proc new_cell {role name} {
    set master [$::db findMaster [dict get $::eco1_cells $role]]
    set inst   [odb::dbInst_create $::block $master $::eco1_prefix$name]
    lappend ::added_cells $inst
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create $::block ${::eco1_prefix}net_$name]
}

# Handler check: the decode's loads move to !(op == 4'd15)
set handler_cell [new_cell or2 handler_check]
set handler_net  [new_net handler_check]
set moved 0
foreach iterm [$decode_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $handler_net
        incr moved
    }
}
[$handler_cell findITerm A] connect $decode_net
[$handler_cell findITerm B] connect [lindex $op_nets 0]
[$handler_cell findITerm Y] connect $handler_net
note "handler check: [$handler_cell getName] = [$decode_net getName] | [[lindex $op_nets 0] getName] (!op\[0\]) drives the $moved loads of the old decode"

# Not a fetch: some operation bit differs from 4'd14. The multiplexer's
# outputs are buffered out to the atomic unit, so each bit is taken from
# the net of its buffer tree that is nearest the write-back buffer's flag,
# and gets an inverter where that net has the other sense.
lassign [centre $full_cell] full_x full_y
set differ_nets {}
set inverted {}
set tap_x {}
set tap_y {}
for {set bit 0} {$bit < 4} {incr bit} {
    set target [expr {($eco1_fetch_op >> $bit) & 1}]
    set best {}
    foreach entry [buffer_tree [lindex $payload_op $bit] [lindex $payload_parity $bit]] {
        lassign $entry net sense
        lassign [load_centre $net] x y
        # A net of the other sense costs an inverter, taken only where it
        # saves more wire than the inverter's own width many times over
        set distance [expr {abs($x - $full_x) + abs($y - $full_y)
                            + ($sense == $target ? $eco1_inverter_cost_um * $dbu : 0)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net $sense $x $y]
        }
    }
    lassign $best distance net sense x y
    lappend tap_x $x
    lappend tap_y $y
    # The OR needs 1 where the bit differs from the fetch's: the bit's
    # complement where the fetch has a 1
    if {$sense != $target} {
        lappend differ_nets $net
        note "op\[$bit\] taken from [$net getName]"
        continue
    }
    set inverter [new_cell inverter op${bit}_differs]
    set out      [new_net op${bit}_differs]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $out
    lappend differ_nets $out
    lappend inverted $bit
    note "op\[$bit\] taken from [$net getName] through [$inverter getName]"
}
set tap_x [expr {[tcl::mathop::+ {*}$tap_x] / 4}]
set tap_y [expr {[tcl::mathop::+ {*}$tap_y] / 4}]
set not_fetch_cell [new_cell or4 not_fetch]
set not_fetch_net  [new_net not_fetch]
foreach pin {A B C D} net $differ_nets {
    [$not_fetch_cell findITerm $pin] connect $net
}
[$not_fetch_cell findITerm Y] connect $not_fetch_net
note "not a fetch: [$not_fetch_cell getName] over the payload's op bits, inverters on bits {$inverted}"

# Write-back load: completion_valid and not a fetch
set load_cell [new_cell and2 writeback_load]
set load_gated [new_net writeback_load]
$load_pin disconnect
$load_pin connect $load_gated
[$load_cell findITerm A] connect $load_net
[$load_cell findITerm B] connect $not_fetch_net
[$load_cell findITerm Y] connect $load_gated
note "write-back load: [$load_cell getName] = [$load_net getName] & [$not_fetch_net getName] drives [pin_name $load_pin]"

#---------------------------------------------------------------------------
# Placement in freed fill
#---------------------------------------------------------------------------

proc is_fill {inst} {
    return [expr {[string match FILLER_* [$inst getName]] || [string match $::eco1_fill_prefix* [$inst getName]]}]
}

# Fill cells by row, as {x_min x_max inst} sorted by x
proc fill_rows {} {
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {![is_fill $inst]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict for {y cells} $rows {
        dict set rows $y [lsort -integer -index 0 $cells]
    }
    return $rows
}

# Takes out the fewest whole fill cells, in one abutting run nearest the
# anchor within the window, that make room for the cell, and places it
# at the start of that room in the row's orientation.
set removed_fill {}
proc place_in_fill {inst anchor_x anchor_y label} {
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set window [expr {round($::eco1_window_um * $::dbu)}]
    set best {}
    dict for {y cells} [fill_rows] {
        set row_y [expr {$y + $height / 2}]
        if {abs($row_y - $anchor_y) > $window} {
            continue
        }
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $cells $first 0]
            set end   $start
            set last  $first
            while {$last < $count && [lindex $cells $last 0] == $end && $end - $start < $width} {
                set end [lindex $cells $last 1]
                incr last
            }
            if {$end - $start < $width} {
                continue
            }
            set distance [expr {abs($start + $width / 2 - $anchor_x) + abs($row_y - $anchor_y)}]
            if {$distance > $window} {
                continue
            }
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $y $start [lmap cell [lrange $cells $first [expr {$last - 1}]] { lindex $cell 2 }]]
            }
        }
    }
    if {![llength $best]} {
        error "eco1: no fill within $::eco1_window_um um of $label for [$inst getName]"
    }
    lassign $best distance y x fills
    set orient [[lindex $fills 0] getOrient]
    foreach fill $fills {
        lappend ::removed_fill "[$fill getName] [[$fill getMaster] getName]"
        odb::dbInst_destroy $fill
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    note [format "placed %-24s %-20s at (%.3f, %.3f) %s, %.2f um from %s, in place of %d fill cells" \
        [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
        $orient [expr {double($distance) / $::dbu}] $label [llength $fills]]
}

# Each new cell goes beside the logic that it joins
proc place_beside {inst anchor} {
    lassign [centre $anchor] x y
    place_in_fill $inst $x $y [$anchor getName]
}
place_beside $handler_cell $decode
place_in_fill $not_fetch_cell $tap_x $tap_y "the atomic unit's operation decode"
foreach inst $added_cells {
    if {[string match *_differs [$inst getName]]} {
        place_beside $inst $not_fetch_cell
    }
}
place_beside $load_cell $full_cell

filler_placement -prefix $eco1_fill_prefix $fill_cells
global_connect
set refill {}
foreach inst [$block getInsts] {
    if {[string match $eco1_fill_prefix* [$inst getName]]} {
        lappend refill "[$inst getName] [[$inst getMaster] getName]"
    }
}
note "fill taken out: [llength $removed_fill] ([join $removed_fill {, }])"
note "fill put back: [llength $refill] ([join $refill {, }])"
note "cells added: [expr {[llength $added_cells] + [llength $refill]}] ([llength $added_cells] logic, [llength $refill] fill)"
check_placement -verbose

if {$eco1_stop eq "placement"} {
    exit
}

#---------------------------------------------------------------------------
# Routing of the changed nets
#---------------------------------------------------------------------------

# Nets that lost a pin lose their wires, since the old wire still reaches
# that pin, and are routed anew with the new nets. A net that only gained
# a pin keeps its wire and is joined to the new pin, so that long nets
# are not rerouted beside the clock trunks.
set changed [dict create]
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict set changed [$load_net getName] $load_net
dict set changed [$decode_net getName] $decode_net
set rerouted {}
dict for {name net} $changed {
    if {[$net getSigType] eq "CLOCK"} {
        error "eco1: the change touches the clock net $name"
    }
    if {$name in [list [$load_net getName] [$decode_net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $name
    }
}
note "nets changed: [dict size $changed] ([join [dict keys $changed] {, }]); wires removed: [join $rerouted {, }]"
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_trunk_layers
global_route -end_incremental

set drc_report $build_dir/reports/eco1_drc.rpt
file delete -force $drc_report
detailed_route \
    -output_drc       $drc_report \
    -droute_end_iter  $route_end_iteration \
    -verbose          1

set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [llength [regexp -all -inline {violation type} [read $file]]]
    close $file
}
note "router markers left: $markers"
dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
        error "eco1: the changed net $name has no wire after routing"
    }
}
if {$markers} {
    error "eco1: the router left $markers markers, see $drc_report"
}

# Clock nets: the same wires as in release 1.2, so every trunk stays on
# M5 and M6
set moved_clocks {}
dict for {name signature} $clock_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_signature $net] ne $signature} {
        lappend moved_clocks $name
        set now [wire_signature $net]
        foreach shape $signature {
            if {$shape ni $now} {
                note "$name lost $shape"
            }
        }
        foreach shape $now {
            if {$shape ni $signature} {
                note "$name gained $shape"
            }
        }
    }
}
if {[llength $moved_clocks]} {
    error "eco1: the router changed [llength $moved_clocks] clock nets: [lrange $moved_clocks 0 9]"
}
note "clock nets after routing: all [dict size $clock_wires] as in release 1.2"
set strays [trunks_off_layers]
if {[llength $strays]} {
    error "eco1: trunks off $cts_trunk_layers: [lrange $strays 0 4]"
}
check_antennas -report_file $build_dir/reports/eco1_antenna.rpt

#---------------------------------------------------------------------------
# Touched paths
#---------------------------------------------------------------------------

# The touched paths are those through a changed net; each net's driver pin
# carries the worst of them. The list goes to the timing check of the
# final layout.
set touched_pins {}
dict for {name net} $changed {
    lappend touched_pins [pin_name [driver_of $net]]
}
lappend touched_pins [pin_name [[find_inst $eco1_handler_error] findITerm D]] \
                     [pin_name [[find_inst $eco1_writeback_full] findITerm D]]
set file [open $build_dir/reports/eco1_touched.txt w]
puts $file [join $touched_pins \n]
close $file

#---------------------------------------------------------------------------
# Database
#---------------------------------------------------------------------------

write_db  $build_dir/eco1.odb
write_def $build_dir/eco1.def
note "wrote $build_dir/eco1.odb"
close $report
