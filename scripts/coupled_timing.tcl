#===========================================================================
# coupled_timing.tcl
# Block timing with the chip's M7 buses in place
#===========================================================================

source flow/settings.tcl
source flow/settings_backend.tcl

foreach name {COUPLING_DEF COUPLING_DIR} {
    if {![info exists ::env($name)]} {
        puts "coupled_timing: FAIL, $name not given"
        exit 1
    }
}
set def_file $::env(COUPLING_DEF)
set out_dir  $::env(COUPLING_DIR)
if {![file exists $def_file]} {
    puts "coupled_timing: FAIL, no layout at $def_file"
    exit 1
}
file mkdir $out_dir

set thread_count 4
if {[info exists ::env(COUPLING_THREADS)]} {
    set thread_count $::env(COUPLING_THREADS)
}
set_thread_count $thread_count

#---------------------------------------------------------------------------
# Limits and Miller factors
#---------------------------------------------------------------------------

set data_slew_limit  100.0
set clock_slew_limit 50.0
set bus_net_prefix   chip_bus_

# Coupling to the chip wires counts twice for setup (a bus bit switching
# against the block's wire) and not at all for hold (switching with it).
set bus_setup_factor 2.0
set bus_hold_factor  0.0

# A case file may override the values above, to plant a fault.
if {[info exists ::env(COUPLING_CASE)] && $::env(COUPLING_CASE) ne ""} {
    puts "coupled_timing: case $::env(COUPLING_CASE)"
    source $::env(COUPLING_CASE)
}

#---------------------------------------------------------------------------
# Views, layout and constraints
#---------------------------------------------------------------------------

read_corner_libs
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach lef [macro_lefs] {
    read_lef $lef
}
read_def $def_file

set ::clock_tree_built 1
source $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#---------------------------------------------------------------------------
# Measurements
#---------------------------------------------------------------------------

# Clock pins are those on nets that the layout marks as clock, and the
# clock ports; every other pin and port is held to the data limit.
set clock_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set clock_pins [$iterm getName /] 1
    }
}
foreach port {clk reg_clk} {
    dict set clock_pins $port 1
}
set all_pins [concat [get_pins -hierarchical *] [get_ports *]]

set columns {alone grounded switching}
set figures {}

proc report_skew {side scene} {
    sta::redirect_string_begin
    report_clock_skew -$side -scenes $scene -digits 2
    set text [sta::redirect_string_end]
    set skews {}
    set clock ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)} $line -> name]} {
            set clock $name
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(setup|hold) skew} $line -> value]} {
            dict set skews $clock $value
        }
    }
    if {![dict size $skews]} {
        puts "coupled_timing: FAIL, no $side skew read at $scene"
        exit 1
    }
    return $skews
}

proc measure {column} {
    global figures clock_pins all_pins data_slew_limit clock_slew_limit
    set slow [get_scenes ss]
    set fast [get_scenes ff]
    dict set figures $column setup_wns [expr {[sta::worst_slack_scene $slow max] * 1e12}]
    dict set figures $column setup_tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]
    dict set figures $column hold_wns  [expr {[sta::worst_slack_scene $fast min] * 1e12}]
    foreach key {setup_wns hold_wns} {
        if {abs([dict get $figures $column $key]) > 1e6} {
            puts "coupled_timing: FAIL, no timed path for $key in the $column column"
            exit 1
        }
    }

    set limits [dict create data $data_slew_limit clock $clock_slew_limit]
    set slews  {data {0.0 "" 0} clock {0.0 "" 0}}
    foreach pin $all_pins {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            continue
        }
        set name [get_full_name $pin]
        set kind [expr {[dict exists $clock_pins $name] ? "clock" : "data"}]
        lassign [dict get $slews $kind] worst worst_pin over
        if {$slew > [dict get $limits $kind]} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        dict set slews $kind [list $worst $worst_pin $over]
    }
    foreach kind {data clock} {
        lassign [dict get $slews $kind] worst worst_pin over
        dict set figures $column ${kind}_slew $worst
        dict set figures $column ${kind}_over $over
        puts [format "coupled_timing: %s: worst %s slew %.1f ps at %s, %d pins over the limit" \
                  $column $kind $worst $worst_pin $over]
    }

    dict set figures $column setup_skew [report_skew setup ss]
    dict set figures $column hold_skew  [report_skew hold ff]
    puts [format "coupled_timing: %s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
              $column [dict get $figures $column setup_wns] [dict get $figures $column setup_tns] \
              [dict get $figures $column hold_wns]]
}

