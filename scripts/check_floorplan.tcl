#===========================================================================
# check_floorplan.tcl
# Floorplan and scan targets on the placed design
#===========================================================================

# openroad -exit scripts/check_floorplan.tcl, from the project's root.
# PLACED_DEF and FLOORPLAN_DEF name other layouts than the build's.

source flow/settings.tcl

set floorplan_def $build_dir/2_floorplan.def
set placed_def    $build_dir/4_place.def
if {[info exists ::env(FLOORPLAN_DEF)]} { set floorplan_def $::env(FLOORPLAN_DEF) }
if {[info exists ::env(PLACED_DEF)]}    { set placed_def    $::env(PLACED_DEF) }

set failures 0
proc judge {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

proc read_layout {def} {
    read_lef $::kit_tech_lef
    foreach lef [concat $::kit_cell_lefs [macro_lefs]] { read_lef $lef }
    read_def $def
    set ::block [ord::get_db_block]
    set ::dbu   [$::block getDbUnitsPerMicron]
}
proc um {value} { expr {$value / double($::dbu)} }
proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }
}

#---------------------------------------------------------------------------
# Settings
#---------------------------------------------------------------------------

judge [expr {abs($floorplan_die_width / $floorplan_die_height - 1.5) < 0.001}] \
    "outline setting $floorplan_die_width x $floorplan_die_height um, 3:2 with the long side horizontal"
judge [expr {$floorplan_bank_channel >= 14.0}] "bank channel setting $floorplan_bank_channel um"
judge [expr {$floorplan_tap_reach <= 30.0 && $floorplan_tap_distance <= $floorplan_tap_reach}] \
    "tap distance setting $floorplan_tap_distance um within $floorplan_tap_reach um"
judge [expr {$route_min_layer eq "M2" && $route_max_layer eq "M7"}] \
    "signal layers $route_min_layer to $route_max_layer"
judge [expr {$place_core_chains == 16 && $place_register_chain == 16}] \
    "chains: $place_core_chains on clk, number $place_register_chain on reg_clk"

#---------------------------------------------------------------------------
# Outline
#---------------------------------------------------------------------------

read_layout $placed_def
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set die_width  [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
judge [expr {abs($die_width - $floorplan_die_width) < 1e-6 && abs($die_height - $floorplan_die_height) < 1e-6}] \
    [format "die %.3f x %.3f um, as set" $die_width $die_height]

# Starting utilization: the netlist's cells and macros in the floorplan's
# DEF, taps aside, over the core. It follows the netlist under the fixed
# outline and is reported, not judged.
set area 0.0
set stream [open $floorplan_def]
set inside 0
while {[gets $stream line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$inside && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {[$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $stream
set utilization [expr {$area / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
puts [format "     cells and macros at the floorplan: %.1f%% of the core" [expr {100 * $utilization}]]

#---------------------------------------------------------------------------
# Macros
#---------------------------------------------------------------------------

# The side of a macro that its pins face, from where its signal pins lie
proc pin_side {inst} {
    lassign [box_um [$inst getBBox]] lx ly ux uy
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lassign [box_um [$iterm getBBox]] plx ply pux puy
        lappend xs [expr {($plx + $pux) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    expr {$mean - $lx < $ux - $mean ? "west" : "east"}
}

set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set inst } else continue
}]
set banks {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [box_um [$inst getBBox]] lx ly ux uy
    set inside [expr {$lx >= $core_lx && $ly >= $core_ly && $ux <= $core_ux && $uy <= $core_uy}]
    set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    judge [expr {$inside && $fixed}] "macro $name inside the core and fixed"
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_um [$other getBBox]] olx oly oux ouy
        if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
            judge 0 "macro $name overlaps [$other getName]"
        }
    }
    set side [pin_side $inst]
    switch $master {
        fakeram_256x128 {
            judge [expr {abs($lx - $core_lx) < 1e-6 && $side eq "east"}] \
                "descriptor table $name at the west edge, pins facing $side"
        }
        fakeram7_64x256 {
            judge [expr {abs($ux - $core_ux) < 1e-6 && $side eq "west"}] \
                "reply queue $name at the east edge, pins facing $side"
        }
        fakeram_256x64 {
            lappend banks [list $lx $ux $ly $side $name]
        }
    }
}

# Banks in a row on the south edge: pairs face each other across a
# channel, and the pairs stand back to back
set banks [lsort -real -index 0 $banks]
judge [expr {[llength $banks] == 8}] "argument banks: [llength $banks]"
foreach {west east} $banks {
    lassign $west west_lx west_ux west_ly west_side west_name
    lassign $east east_lx east_ux east_ly east_side east_name
    set channel [expr {$east_lx - $west_ux}]
    judge [expr {$west_side eq "east" && $east_side eq "west" && $channel >= $floorplan_bank_channel - 1e-6
                 && abs($west_ly - $core_ly) < 1e-6 && abs($east_ly - $core_ly) < 1e-6}] \
        [format "banks %s (pins %s) and %s (pins %s) face a %.2f um channel on the south edge" \
            $west_name $west_side $east_name $east_side $channel]
}

#---------------------------------------------------------------------------
# Halos
#---------------------------------------------------------------------------

set halo    $floorplan_macro_halo
set crowded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] lx ly ux uy
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] mlx mly mux muy
        if {$lx < $mux + $halo - 1e-6 && $mlx - $halo + 1e-6 < $ux
            && $ly < $muy + $halo - 1e-6 && $mly - $halo + 1e-6 < $uy} {
            incr crowded
            if {$crowded <= 5} { puts "     [$inst getName] within $halo um of [$macro getName]" }
        }
    }
}
judge [expr {$crowded == 0}] "cells within the $halo um macro halos: $crowded"

