#===========================================================================
# check_spares.tcl
# Spare groups and revision pairs of a layout
#===========================================================================

# SPARES_DB names another database than the build's placed one

source flow/settings.tcl
source flow/spares.tcl

set database $build_dir/4_place.odb
if {[info exists ::env(SPARES_DB)]} { set database $::env(SPARES_DB) }

set failures 0
proc judge {item ok text {offenders {}}} {
    set line [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {[llength $offenders]} { append line "; first: [join [lrange $offenders 0 4] {, }]" }
    puts $line
    if {!$ok} { incr ::failures }
}

# An item that stops on an error fails with that error
proc item {name body} {
    if {[catch { uplevel #0 $body } message]} {
        judge $name 0 "stopped: [lindex [split $message \n] 0]"
    }
}

proc verdict {} {
    if {$::failures} {
        puts "check_spares: $::failures failed"
        exit 1
    }
    puts "check_spares: all passed"
}

if {![file readable $database]} {
    judge "database" 0 "no file $database"
    verdict
}
if {[catch { read_db $database } message]} {
    judge "database" 0 "$database not read: $message"
    verdict
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }
}

#---------------------------------------------------------------------------
# Plan and groups
#---------------------------------------------------------------------------

# Cell name to master
set mix {}
foreach row $spare_group_cells {
    foreach {name master} $row { dict set mix $name $master }
}

set plan {}
item "spare plan" {
    foreach entry [spare_plan] {
        dict set plan [lindex $entry 0] [lrange $entry 1 3]
    }
}

set groups {}
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[regexp {^spare_(0|[1-9][0-9]*)_(.+)$} $name -> group cell]} {
        dict set groups $group $cell $inst
    } else {
        lappend strays $name
    }
}

proc complete {group} {
    if {![dict exists $::groups $group]} { return 0 }
    set cells [dict get $::groups $group]
    if {[dict size $cells] != [dict size $::mix]} { return 0 }
    dict for {cell master} $::mix {
        if {![dict exists $cells $cell]} { return 0 }
        if {[[[dict get $cells $cell] getMaster] getName] ne $master} { return 0 }
    }
    return 1
}