#---------------------------------------------------------------------------
# Block alone
#---------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/alone.spef
read_spef $out_dir/alone.spef
measure alone

#---------------------------------------------------------------------------
# Chip wires
#---------------------------------------------------------------------------

# One signal net a reserved track, one M7 wire over the full die height,
# with no pin, so that the extractor lists each coupling to it by name.
# Each wire must fall in the centre of one of the layout's own blockages.
set bus_layer [[ord::get_db_tech] findLayer $reserved_m7_layer]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $reserved_m7_layer} {
        dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}

set die      [$block getDieArea]
set half     [expr {round($reserved_m7_width * $dbu / 2)}]
set bus_nets {}
set unblocked 0
for {set track 0} {1} {incr track} {
    set x [expr {round(($reserved_m7_first + $track * $reserved_m7_pitch) * $dbu)}]
    if {$x + $half > [$die xMax]} {
        break
    }
    if {![dict exists $blocked $x]} {
        incr unblocked
    }
    set net [odb::dbNet_create $block $bus_net_prefix$track]
    $net setSigType SIGNAL
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $bus_layer ROUTED
    $encoder addPoint $x [expr {[$die yMin] + $half}]
    $encoder addPoint $x [expr {[$die yMax] - $half}]
    $encoder end
    lappend bus_nets $net
}
puts [format "coupled_timing: %d chip wires on %s, %d blockages there, %d wires outside them" \
          [llength $bus_nets] $reserved_m7_layer [dict size $blocked] $unblocked]