#---------------------------------------------------------------------------
# Reserved M7 tracks
#---------------------------------------------------------------------------

set m7 [[ord::get_db_tech] findLayer $reserved_m7_layer]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lassign [box_um $box] lx ly ux uy
    if {$ly <= $die_ly + 1e-6 && $uy >= $die_uy - 1e-6} {
        dict set blocked [expr {round(($lx + $ux) * $dbu / 2)}] [expr {$ux - $lx}]
    }
}
set missing 0
set tracks  0
set half    [expr {$reserved_m7_width / 2}]
for {set x $reserved_m7_first} {$x < $die_ux} {set x [expr {$x + $reserved_m7_pitch}]} {
    incr tracks
    set centre [expr {round(max($x, $half) * $dbu)}]
    if {![dict exists $blocked $centre]} {
        set centre [expr {round(($x - $half + min($die_ux, $x + $half)) * $dbu / 2)}]
    }
    if {![dict exists $blocked $centre]
        || abs([dict get $blocked $centre] - min($reserved_m7_width, $die_ux - $x + $half)) > 1e-6} {
        incr missing
        if {$missing <= 5} { puts [format "     no %.3f um blockage at x = %.3f um" $reserved_m7_width $x] }
    }
}
judge [expr {$missing == 0}] "M7 blockages over the whole die height on $tracks reserved tracks, $missing missing"

# No supply wire on a reserved track, and none wider than one wire on M7
set trespass 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m7} continue
            lassign [box_um $sbox] lx ly ux uy
            set k [expr {round((($lx + $ux) / 2 - $reserved_m7_first) / $reserved_m7_pitch)}]
            set track [expr {$reserved_m7_first + $k * $reserved_m7_pitch}]
            if {$ux - $lx > $reserved_m7_width + 1e-6
                || ($lx < $track + $half + $reserved_m7_width - 1e-6 && $track - $half - $reserved_m7_width + 1e-6 < $ux)} {
                incr trespass
            }
        }
    }
}
judge [expr {$trespass == 0}] "M7 supply straps wider than one wire or off the free tracks: $trespass"

#---------------------------------------------------------------------------
# Pins
#---------------------------------------------------------------------------

proc wanted_edge {name} {
    switch -glob $name {
        rx_*     { return {left M6} }
        reply_*  { return {right M6} }
        ac_*     -
        host_*   { return {top M5} }
        default  { return {bottom M5} }
    }
}
set astray 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [wanted_edge $name] edge layer
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] lx ly ux uy
            set on [switch $edge {
                left   { expr {$lx <= $die_lx + 1e-6} }
                right  { expr {$ux >= $die_ux - 1e-6} }
                top    { expr {$uy >= $die_uy - 1e-6} }
                bottom { expr {$ly <= $die_ly + 1e-6} }
            }]
            if {!$on || [[$box getTechLayer] getName] ne $layer} {
                incr astray
                if {$astray <= 5} { puts "     $name not on the $edge edge on $layer" }
            }
        }
    }
}
judge [expr {$astray == 0}] "signal pins off their edge or layer: $astray"

