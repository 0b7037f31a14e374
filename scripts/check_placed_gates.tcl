#===========================================================================
# check_placed_gates.tcl
# Macro clock gates and pin buffers beside their macros
#===========================================================================

# LAYOUT_DEF names a layout after the clock tree, the final one by default.

source flow/settings.tcl
source flow/settings_backend.tcl

set layout_def $build_dir/8_final.def
if {[info exists ::env(LAYOUT_DEF)]} { set layout_def $::env(LAYOUT_DEF) }

#---------------------------------------------------------------------------
# Macros and tolerances
#---------------------------------------------------------------------------

set macro_wrappers {
    u_arg_store.g_bank[0].u_bank u_arg_store.g_bank[1].u_bank
    u_arg_store.g_bank[2].u_bank u_arg_store.g_bank[3].u_bank
    u_arg_store.g_bank[4].u_bank u_arg_store.g_bank[5].u_bank
    u_arg_store.g_bank[6].u_bank u_arg_store.g_bank[7].u_bank
    u_desc_table.u_table u_reply_gen.u_queue
}
set macro_clock_pin clk

# The tree stage sets each gate halfway between its tap's origin and the
# macro's clock pin, and each pin buffer on the pin. Neither spot need lie
# in a row, because a midpoint can fall on a macro and the rows stop one
# halo short of every macro, so the planned place is the row spot nearest
# to it. The legalizer then moves the cell off any cell that stands there,
# and ten rows (2.7 um) are allowed for that. A buffer's planned place is
# one halo from its pin, so the buffer may lie the halo and that
# allowance from the pin.
set row_height      0.27
set legal_allowance [expr {10 * $row_height}]
set buffer_reach    [expr {$floorplan_macro_halo + $legal_allowance}]

#---------------------------------------------------------------------------
# Layout
#---------------------------------------------------------------------------

set failures 0
proc judge {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

if {![file exists $layout_def]} {
    puts "FAIL no layout at $layout_def"
    puts "check_placed_gates: 1 failed"
    exit 1
}
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [macro_lefs]] { read_lef $lef }
read_def $layout_def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    expr {hypot($x1 - $x0, $y1 - $y0)}
}

# Nearest point of a box to a point
proc box_distance {box point} {
    lassign $point x y
    set nx [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set ny [expr {min(max($y, [$box yMin]), [$box yMax])}]
    distance $point [list $nx $ny]
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Row spot nearest to a point, for a cell of the given width
proc row_spot {point width} {
    lassign $point x y
    set best {}
    set best_distance 1e18
    foreach row $::rows {
        lassign $row left bottom right
        if {$right - $left < $width} continue
        set spot [list [expr {min(max($x, $left), $right - $width)}] $bottom]
        set gap [distance $point $spot]
        if {$gap < $best_distance} {
            set best $spot
            set best_distance $gap
        }
    }
    return $best
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] \
                       [[$row getSite] getWidth]]
}

# Origin on a row, on its site grid and fully inside it, in the row's
# orientation or that mirrored left to right, which the legalizer uses too
set flipped {R0 MY MY R0 MX R180 R180 MX}
proc on_row {inst} {
    lassign [$inst getLocation] x y
    set width [[$inst getBBox] getDX]
    foreach row $::rows {
        lassign $row left bottom right orient site
        if {$y == $bottom && $x >= $left && $x + $width <= $right
            && ($x - $left) % $site == 0
            && [$inst getOrient] in [list $orient [dict get $::flipped $orient]]} {
            return 1
        }
    }
    return 0
}

#---------------------------------------------------------------------------
# Gate and buffer of each macro
#---------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
judge [expr {[llength $macros] == [llength $macro_wrappers]}] \
    "macros in the layout: [llength $macros] of [llength $macro_wrappers]"

set buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] macro_clock*]
judge [expr {[llength $buffers] == [llength $macro_wrappers]}] \
    "macro pin buffers (macro_clock*) in the layout: [llength $buffers] of [llength $macro_wrappers]"

# Driver and loads of a net, by instance
proc driver_of {net} {
    if {$net eq "NULL"} { return "NULL" }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} { return "NULL" }
    return [$output getInst]
}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    return $loads
}

# The tree stage may put a gate with a late enable on the SLVT cell
set gate_masters [list $cts_macro_gate [string map {_75t_R _75t_SL} $cts_macro_gate]]