proc group_box {group} {
    set boxes [lmap inst [dict values [dict get $::groups $group]] { box_um [$inst getBBox] }]
    list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
         [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
         [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
         [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
}

proc group_centre {group} {
    lassign [group_box $group] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc cell {group name} {
    if {![dict exists $::groups $group $name]} { return "" }
    dict get $::groups $group $name
}

#---------------------------------------------------------------------------
# Count and mix
#---------------------------------------------------------------------------

# Groups on this floorplan, as specified
set specified_groups 63

item "spare count and mix" {
    set offenders {}
    set cells 0
    foreach group [lsort -integer [dict keys $groups]] {
        set found [dict get $groups $group]
        incr cells [dict size $found]
        dict for {name master} $mix {
            if {![dict exists $found $name]} {
                lappend offenders "spare_${group}_$name missing"
            } elseif {[set actual [[[dict get $found $name] getMaster] getName]] ne $master} {
                lappend offenders "spare_${group}_$name is $actual"
            }
        }
        foreach name [dict keys $found] {
            if {![dict exists $mix $name]} { lappend offenders "spare_${group}_$name not in the mix" }
        }
    }
    foreach name $strays { lappend offenders "$name of no group" }
    set wanted [expr {[dict size $plan] * [dict size $mix]}]
    judge "spare count and mix" [expr {![llength $offenders] && [dict size $groups] == [dict size $plan]
                                       && [dict size $plan] == $specified_groups && $cells == $wanted}] \
        "[dict size $groups] groups of [dict size $plan] planned ($specified_groups specified),\
         $cells cells of $wanted, [llength $offenders] off the mix of [dict size $mix]" $offenders
}

#---------------------------------------------------------------------------
# Groups as planned
#---------------------------------------------------------------------------

set shift_limit 6.0

item "spare groups as planned" {
    set offenders {}
    set worst     0.0
    set worst_at  none
    set good      0
    foreach group [lsort -integer [dict keys $plan]] {
        lassign [dict get $plan $group] x y channel
        if {![complete $group]} {
            lappend offenders "group $group incomplete"
            continue
        }
        set loose [lmap inst [dict values [dict get $groups $group]] {
            if {[$inst getPlacementStatus] in {FIRM LOCKED}} continue
            $inst getName
        }]
        set levels [lsort -unique -integer [lmap inst [dict values [dict get $groups $group]] { [$inst getBBox] yMin }]]
        set height [[[dict get $groups $group sdfh_0] getBBox] getDY]
        set paired [expr {[llength $levels] == 2 && [lindex $levels 1] - [lindex $levels 0] == $height}]
        lassign [group_centre $group] centre_x centre_y
        set shift [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$shift > $worst} {
            set worst    $shift
            set worst_at "group $group"
        }
        if {[llength $loose]} {
            lappend offenders "[lindex $loose 0] [[[$block findInst [lindex $loose 0]] getPlacementStatus]] not fixed"
        } elseif {!$paired} {
            lappend offenders "group $group in [llength $levels] rows, not two adjacent ones"
        } elseif {$shift > $shift_limit} {
            lappend offenders [format "group %d %.2f um from its point" $group $shift]
        } else {
            incr good
        }
    }
    foreach group [lsort -integer [dict keys $groups]] {
        if {![dict exists $plan $group]} { lappend offenders "group $group not planned" }
    }
    foreach name $strays { lappend offenders "$name not planned" }
    judge "spare groups as planned" [expr {![llength $offenders] && [dict size $plan] > 0}] \
        [format "%d of %d planned groups complete, fixed, in two adjacent rows and within %.0f um of their points, worst %.2f um (%s)" \
            $good [dict size $plan] $shift_limit $worst $worst_at] $offenders
}

#---------------------------------------------------------------------------
# Reach
#---------------------------------------------------------------------------

# The distance from a site to a group is the farthest pair of corners,
# site and cell. Along a row it is h + |x - m| in the site's left edge x,
# so the nearest group at each x is a lower envelope of such shapes. The
# envelope is scanned by its pieces between the sorted m, and only the
# sites at each piece's peak are weighed.
set reach_limit 25.0

proc reach_shapes {extents site y0 y1} {
    set shapes {}
    foreach extent $extents {
        lassign $extent group sum_low sum_high difference_low difference_high
        set rise [expr {max($site + $y1 - $sum_low, $site - $y0 - $difference_low)}]
        set fall [expr {max($sum_high - $y0, $difference_high + $y1)}]
        lappend shapes [list [expr {($fall - $rise) / 2}] [expr {($fall + $rise) / 2}] $group]
    }
    lsort -real -index 0 $shapes
}

item "spare reach" {
    set extents {}
    foreach group [dict keys $groups] {
        if {![complete $group]} continue
        set sum_low         1e9
        set sum_high        -1e9
        set difference_low  1e9
        set difference_high -1e9
        foreach inst [dict values [dict get $groups $group]] {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set sum_low         [expr {min($sum_low, $x0 + $y0)}]
            set sum_high        [expr {max($sum_high, $x1 + $y1)}]
            set difference_low  [expr {min($difference_low, $x0 - $y1)}]
            set difference_high [expr {max($difference_high, $x1 - $y0)}]
        }
        lappend extents [list $group $sum_low $sum_high $difference_low $difference_high]
    }
    if {![llength $extents]} { error "no complete group" }

    set far   1e9
    set worst -1.0
    set sites 0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] x0 y0 x1 y1
        set site  [um [[$row getSite] getWidth]]
        set count [$row getSiteCount]
        incr sites $count
        set shapes [reach_shapes $extents $site $y0 $y1]
        set size   [llength $shapes]

        # Best h - m on the left of each piece, best h + m on its right
        set left [list $far]
        foreach shape $shapes {
            lassign $shape m h
            lappend left [expr {min([lindex $left end], $h - $m)}]
        }
        set right [list $far]
        foreach shape [lreverse $shapes] {
            lassign $shape m h
            lappend right [expr {min([lindex $right end], $h + $m)}]
        }
        set right [lreverse $right]

        for {set piece 0} {$piece <= $size} {incr piece} {
            set from [expr {$piece == 0 ? -$far : [lindex $shapes [expr {$piece - 1}] 0]}]
            set to   [expr {$piece == $size ? $far : [lindex $shapes $piece 0]}]
            set low  [expr {max(0, int(ceil(($from - $x0) / $site - 1e-9)))}]
            set high [expr {min($count - 1, int(floor(($to - $x0) / $site + 1e-9)))}]
            if {$low > $high} continue
            set rising  [lindex $left $piece]
            set falling [lindex $right $piece]
            if {$rising >= $far} {
                set candidates [list $low]
            } elseif {$falling >= $far} {
                set candidates [list $high]
            } else {
                set peak [expr {(($falling - $rising) / 2 - $x0) / $site}]
                set candidates [list [expr {int(floor($peak))}] [expr {int(ceil($peak))}]]
            }
            foreach index $candidates {
                set index [expr {min($high, max($low, $index))}]
                set x [expr {$x0 + $index * $site}]
                set distance [expr {min($x + $rising, $falling - $x)}]
                if {$distance > $worst} {
                    set worst    $distance
                    set worst_at [list $x $y0 $site $y1]
                }
            }
        }
    }

    # Nearest group of the worst site, by brute force
    lassign $worst_at x y0 site y1
    set nearest [lindex [lsort -real -index 1 [lmap shape [reach_shapes $extents $site $y0 $y1] {
        lassign $shape m h group
        list $group [expr {$h + abs($x - $m)}]
    }]] 0]
    judge "spare reach" [expr {$worst <= $reach_limit}] \
        [format "worst of %d sites %.2f um (limit %.0f um), at the site %.3f %.3f um, nearest group %d of %d complete" \
            $sites $worst $reach_limit $x $y0 [lindex $nearest 0] [llength $extents]]
}

#---------------------------------------------------------------------------
# Regions
#---------------------------------------------------------------------------

# Region boxes, from the floorplan and the pins:
#   channel  a bank channel, over the height of the bank row
#   north    the x-span of the north pins, down from the core top
#   west     the y-span of the rx_* pins, from the first row east of the
#            west macros to a depth into the core from its west edge
#   east     the y-span of the reply_* pins, west from the reply queue's halo
set north_depth 30.0
set west_depth  45.0
set east_depth  35.0

proc pin_rows {pattern} {
    set low  1e9
    set high -1e9
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
        set low  [expr {min($low, $y0)}]
        set high [expr {max($high, $y1)}]
    }
    if {$low > $high} { error "no pin matches $pattern" }
    list $low $high
}

item "spare regions" {
    set floor [spare_floor]
    set halo  $floorplan_macro_halo
    lassign [dict get $floor core] core_x0 core_y0 core_x1 core_y1
    lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    set regions {}

    set index 0
    foreach channel [dict get $floor channels] {
        lassign $channel left right
        lappend regions "channel $index" [list $left $core_y0 $right [dict get $floor bank_top]]
        incr index
    }

    set north_low 1e9
    set north_high -1e9
    foreach bterm [$block getBTerms] {
        lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
        if {$y1 < $die_y1 - 1e-6} continue
        set north_low  [expr {min($north_low, $x0)}]
        set north_high [expr {max($north_high, $x1)}]
    }
    if {$north_low > $north_high} { error "no pin on the north edge" }
    lappend regions north [list $north_low [expr {$core_y1 - $north_depth}] $north_high $core_y1]

    set west_macros 0
    set west_edge   $core_x0
    set east_macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {abs($x0 - $core_x0) < 1e-6} {
            incr west_macros
            set west_edge [expr {max($west_edge, $x1 + $halo)}]
        }
        if {abs($x1 - $core_x1) < 1e-6} { lappend east_macros [$inst getName] $x0 }
    }
    if {!$west_macros} { error "no macro on the west edge" }
    set first_row 1e9
    foreach row [$block getRows] {
        set x [um [[$row getBBox] xMin]]
        if {$x >= $west_edge - 1e-6} { set first_row [expr {min($first_row, $x)}] }
    }
    lassign [pin_rows rx_*] west_y0 west_y1
    lappend regions west [list $first_row $west_y0 [expr {$core_x0 + $west_depth}] $west_y1]

    if {[llength $east_macros] != 2} { error "[expr {[llength $east_macros] / 2}] macros on the east edge, not the reply queue alone" }
    set queue_halo [expr {[lindex $east_macros 1] - $halo}]
    lassign [pin_rows reply_*] east_y0 east_y1
    lappend regions east [list [expr {$queue_halo - $east_depth}] $east_y0 $queue_halo $east_y1]

    set centres {}
    foreach group [lsort -integer [dict keys $groups]] {
        if {[complete $group]} { lappend centres $group [group_centre $group] }
    }
    set empty {}
    foreach {name box} $regions {
        lassign $box x0 y0 x1 y1
        set inside {}
        foreach {group centre} $centres {
            lassign $centre x y
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend inside $group }
        }
        puts [format "     region %-9s x %7.2f to %7.2f, y %7.2f to %7.2f um, groups %s" \
            $name $x0 $x1 $y0 $y1 [expr {[llength $inside] ? [join $inside] : "none"}]]
        if {![llength $inside]} { lappend empty "$name empty" }
    }
    set count [expr {[llength $regions] / 2}]
    judge "spare regions" [expr {![llength $empty] && $count == 7}] \
        "[expr {$count - [llength $empty]}] of $count regions hold a complete group" $empty
}

