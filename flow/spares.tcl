#===========================================================================
# spares.tcl
# Spare cell grid and group placement
#===========================================================================

# Sourced by the floorplan stage and by the spare checks, after
# flow/settings.tcl, with a database loaded. Lengths are in um.

#---------------------------------------------------------------------------
# Grid rule
#---------------------------------------------------------------------------

proc spare_um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_box {box} {
    list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]
}

# Core, macro boxes with their halo, bank-row top and bank channels
proc spare_floor {} {
    set block [ord::get_db_block]
    set halo  $::floorplan_macro_halo
    set core  [spare_box [$block getCoreArea]]
    set macros {}
    set south  {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
        lappend macros [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        if {abs($y0 - [lindex $core 1]) < 1e-3} {
            lappend south [list $x0 $y0 $x1 $y1]
        }
    }
    set south    [lsort -real -index 0 $south]
    set bank_top [tcl::mathfunc::max {*}[lmap box $south { lindex $box 3 }]]
    set channels {}
    foreach west [lrange $south 0 end-1] east [lrange $south 1 end] {
        set left  [expr {[lindex $west 2] + $halo}]
        set right [expr {[lindex $east 0] - $halo}]
        if {$right > $left} { lappend channels [list $left $right] }
    }
    dict create core $core macros $macros bank_top $bank_top channels $channels
}

proc spare_blocked {floor x y} {
    lassign [dict get $floor core] cx0 cy0 cx1 cy1
    if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} { return 1 }
    foreach box [dict get $floor macros] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Nearest row space outside the blocking macro, by the four sides of its
# halo. A point moved north or south stands clear of the halo by the
# group's two rows, since the rows beside a halo are cut short.
proc spare_free_point {floor x y} {
    set step  0.01
    set clear $::spare_row_clearance
    set best {}
    foreach box [dict get $floor macros] {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        foreach candidate [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y] \
                                [list $x [expr {$y0 - $clear}]] [list $x [expr {$y1 + $clear}]]] {
            lassign $candidate px py
            if {[spare_blocked $floor $px $py]} continue
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $px $py]
            }
        }
    }
    if {$best eq {}} { return {} }
    lrange $best 1 2
}

proc spare_channel {floor x} {
    set index 0
    foreach channel [dict get $floor channels] {
        lassign $channel left right
        if {$x >= $left - 0.02 && $x <= $right + 0.02} { return $index }
        incr index
    }
    return -1
}

# Planned groups: {group x y channel} with the group numbered by its grid
# point, row by row from the south-west corner
proc spare_plan {} {
    set floor [spare_floor]
    lassign [dict get $floor core] cx0 cy0 cx1 cy1
    set pitch_x  [expr {($cx1 - $cx0) / $::spare_columns}]
    set pitch_y  [expr {($cy1 - $cy0) / $::spare_rows}]
    set bank_top [expr {[dict get $floor bank_top] + $::floorplan_macro_halo}]
    set step     0.01

    # Grid points, moved off the macros
    set points {}
    for {set row 0} {$row < $::spare_rows} {incr row} {
        for {set column 0} {$column < $::spare_columns} {incr column} {
            set gx [expr {$cx0 + ($column + 0.5) * $pitch_x}]
            set gy [expr {$cy0 + ($row + 0.5) * $pitch_y}]
            set x $gx
            set y $gy
            if {[spare_blocked $floor $x $y]} {
                set moved [spare_free_point $floor $x $y]
                if {$moved eq {}} continue
                lassign $moved x y
            }
            lappend points [dict create group [expr {$row * $::spare_columns + $column}] row $row \
                gx $gx gy $gy x $x y $y]
        }
    }

    # One group a bank channel and grid row; the others move north of the
    # bank row, at their own grid column where that is free
    set taken {}
    set ranked [lsort -command spare_rank [lmap point $points { spare_with_shift $point }]]
    set points {}
    foreach point $ranked {
        set channel [spare_channel $floor [dict get $point x]]
        if {[dict get $point y] < $bank_top && $channel >= 0} {
            set key [list $channel [dict get $point row]]
            if {[dict exists $taken $key]} {
                set x [dict get $point gx]
                if {[spare_blocked $floor $x [expr {$bank_top + $step}]]} { set x [dict get $point x] }
                dict set point x $x
                dict set point y [expr {$bank_top + $step}]
                set point [spare_with_shift $point]
            } else {
                dict set taken $key 1
            }
        }
        lappend points $point
    }

    # Clashes: the point nearer its own grid point stays
    set kept {}
    foreach point [lsort -command spare_rank $points] {
        set clear 1
        foreach other $kept {
            set distance [expr {hypot([dict get $point x] - [dict get $other x], [dict get $point y] - [dict get $other y])}]
            if {$distance < $::spare_clash} { set clear 0; break }
        }
        if {$clear} { lappend kept $point }
    }

    set plan {}
    foreach point [lsort -integer -command spare_by_group $kept] {
        set channel -1
        if {[dict get $point y] < $bank_top} { set channel [spare_channel $floor [dict get $point x]] }
        lappend plan [list [dict get $point group] [dict get $point x] [dict get $point y] $channel]
    }
    return $plan
}