set placed {}
set table {}
foreach wrapper $macro_wrappers {
    set label $wrapper
    set wrapper [string map {[ {\[} ] {\]}} $wrapper]
    set macro [$block findInst $wrapper.u_macro]
    if {$macro eq "NULL"} {
        judge 0 "$label: no macro $wrapper.u_macro"
        continue
    }
    set pin [$macro findITerm $macro_clock_pin]
    set pin_point [centre [$pin getBBox]]
    set pin_net [$pin getNet]

    # Buffer alone on the pin, gate alone on the buffer
    set buffer [driver_of $pin_net]
    set gate   "NULL"
    set tap    "NULL"
    if {$buffer ne "NULL"} {
        set gate [driver_of [[$buffer findITerm A] getNet]]
    }
    if {$gate ne "NULL"} {
        set tap [driver_of [[$gate findITerm CLK] getNet]]
    }
    set chain_ok [expr {$buffer ne "NULL" && [string match macro_clock* [$buffer getName]]
        && [[$buffer getMaster] getName] eq $cts_macro_buffer
        && [loads_of $pin_net] eq [list $macro]
        && $gate ne "NULL" && [$gate getName] eq "$wrapper.u_macro_gate.u_cell"
        && [[$gate getMaster] getName] in $gate_masters
        && [loads_of [[$gate findITerm GCLK] getNet]] eq [list $buffer]
        && $tap ne "NULL"}]
    set names [lmap inst [list $tap $gate $buffer] {
        expr {$inst eq "NULL" ? "none" : "[$inst getName] ([[$inst getMaster] getName])"}
    }]
    judge $chain_ok "$label: one gate and one pin buffer, tap [lindex $names 0], gate [lindex $names 1], buffer [lindex $names 2]"
    if {!$chain_ok} continue

    # Gate halfway between the tap's origin and the pin, as the tree stage sets it
    lassign [$tap getLocation] tap_x tap_y
    lassign $pin_point pin_x pin_y
    set midpoint  [list [expr {($tap_x + $pin_x) / 2.0}] [expr {($tap_y + $pin_y) / 2.0}]]
    set gate_plan [row_spot $midpoint [[$gate getBBox] getDX]]
    set gate_off  [um [distance [$gate getLocation] $gate_plan]]
    judge [expr {$gate_off <= $legal_allowance}] [format \
        "%s: gate %.2f um from its planned place halfway to the pin (%.2f %.2f), limit %.2f um" \
        $label $gate_off [um [lindex $gate_plan 0]] [um [lindex $gate_plan 1]] $legal_allowance]

    set buffer_off [um [box_distance [$buffer getBBox] $pin_point]]
    judge [expr {$buffer_off <= $buffer_reach}] [format \
        "%s: pin buffer %.2f um from the macro clock pin (%.2f %.2f), limit %.2f um" \
        $label $buffer_off [um $pin_x] [um $pin_y] $buffer_reach]

    lappend table [list $label [um [distance [list $tap_x $tap_y] $pin_point]] $gate_off $buffer_off]
    lappend placed $gate $buffer
}

#---------------------------------------------------------------------------
# Legal places
#---------------------------------------------------------------------------

# Every gate and buffer stands on a row, outside every macro, and clear
# of every other instance, fill included
set crowding {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach cell $placed {
        if {$cell ne $inst && [overlaps [$cell getBBox] $box]} {
            dict lappend crowding [$cell getName] [$inst getName]
        }
    }
}
foreach cell $placed {
    set name    [$cell getName]
    set status  [$cell getPlacementStatus]
    set covered {}
    foreach macro $macros {
        if {[overlaps [$cell getBBox] [$macro getBBox]]} { lappend covered [$macro getName] }
    }
    set others  [expr {[dict exists $crowding $name] ? [dict get $crowding $name] : {}}]
    set ok [expr {$status in {PLACED FIRM LOCKED} && [on_row $cell] && ![llength $covered]
                  && ![llength $others]}]
    set text "$name: placed ($status) on a row, outside the macros, overlapping nothing"
    if {[llength $covered]} { append text ", on [join $covered {, }]" }
    if {[llength $others]}  { append text ", over [join [lrange $others 0 3] {, }]" }
    judge $ok $text
}

#---------------------------------------------------------------------------
# Table and verdict
#---------------------------------------------------------------------------

puts [format "%-32s %14s %14s %14s" macro "tap to pin" "gate off plan" "buffer to pin"]
foreach row $table {
    puts [format "%-32s %11.2f um %11.2f um %11.2f um" {*}$row]
}

if {$failures} {
    puts "check_placed_gates: $failures failed"
    exit 1
}
puts "check_placed_gates: all passed"
