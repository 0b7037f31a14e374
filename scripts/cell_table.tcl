#===========================================================================
# cell_table.tcl
# Placed cells of the final layout by kind
#===========================================================================

foreach name {LAYOUT_DEF LAYOUT_LEFS SYNTH_NETLIST SYNTH_CELLS PLACED_TARGET HOLD_TARGET} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "cell_table: FAIL, $name not given"
        exit 1
    }
}
foreach file [list $::env(LAYOUT_DEF) $::env(SYNTH_NETLIST) $::env(SYNTH_CELLS) {*}$::env(LAYOUT_LEFS)] {
    if {![file exists $file]} {
        puts "cell_table: FAIL, no file $file"
        exit 1
    }
}

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set db    [ord::get_db]
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }

#---------------------------------------------------------------------------
# Synthesized netlist
#---------------------------------------------------------------------------

set stream [open $::env(SYNTH_NETLIST)]
set text   [read $stream]
close $stream

set synthesized {}
set synth_kinds {logic 0 flip-flop 0 clock-gate 0 tie 0}
foreach {line master name} [regexp -all -inline -line {^\s*(\w+)\s+(\\\S+|\w\S*)\s*\(} $text] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL" || [$cell isBlock]} {
        continue
    }
    dict set synthesized [plain [string trimleft $name \\]] 1
    if {[string match *u_revision.* $name]} {
        dict incr synth_kinds revision
        continue
    }
    switch -regexp -- $master {
        {^(DFF|SDF)} { dict incr synth_kinds flip-flop }
        {^ICG}       { dict incr synth_kinds clock-gate }
        {^TIE}       { dict incr synth_kinds tie }
        default      { dict incr synth_kinds logic }
    }
}
unset text

# The synthesis report counts the macros with the cells
set stream [open $::env(SYNTH_CELLS)]
set report [read $stream]
close $stream
if {![regexp -line {^\s*(\d+)\s+[\d.]+\s+cells$} $report -> reported]} {
    puts "cell_table: FAIL, no cell count in $::env(SYNTH_CELLS)"
    exit 1
}
set reported_macros 0
foreach {line count master} [regexp -all -inline -line {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $report] {
    set cell [$db findMaster $master]
    if {$cell ne "NULL" && [$cell isBlock]} {
        incr reported_macros $count
    }
}
set synth_total [dict size $synthesized]
if {$reported - $reported_macros != $synth_total} {
    puts "cell_table: FAIL, the netlist holds $synth_total cells and its report [expr {$reported - $reported_macros}]"
    exit 1
}

#---------------------------------------------------------------------------
# Clock nets
#---------------------------------------------------------------------------

set clock_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_drivers [[$iterm getInst] getName] 1
        }
    }
}

#---------------------------------------------------------------------------
# Kinds
#---------------------------------------------------------------------------

# Instance names of the cells that the layout stages add: the tree builder
# (clkbuf_, clkload), the flow's own root and macro buffers, the port
# buffers, hold and design repair, the cones that setup repair rebuilds,
# and the flow's scan enable tree
set buffer_masters {^(BUF|INV|CKINV|HB)}
set added_names {
    clock-buffer  {^(clkbuf_|clkload|clk_root|reg_clk_root|macro_clock)}
    hold          {^hold([0-9]+|_driver_.+)$}
    port-buffer   {^(input|output)[0-9]+$}
    repair-buffer {^(rebuffer|load_slew|split|max_cap|max_length|wire)[0-9]+$}
    enable-buffer {^scan_enable_}
}

proc kind_of {inst} {
    global buffer_masters added_names synthesized clock_drivers
    set master [$inst getMaster]
    set cell   [$master getName]
    set name   [plain [$inst getName]]
    if {[$master isBlock]} {
        return macro
    }
    switch -- [$master getType] {
        CORE_SPACER {
            return [expr {[string match DECAP* $cell] ? "decap" : "fill"}]
        }
        CORE_WELLTAP - ENDCAP {
            if {[string match TAP_* $name]} { return tap }
            if {[string match PHY_EDGE_ROW_* $name]} { return end-cap }
            return ""
        }
    }
    if {[string match spare_* $name]}       { return spare }
    if {[string match *u_revision.* $name]} { return revision }
    if {[regexp {^(DFF|SDF)} $cell]} { return flip-flop }
    if {[regexp {^ICG} $cell]}       { return clock-gate }
    if {[regexp {^TIE} $cell]}       { return tie }
    dict for {kind pattern} $added_names {
        if {[regexp $pattern $name]} {
            return [expr {[regexp $buffer_masters $cell] ? $kind : ""}]
        }
    }
    if {[regexp {^remap[0-9]+$} $name]} { return rebuilt-logic }
    if {[dict exists $synthesized $name]} { return logic }
    return ""
}