proc spare_with_shift {point} {
    dict set point shift [expr {abs([dict get $point x] - [dict get $point gx]) + abs([dict get $point y] - [dict get $point gy])}]
    return $point
}

proc spare_rank {a b} {
    set order [expr {[dict get $a shift] < [dict get $b shift] ? -1 : [dict get $a shift] > [dict get $b shift] ? 1 : 0}]
    if {$order != 0 && abs([dict get $a shift] - [dict get $b shift]) > 1e-6} { return $order }
    expr {[dict get $a group] - [dict get $b group]}
}

proc spare_by_group {a b} {
    expr {[dict get $a group] - [dict get $b group]}
}

# Clock of a planned group
proc spare_clock {channel} {
    expr {$channel == $::spare_register_channel ? "reg_clk" : "clk"}
}

#---------------------------------------------------------------------------
# Group placement
#---------------------------------------------------------------------------

# Start of the run of width units in the row pieces at level y, clear of
# fixed cells, that lies nearest x, and the row's orientation; {} where
# none fits
proc spare_fit {y width x} {
    set block [ord::get_db_block]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y} continue
        set site [[$row getSite] getWidth]
        set taken {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
            set cell [$inst getBBox]
            if {[$cell yMin] <= $y && [$cell yMax] > $y && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
                lappend taken [list [$cell xMin] [$cell xMax]]
            }
        }
        set start [$box xMin]
        foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
            lassign $span from to
            if {$from - $start >= $width} {
                set ideal [expr {$x - $width / 2}]
                set ideal [expr {min(max($ideal, $start), $from - $width)}]
                set ideal [expr {[$box xMin] + (($ideal - [$box xMin] + $site - 1) / $site) * $site}]
                if {$ideal + $width <= $from} {
                    set distance [expr {abs($ideal + $width / 2 - $x)}]
                    if {$best eq {} || $distance < [lindex $best 0]} {
                        set best [list $distance $ideal [$row getOrient]]
                    }
                }
            }
            set start [expr {max($start, $to)}]
        }
    }
    if {$best eq {}} { return {} }
    lrange $best 1 2
}