#---------------------------------------------------------------------------
# Gates
#---------------------------------------------------------------------------

proc gate_names {} {
    lmap name [dict keys $::mix] { if {[regexp {^(sdfh|tielo|tiehi)_} $name]} continue else { set name } }
}

proc driver {net} {
    if {$net eq "NULL"} { return "" }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} { return "" }
    $iterm getInst
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

item "spare gate inputs" {
    set offenders {}
    set pins 0
    foreach group [lsort -integer [dict keys $groups]] {
        foreach name [gate_names] {
            set inst [cell $group $name]
            if {$inst eq ""} continue
            set tie [expr {$name in $spare_high_ties ? "tiehi_0" : "tielo_0"}]
            set wanted [cell $group $tie]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                incr pins
                set source [driver [$iterm getNet]]
                if {$wanted eq "" || $source ne $wanted} {
                    lappend offenders "[pin_name $iterm] not on spare_${group}_$tie"
                }
            }
        }
    }
    judge "spare gate inputs" [expr {![llength $offenders] && $pins > 0}] \
        "$pins inputs, [llength $offenders] not on their own group's tie" $offenders
}

item "spare gate outputs" {
    set offenders {}
    set pins 0
    foreach group [lsort -integer [dict keys $groups]] {
        foreach name [gate_names] {
            set inst [cell $group $name]
            if {$inst eq ""} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr pins
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set loads [lmap other [$net getITerms] { if {[$other isInputSignal]} { pin_name $other } else continue }]
                set ports [lmap bterm [$net getBTerms] { $bterm getName }]
                if {[llength $loads] || [llength $ports]} {
                    lappend offenders "[pin_name $iterm] drives [lindex [concat $loads $ports] 0]"
                }
            }
        }
    }
    judge "spare gate outputs" [expr {![llength $offenders] && $pins > 0}] \
        "$pins outputs, [llength $offenders] loaded" $offenders
}

