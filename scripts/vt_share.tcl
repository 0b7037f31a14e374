#===========================================================================
# vt_share.tcl
# SLVT share of the cells and utilization
#===========================================================================

# Usage: LAYOUT_DEF=final.def LAYOUT_LEFS="..." run with the router's Tcl.
# Cells are counted without fill, decap and taps, by the flavour that ends
# each ASAP7 cell name (L, SL, R). Utilization counts cells, taps and
# macros over the core, as the placement check does.

set slvt_limit_pct 25.0

if {![info exists ::env(LAYOUT_DEF)] || ![file exists $::env(LAYOUT_DEF)]} {
    puts "vt_share: FAIL, no DEF (LAYOUT_DEF)"
    exit 1
}
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set counts    {L 0 SL 0 R 0}
set area      0.0
set unmatched {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set area [expr {$area + $size}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {$area + $size}]
    if {[regexp {^TAPCELL} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        lappend unmatched $name
        continue
    }
    dict incr counts $flavour
}
if {[llength $unmatched]} {
    puts "vt_share: FAIL, [llength $unmatched] cells of no known flavour, such as [lindex $unmatched 0]"
    exit 1
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} {
    puts "vt_share: FAIL, no cells"
    exit 1
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set share [expr {100.0 * [dict get $counts SL] / $total}]

puts [format "%-12s %8s %7s" flavour cells share]
foreach flavour {L SL R} {
    puts [format "%-12s %8d %6.1f%%" $flavour [dict get $counts $flavour] \
              [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts [format "vt_share: slvt %.1f%% of %d cells (limit %.0f%%), utilization %.1f%% of %.0f um2" \
          $share $total $slvt_limit_pct [expr {100.0 * $area / $core_area}] $core_area]
if {$share > $slvt_limit_pct} {
    puts "vt_share: FAIL"
    exit 1
}
puts "vt_share: PASS"
exit 0