if {$unblocked || [llength $bus_nets] != [dict size $blocked]} {
    puts "coupled_timing: FAIL, the reserved tracks and the layout's blockages differ"
    exit 1
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/extracted.spef

#---------------------------------------------------------------------------
# Coupling to the chip wires
#---------------------------------------------------------------------------

# The timer grounds every coupling capacitor (Miller factor 1), so the
# switching cases scale the SPEF itself: each coupling with a chip wire at
# its far end is multiplied by the factor of each copy. Couplings that the
# extractor grounded under its threshold (0.1 fF) stay at factor 1. The
# chip wires' own sections are dropped, because their connection lists are
# empty, which the SPEF reader refuses.
proc scale_bus_coupling {source copies} {
    global bus_net_prefix
    set in [open $source]
    set outs {}
    foreach {target factor} $copies {
        dict set outs [open $target w] $factor
    }
    set bus_ids {}
    set in_cap 0
    set on_bus 0
    set pairs  0
    set total  0.0
    set block_total 0.0
    while {[gets $in line] >= 0} {
        set fields {}
        if {[regexp {^\*D_NET (\S+) (\S+)} $line -> id net_total]} {
            set on_bus [dict exists $bus_ids $id]
            if {!$on_bus} {
                set block_total [expr {$block_total + $net_total}]
            }
        } elseif {[regexp {^\*(CAP|RES|END|CONN)} $line -> word]} {
            set in_cap [expr {$word eq "CAP"}]
            if {$on_bus && $word eq "END"} {
                set on_bus 0
                continue
            }
        } elseif {[regexp "^(\\*\\d+) $bus_net_prefix\\d+\$" $line -> id]} {
            dict set bus_ids $id 1
        } elseif {$in_cap && !$on_bus && [llength [set fields [split $line]]] == 4} {
            lassign $fields index first second value
            regsub {:[^:]*$} $first  {} first
            regsub {:[^:]*$} $second {} second
            if {[dict exists $bus_ids $first] || [dict exists $bus_ids $second]} {
                incr pairs
                set total [expr {$total + $value}]
            } else {
                set fields {}
            }
        }
        if {$on_bus} {
            continue
        }
        dict for {out factor} $outs {
            if {[llength $fields] == 4} {
                lassign $fields index first second value
                puts $out "$index $first $second [format %g [expr {$value * $factor}]]"
            } else {
                puts $out $line
            }
        }
    }
    close $in
    foreach out [dict keys $outs] {
        close $out
    }
    return [list [dict size $bus_ids] $pairs $total $block_total]
}

set copies [list \
    $out_dir/grounded.spef        1.0 \
    $out_dir/switching_setup.spef $bus_setup_factor \
    $out_dir/switching_hold.spef  $bus_hold_factor]
lassign [scale_bus_coupling $out_dir/extracted.spef $copies] mapped pairs total block_total
puts [format "coupled_timing: %d chip wires in the SPEF, %d couplings to block nets, %.1f of %.1f fF" \
          $mapped $pairs [expr {$total * 1e3}] [expr {$block_total * 1e3}]]
if {$mapped != [llength $bus_nets] || $pairs == 0} {
    puts "coupled_timing: FAIL, the extraction lists no coupling to the chip wires"
    exit 1
}

#---------------------------------------------------------------------------
# Chip wires grounded and switching
#---------------------------------------------------------------------------

read_spef $out_dir/grounded.spef
measure grounded

read_spef -corner ss $out_dir/switching_setup.spef
read_spef -corner ff $out_dir/switching_hold.spef
measure switching

#---------------------------------------------------------------------------
# Worst paths with the chip wires switching
#---------------------------------------------------------------------------

report_checks -path_delay max -scenes ss -format end -group_path_count 5
report_checks -path_delay min -scenes ff -format end -group_path_count 5
report_checks -path_delay max -scenes ss -fields {slew cap}
report_checks -path_delay min -scenes ff -fields {slew cap}

#---------------------------------------------------------------------------
# Summary
#---------------------------------------------------------------------------

set rows [list \
    setup_wns  "setup WNS at SS (ps)" \
    setup_tns  "setup TNS at SS (ps)" \
    hold_wns   "hold WNS at FF (ps)" \
    data_slew  "max data slew (ps)" \
    data_over  [format "data pins over %g ps" $data_slew_limit] \
    clock_slew "max clock slew (ps)" \
    clock_over [format "clock pins over %g ps" $clock_slew_limit]]
set lines {}
lappend lines [format "%-30s %12s %12s %12s" figure {*}$columns]
dict for {key label} $rows {
    set values [lmap column $columns {format %.1f [dict get $figures $column $key]}]
    if {[string match *_over $key]} {
        set values [lmap column $columns {dict get $figures $column $key}]
    }
    lappend lines [format "%-30s %12s %12s %12s" $label {*}$values]
}

# Skew as the timer reports it (with uncertainty and CRPR), setup at SS
# and hold at FF, and the largest change from the block alone
set changes {}
foreach column $columns {
    dict set changes $column 0.0
}
foreach side {setup hold} corner {SS FF} {
    foreach clock [dict keys [dict get $figures alone ${side}_skew]] {
        set values {}
        foreach column $columns {
            if {![dict exists $figures $column ${side}_skew $clock]} {
                puts "coupled_timing: FAIL, no $side skew of $clock in the $column column"
                exit 1
            }
            set skew   [dict get $figures $column ${side}_skew $clock]
            set change [expr {$skew - [dict get $figures alone ${side}_skew $clock]}]
            if {abs($change) > abs([dict get $changes $column])} {
                dict set changes $column $change
            }
            lappend values [format %.1f $skew]
        }
        lappend lines [format "%-30s %12s %12s %12s" "$clock $side skew at $corner (ps)" {*}$values]
    }
}
set values [lmap column $columns {format %+.1f [dict get $changes $column]}]
lappend lines [format "%-30s %12s %12s %12s" "worst skew change (ps)" {*}$values]

set misses 0
set verdicts {}
foreach column $columns {
    set faults {}
    if {[dict get $figures $column setup_wns] < 0} {
        lappend faults setup
    }
    if {[dict get $figures $column hold_wns] < 0} {
        lappend faults hold
    }
    if {[dict get $figures $column data_slew] > $data_slew_limit} {
        lappend faults "data slew"
    }
    if {[dict get $figures $column clock_slew] > $clock_slew_limit} {
        lappend faults "clock slew"
    }
    if {[llength $faults]} {
        incr misses
        lappend verdicts "$column: FAIL ([join $faults {, }])"
    } else {
        lappend verdicts "$column: pass"
    }
}

set summary [open $out_dir/summary.txt w]
foreach line [concat $lines [list ""] $verdicts] {
    puts "coupled_timing: $line"
    puts $summary $line
}
close $summary

if {$misses} {
    puts "coupled_timing: FAIL, $misses of [llength $columns] columns miss"
    exit 1
}
puts "coupled_timing: PASS"
exit 0