#---------------------------------------------------------------------------
# Flip-flops
#---------------------------------------------------------------------------

# Back from a net through the cells that match through: {port inversions
# stop pin}, with stop the first other driver, or undriven
proc trace_back {net through} {
    set inversions 0
    for {set level 0} {$level < 200} {incr level} {
        if {$net eq "NULL"} { return [list "" $inversions undriven ""] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions "" ""] }
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL"} { return [list "" $inversions undriven ""] }
        set inst   [$output getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $through $master]} {
            return [list "" $inversions $inst [[$output getMTerm] getName]]
        }
        if {[string match *INV* $master]} { incr inversions }
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $inputs] != 1} { return [list "" $inversions $inst [[$output getMTerm] getName]] }
        set net [[lindex $inputs 0] getNet]
    }
    return [list "" $inversions loop ""]
}

# Scan inputs and scan outputs ahead of a net through buffers, inverters
# and hold cells: {ends strays}
proc trace_forward {net} {
    set ends   {}
    set strays {}
    set queue  [list $net]
    set seen   {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend ends [$bterm getName] } else { lappend strays [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                lappend ends [pin_name $iterm]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } else {
                lappend strays [pin_name $iterm]
            }
        }
    }
    list $ends $strays
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    $iterm getNet
}

item "spare flip-flops" {
    set offenders {}
    set faults [dict create data 0 clock 0 enable 0 chain 0]
    set count 0
    foreach group [lsort -integer [dict keys $groups]] {
        set channel [expr {[dict exists $plan $group] ? [lindex [dict get $plan $group] 2] : -1}]
        set clock   [spare_clock $channel]
        set low     [cell $group tielo_0]
        foreach name [dict keys [dict get $groups $group]] {
            if {![string match sdfh_* $name]} continue
            set inst [cell $group $name]
            set full [$inst getName]
            incr count

            if {$low eq "" || [driver [pin_net $inst D]] ne $low} {
                dict incr faults data
                lappend offenders "$full D not on spare_${group}_tielo_0"
            }

            lassign [trace_back [pin_net $inst CLK] {^(BUF|INV|CKINV)}] port inversions stop
            if {$port ne $clock || $inversions % 2} {
                dict incr faults clock
                if {$stop ni {"" undriven loop} && [string match ICG* [[$stop getMaster] getName]]} {
                    lappend offenders "$full CLK behind the clock gate [$stop getName]"
                } elseif {$port ne ""} {
                    lappend offenders "$full CLK on $port with $inversions inversions, not $clock"
                } else {
                    lappend offenders "$full CLK [expr {$stop in {undriven loop} ? $stop : "driven by [$stop getName]"}], not on $clock"
                }
            }

            lassign [trace_back [pin_net $inst SE] {^(BUF|INV|HB)}] port inversions stop
            if {$port ne $place_scan_enable || $inversions % 2} {
                dict incr faults enable
                lappend offenders "$full SE not on $place_scan_enable"
            }

            lassign [trace_back [pin_net $inst SI] {^(BUF|INV|CKINV|HB)}] port inversions stop pin
            set fed [expr {[string match scan_in* $port] || ($stop ni {"" undriven loop}
                           && [string match SDF* [[$stop getMaster] getName]] && $pin eq "QN")}]
            set qn [pin_net $inst QN]
            lassign [expr {$qn eq "NULL" ? {{} {}} : [trace_forward $qn]}] ends strays
            # Spares close their chain: the next scan input is a spare's or
            # the scan output
            set next  [lindex $ends 0]
            set tail  [expr {[string match scan_out* $next] || [string match spare_*/SI $next]}]
            if {!$fed || [llength $ends] != 1 || [llength $strays] || !$tail} {
                dict incr faults chain
                if {!$fed} {
                    lappend offenders "$full SI [expr {$stop eq "undriven" ? "undriven" : "not fed by a scan output"}]"
                } elseif {[llength $strays]} {
                    lappend offenders "$full QN also drives [lindex $strays 0]"
                } elseif {[llength $ends] != 1} {
                    lappend offenders "$full QN reaches [llength $ends] scan inputs or outputs"
                } else {
                    lappend offenders "$full QN feeds the working scan input $next"
                }
            }
        }
    }
    set wanted [expr {2 * [dict size $plan]}]
    judge "spare flip-flops" [expr {![llength $offenders] && $count == $wanted}] \
        [format "%d of %d: D untied %d, off an ungated leaf of their clock %d, off %s %d, off a chain or its end %d" \
            $count $wanted [dict get $faults data] [dict get $faults clock] $place_scan_enable \
            [dict get $faults enable] [dict get $faults chain]] $offenders
}