#---------------------------------------------------------------------------
# Taps
#---------------------------------------------------------------------------

# Taps share each well with the row on that side, so a row's two wells
# count the taps of the row itself and of its neighbour below or above.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    lassign [box_um [$inst getBBox]] lx ly ux uy
    dict lappend taps [format %.3f $ly] [expr {($lx + $ux) / 2}]
}
proc taps_at {y} {
    set key [format %.3f $y]
    expr {[dict exists $::taps $key] ? [dict get $::taps $key] : {}}
}
proc farthest {lx ux xs} {
    set xs [lsort -real [lmap x $xs { if {$x >= $lx - 30 && $x <= $ux + 30} { set x } else continue }]]
    if {![llength $xs]} { return 1e9 }
    set far [expr {max([lindex $xs 0] - $lx, $ux - [lindex $xs end], 0)}]
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        set far [expr {max($far, ($b - $a) / 2)}]
    }
    return $far
}
set worst 0.0
set worst_channel 0.0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] lx ly ux uy
    set height [expr {$uy - $ly}]
    set here [taps_at $ly]
    set far [expr {max([farthest $lx $ux [concat $here [taps_at [expr {$ly - $height}]]]],
                       [farthest $lx $ux [concat $here [taps_at $uy]]])}]
    set worst [expr {max($worst, $far)}]
    if {$ux - $lx < $floorplan_bank_channel} {
        set worst_channel [expr {max($worst_channel, $far)}]
    }
}
judge [expr {$worst <= $floorplan_tap_reach}] [format "farthest reach to a tap %.2f um" $worst]
judge [expr {$worst_channel <= $floorplan_tap_reach}] \
    [format "farthest reach to a tap in rows under %.0f um: %.2f um" $floorplan_bank_channel $worst_channel]

#---------------------------------------------------------------------------
# Scan chains
#---------------------------------------------------------------------------

# The clock port behind a cell's clock pin, through clock gates and buffers
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 64} {incr level} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The cell whose D a foreign domain or a reset pin drives, through buffers
# and inverters at most: a synchronizer's first stage
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {rst_n reg_rst_n}} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set source [$driver getInst]
        if {[string match SDF* [[$source getMaster] getName]]} {
            return [expr {[clock_source $source] ne $domain}]
        }
        set inputs [lmap iterm [$source getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $inputs] != 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

set scan_cells 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_cells }
}
# The next scan input or scan output behind a net, through the buffers and
# inverters that repair puts on a cell's output
proc next_in_chain {net} {
    set queue [list $net]
    set seen  {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} { return [list port [$port getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list cell $cell] }
            if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                lappend queue [[$cell findITerm Y] getNet]
            }
        }
    }
    return {}
}

set chained 0
set lengths {}
for {set index 0} {$index <= $place_register_chain} {incr index} {
    set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set end   ""
    while {$net ne "NULL" && [llength $chain] <= $scan_cells} {
        lassign [next_in_chain $net] kind found
        if {$kind ne "cell"} {
            if {$kind eq "port"} { set end $found }
            break
        }
        lappend chain $found
        set net [[$found findITerm QN] getNet]
    }
    set domain  [expr {$index == $place_register_chain ? "reg_clk" : "clk"}]
    set foreign [llength [lmap inst $chain { if {[clock_source $inst] ne $domain} { set inst } else continue }]]
    set last_first [expr {[llength $chain] && [first_stage [lindex $chain end] $domain]}]
    judge [expr {$end eq "scan_out\[$index\]" && $foreign == 0 && !$last_first}] \
        [format "chain %2d: %5d cells on %s, %d of another clock, ends at %s%s" $index [llength $chain] \
            $domain $foreign [expr {$end eq "" ? "nothing" : $end}] \
            [expr {$last_first ? " on a first stage" : ""}]]
    incr chained [llength $chain]
    if {$index != $place_register_chain} { lappend lengths [llength $chain] }
}
judge [expr {$chained == $scan_cells}] "scan cells on the chains: $chained of $scan_cells"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
judge [expr {$longest - $shortest <= 1}] "clk chains from $shortest to $longest cells"

#---------------------------------------------------------------------------
# Verdict
#---------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