set counts     {}
set kept       {}
set unknown    {}
set clock_odd  {}
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    set name [$inst getName]
    if {$kind eq ""} {
        lappend unknown "[plain $name] ([[$inst getMaster] getName])"
        continue
    }
    dict incr counts $kind
    if {[dict exists $synthesized [plain $name]]} {
        dict incr kept $kind
    }

    # Only clock gates and tree buffers may drive a clock net, and every
    # tree buffer must
    set drives_clock [dict exists $clock_drivers $name]
    if {$drives_clock != ($kind in {clock-gate clock-buffer})} {
        lappend clock_odd "[plain $name] ($kind)"
    }
}

#---------------------------------------------------------------------------
# Table
#---------------------------------------------------------------------------

proc count {table kind} { expr {[dict exists $table $kind] ? [dict get $table $kind] : 0} }

set placed_kinds {
    logic          "logic, synthesized"
    rebuilt-logic  "logic, rebuilt by setup repair"
    flip-flop      "flip-flops"
    clock-gate     "clock gates"
    tie            "tie cells"
    clock-buffer   "clock buffers and inverters"
    hold           "hold cells"
    repair-buffer  "repair buffers and inverters"
    enable-buffer  "scan enable buffers"
    port-buffer    "port buffers"
}
set other_kinds {
    tap            "taps"
    end-cap        "end caps"
    fill           "fill"
    decap          "decaps"
    macro          "macros"
}

set line_format "%-34s %12s %10s %12s"
proc table_row {args} { puts [string trimright [format $::line_format {*}$args]] }
table_row kind synthesized placed "names kept"
set placed 0
set placed_kept 0
foreach {kind label} $placed_kinds {
    set synth [expr {[dict exists $synth_kinds $kind] ? [dict get $synth_kinds $kind] : 0}]
    table_row $label $synth [count $counts $kind] [count $kept $kind]
    incr placed [count $counts $kind]
    incr placed_kept [count $kept $kind]
}
set synth_other [expr {$synth_total - [count $synth_kinds revision]}]
table_row "placed cells" $synth_other $placed $placed_kept

# Spare and revision cells stand apart from the target of placed cells
set spare_kinds {
    spare          "spare cells"
    revision       "revision tie cells"
}
set all_placed $placed
foreach {kind label} $spare_kinds {
    table_row $label [count $synth_kinds $kind] [count $counts $kind] [count $kept $kind]
    incr all_placed [count $counts $kind]
}
table_row "placed cells with spares" $synth_total $all_placed ""
foreach {kind label} $other_kinds {
    table_row $label "" [count $counts $kind] ""
}
table_row "all instances" "" [llength [$block getInsts]] ""

puts [format "cell_table: %d placed cells and %d spare and revision cells, %d synthesized; %d synthesized names remain, %d are gone" \
          $placed [expr {$all_placed - $placed}] $synth_total [expr {$placed_kept + [count $kept revision]}] \
          [expr {$synth_total - $placed_kept - [count $kept revision]}]]

#---------------------------------------------------------------------------
# Targets
#---------------------------------------------------------------------------

set status 0
foreach {label count target} [list "placed cells" $placed $::env(PLACED_TARGET) \
                                   "hold cells" [count $counts hold] $::env(HOLD_TARGET)] {
    if {![string is integer -strict $target]} {
        puts "cell_table: FAIL, the target of $label is not a count: '$target'"
        set status 1
        continue
    }
    set verdict [expr {$count <= $target ? "within" : "over"}]
    puts [format "cell_table: %-12s %7d, target at most %7d, %s" $label $count $target $verdict]
    if {$count > $target} {
        puts "cell_table: FAIL, $count $label, [expr {$count - $target}] over the target of $target"
        set status 1
    }
}

if {[llength $unknown]} {
    puts "cell_table: FAIL, [llength $unknown] cells of no known kind:"
    foreach item [lsort $unknown] { puts "    $item" }
    set status 1
}
if {[llength $clock_odd]} {
    puts "cell_table: FAIL, [llength $clock_odd] cells whose kind disagrees with the clock nets:"
    foreach item [lsort $clock_odd] { puts "    $item" }
    set status 1
}
if {!$status} {
    puts "cell_table: PASS, every instance has its kind and both counts meet their targets"
}
exit $status