#---------------------------------------------------------------------------
# Revision pairs
#---------------------------------------------------------------------------

# The ID value stands in the register file's RTL
set revision_source rtl/ame_registers.sv
set revision_bits   8
set revision_reach  10.0

proc centre_um {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

item "revision pairs" {
    set stream [open $revision_source]
    set text [read $stream]
    close $stream
    if {![regexp {localparam\s+logic\s*\[7:0\]\s*REVISION\s*=\s*8'h([0-9A-Fa-f]+)} $text -> digits]} {
        error "no REVISION value in $revision_source"
    }
    set value [expr {"0x$digits"}]

    set offenders {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[regexp {u_revision\.g_bit\\?\[([0-9]+)\\?\]\.g_tie\.u_(high|low)$} [$inst getName] -> bit side]} {
            dict set cells $bit $side $inst
        }
    }
    for {set bit 0} {$bit < $revision_bits} {incr bit} {
        foreach side {high low} {
            if {![dict exists $cells $bit $side]} { lappend offenders "bit $bit has no u_$side" }
        }
    }
    foreach bit [dict keys $cells] {
        if {$bit >= $revision_bits} { lappend offenders "bit $bit beyond the field" }
    }

    set pairs {}
    if {[catch { revision_pairs } result]} {
        lappend offenders $result
    } else {
        set pairs $result
    }
    set good     0
    set farthest 0.0
    foreach pair $pairs {
        lassign $pair key connected other gate
        regexp {g_bit\\?\[([0-9]+)\\?\]} $key -> bit
        regexp {u_(high|low)$} [$connected getName] -> side
        set wanted [expr {($value >> $bit) & 1 ? "high" : "low"}]
        set here {}
        foreach inst [list $connected $other] {
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend here "[$inst getName] not fixed" }
        }
        set box  [$connected getBBox]
        set next [$other getBBox]
        if {[$box yMin] != [$next yMin]} {
            lappend here "bit $bit cells in different rows"
        } elseif {[$box xMax] != [$next xMin] && [$next xMax] != [$box xMin]} {
            lappend here [format "bit %d cells not abutting, %.3f um apart" $bit \
                [um [expr {max([$box xMin], [$next xMin]) - min([$box xMax], [$next xMax])}]]]
        }
        if {$side ne $wanted} {
            lappend here [format "bit %d on u_%s, the value 0x%02X wants u_%s" $bit $side $value $wanted]
        }
        lassign [centre_um $connected] x y
        set net [[lindex [$connected getITerms] [revision_output $connected]] getNet]
        foreach load [revision_loads $net] {
            lassign [centre_um $load] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $revision_reach} {
                lappend here [format "bit %d u_%s %.2f um from %s" $bit $side $distance [$load getName]]
            }
        }
        if {![llength $here]} { incr good }
        lappend offenders {*}$here
    }
    judge "revision pairs" [expr {![llength $offenders] && $good == $revision_bits}] \
        [format "%d of %d bits fixed, abutting, tied to 0x%02X and within %.0f um of their gates, farthest %.2f um" \
            $good $revision_bits $value $revision_reach $farthest] $offenders
}

#---------------------------------------------------------------------------
# Verdict
#---------------------------------------------------------------------------

verdict