# Creates, ties, clocks and fixes one group around x y, two rows high
proc spare_place_group {group x y clock} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set base   [[$block getCoreArea] yMin]
    set level  [expr {$base + (round($y * $dbu) - $base) / $height * $height}]

    set low  [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    set clock_net  [[$block findBTerm $clock] getNet]
    set enable_net [[$block findBTerm $::place_scan_enable] getNet]

    set halves [list [lmap pair $::spare_group_cells { lrange $pair 0 1 }] \
                     [lmap pair $::spare_group_cells { lrange $pair 2 3 }]]
    set levels [list $level [expr {$level + $height}] [expr {$level - $height}]]
    set used   {}
    foreach half $halves {
        set width 0
        foreach pair $half {
            incr width [[$db findMaster [lindex $pair 1]] getWidth]
        }
        set spot {}
        foreach row_y $levels {
            if {$row_y in $used} continue
            set spot [spare_fit $row_y $width [expr {round($x * $dbu)}]]
            if {$spot ne {}} { lappend used $row_y; break }
        }
        if {$spot eq {}} {
            error "spares: no row room for group $group at $x $y"
        }
        lassign $spot left orient
        set offset [expr {abs(($left + $width / 2) / double($dbu) - $x) + abs([lindex $used end] / double($dbu) - $y)}]
        if {$offset > $::spare_max_offset} {
            error [format "spares: group %d lands %.2f um from its point %.2f %.2f" $group $offset $x $y]
        }
        foreach pair $half {
            lassign $pair name master_name
            set master [$db findMaster $master_name]
            set inst   [odb::dbInst_create $block $master spare_${group}_$name]
            $inst setOrient $orient
            $inst setLocation $left [lindex $used end]
            $inst setPlacementStatus FIRM
            incr left [$master getWidth]
            switch -glob -- $name {
                tielo_* { [$inst findITerm L] connect $low }
                tiehi_* { [$inst findITerm H] connect $high }
                sdfh_* {
                    [$inst findITerm D]   connect $low
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SE]  connect $enable_net
                }
                default {
                    set tie [expr {$name in $::spare_high_ties ? $high : $low}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $tie }
                    }
                }
            }
            if {![string match sdfh_* $name]} { $inst setDoNotTouch 1 }
        }
    }
    $low  setDoNotTouch 1
    $high setDoNotTouch 1
}

#---------------------------------------------------------------------------
# Revision pairs
#---------------------------------------------------------------------------

# Tie-cell pairs of the ID register's revision field: {key connected other
# gate} for each bit, the gate being the first load of the connected cell
proc revision_pairs {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(.*u_revision\..*)\.u_(high|low)$} $name -> key side]} continue
        dict set cells $key $side $inst
    }
    set pairs {}
    foreach key [lsort -dictionary [dict keys $cells]] {
        if {[dict size [dict get $cells $key]] != 2} {
            error "revision: $key has [dict size [dict get $cells $key]] tie cells, not 2"
        }
        set connected {}
        foreach side {high low} {
            set inst [dict get $cells $key $side]
            set net  [[lindex [$inst getITerms] [revision_output $inst]] getNet]
            if {$net ne "NULL" && [llength [revision_loads $net]]} {
                lappend connected $inst
            } else {
                set other $inst
            }
        }
        if {[llength $connected] != 1} {
            error "revision: $key has [llength $connected] connected tie cells, not 1"
        }
        set connected [lindex $connected 0]
        set net  [[lindex [$connected getITerms] [revision_output $connected]] getNet]
        set gate [lindex [lsort -command revision_by_name [revision_loads $net]] 0]
        lappend pairs [list $key $connected $other $gate]
    }
    return $pairs
}

proc revision_output {inst} {
    set index 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $index }
        incr index
    }
    error "revision: [$inst getName] has no output"
}

proc revision_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }
}

proc revision_by_name {a b} {
    string compare [$a getName] [$b getName]
}

# Both cells of a pair in adjacent sites beside the gate, the connected one
# nearer it, fixed before legalization
proc spare_place_revision {} {
    set block  [ord::get_db_block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set base   [[$block getCoreArea] yMin]
    foreach pair [revision_pairs] {
        lassign $pair key connected other gate
        lassign [$gate getLocation] gate_x gate_y
        set level [expr {$base + max(0, ($gate_y - $base + $height / 2) / $height) * $height}]
        set width [expr {[[$connected getMaster] getWidth] + [[$other getMaster] getWidth]}]
        set spot  {}
        foreach row_y [list $level [expr {$level + $height}] [expr {$level - $height}]] {
            set spot [spare_fit $row_y $width [expr {$gate_x - $width / 2}]]
            if {$spot ne {}} break
        }
        if {$spot eq {}} {
            error "revision: no row room beside [$gate getName] for $key"
        }
        lassign $spot left orient
        foreach inst [list $other $connected] {
            $inst setOrient $orient
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            incr left [[$inst getMaster] getWidth]
        }
        puts [format "Revision pair %s: %s beside %s" $key [[$connected getMaster] getName] [$gate getName]]
    }
}
