#===========================================================================
# grade_classes.tcl
# Failing endpoints of one corner at a speed grade
#===========================================================================

# The grade must be given: the flow's settings would fall back to 1 GHz.
foreach name {AME_GRADE CLASS_CORNER CLASS_DEF CLASS_SPEF CLASS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL grade_classes: $name not given"
        exit 1
    }
}
set grade     $::env(AME_GRADE)
set corner    $::env(CLASS_CORNER)
set def_file  $::env(CLASS_DEF)
set spef_file $::env(CLASS_SPEF)
set out_dir   $::env(CLASS_OUT)
if {$grade ni {850mhz 1ghz}} {
    puts "FAIL grade_classes: unknown grade '$grade', give 850mhz or 1ghz"
    exit 1
}
switch -- $corner {
    SS      { lassign {max setup} delay check }
    FF      { lassign {min hold} delay check }
    default {
        puts "FAIL grade_classes: unknown corner '$corner', give SS or FF"
        exit 1
    }
}

# CLASS_SPEF=estimate times a placed or clock-tree layout on estimated
# wires, with ideal clocks unless CLASS_TREE=1 says the tree is built
set estimate [expr {$spef_file eq "estimate"}]
set tree [expr {!$estimate}]
if {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE) ne ""} {
    set tree $::env(CLASS_TREE)
    if {$tree ni {0 1}} {
        puts "FAIL grade_classes: unknown CLASS_TREE '$tree', give 0 or 1"
        exit 1
    }
    if {!$estimate && !$tree} {
        puts "FAIL grade_classes: CLASS_TREE=0 needs CLASS_SPEF=estimate, a routed layout has its tree"
        exit 1
    }
}

source flow/settings.tcl

set inputs [list $def_file $flow_sdc {*}[kit_libs $corner] {*}[macro_libs]]
if {$estimate} {
    source flow/settings_backend.tcl
    lappend inputs $kit_rc
} else {
    lappend inputs $spef_file
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "FAIL grade_classes: no file $file"
        exit 1
    }
}
file mkdir $out_dir
set endpoint_file [file join $out_dir endpoints.txt]
set path_file     [file join $out_dir paths.txt]

#---------------------------------------------------------------------------
# Views, layout and parasitics
#---------------------------------------------------------------------------

read_views $corner
read_def $def_file

# The clock root buffer exists only once the tree is built; the layout
# tool adds a number to its name
if {$estimate && [llength [get_cells -quiet clk_root*]] != $tree} {
    puts "FAIL grade_classes: CLASS_TREE=$tree, but $def_file has [expr {$tree ? "no" : "a"}] clock root"
    exit 1
}

# The port budgets take their reference pin from the propagated clock
# arrivals, so the parasitics go in before the constraints and once more
# after them.
proc read_parasitics {} {
    if {$::estimate} {
        estimate_parasitics -placement
    } else {
        read_spef $::spef_file
    }
}

# Estimates take the flow's wire values: the kit's, with clock wire on M5
if {$estimate} {
    set_wire_values
}
read_parasitics

# The flow's stages leave the scan enable live, and so does an estimate
set ::clock_tree_built $tree
if {$estimate} {
    set ::scan_en_free 1
}
if {[catch {read_sdc $flow_sdc} message]} {
    puts "FAIL grade_classes: constraints not read: $message"
    exit 1
}
read_parasitics

set worst [sta::worst_slack_cmd $delay]
if {abs($worst) > 1e-6} {
    puts "FAIL grade_classes: no timed path in the design"
    exit 1
}

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL grade_classes: cannot read the parasitic annotation: $annotation"
    exit 1
}

#---------------------------------------------------------------------------
# Path figures
#---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_port {pin} {
    $pin is_top_level_port
}

# Location in um: a port at its first pin shape, a cell at its origin
proc location {pin} {
    if {[is_port $pin]} {
        set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
        lassign [$bterm getFirstPinLocation] placed x y
        if {!$placed} {
            puts "FAIL grade_classes: port [get_full_name $pin] has no pin shape"
            exit 1
        }
    } else {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    }
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Cell of a pin, or "" for a port
proc cell_of {pin} {
    if {[is_port $pin]} {
        return ""
    }
    get_full_name [$pin instance]
}

# {depth lvt slvt rvt distance} of a path end. The depth counts every cell
# between the start and end cells once, buffers and inverters included.
proc figures {path_end} {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set start_cell [cell_of $start]
    set end_cell   [cell_of $end]
    set seen {}
    set mix  {L 0 SL 0 R 0}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set cell [cell_of $pin]
        if {$cell eq "" || $cell eq $start_cell || $cell eq $end_cell || [dict exists $seen $cell]} {
            continue
        }
        dict set seen $cell 1
        set master [get_property [$pin instance] ref_name]
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
            puts "FAIL grade_classes: no threshold flavour in $master of $cell"
            exit 1
        }
        dict incr mix $flavour
    }
    lassign [location $start] x0 y0
    lassign [location $end] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    list [dict size $seen] [dict get $mix L] [dict get $mix SL] [dict get $mix R] $distance
}

proc record {path_end} {
    lassign [figures $path_end] depth lvt slvt rvt distance
    format "endpoint=%s start=%s slack=%.1f depth=%d lvt=%d slvt=%d rvt=%d distance=%.1f" \
        [get_full_name [get_property $path_end endpoint]] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_property $path_end slack] $depth $lvt $slvt $rvt $distance
}

# Group of a name for the path excerpts: bit indices and the synthesis and
# clock tree suffixes dropped, the argument bank index kept. The class
# script merges these groups only, so each class's worst endpoint is the
# first of one of them and has its path written.
proc group_of {pin} {
    set name [get_full_name $pin]
    set tail ""
    if {![is_port $pin]} {
        set tail /[get_property $pin lib_pin_name]
        set name [get_full_name [$pin instance]]
    }
    regsub {\$_.*$} $name {} name
    regsub {_copy\d+$} $name {} name
    regsub -all {g_bank\[(\d+)\]} $name {g_bank<\1>} name
    regsub -all {\[\d+\]} $name {[*]} name
    regsub -all {g_bank<(\d+)>} $name {g_bank[\1]} name
    return $name$tail
}

proc write_path {title args} {
    set stream [open $::path_file a]
    puts $stream "\n===== $title"
    close $stream
    sta::redirect_string_begin
    set failed [catch {
        report_checks -path_delay $::delay {*}$args -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
    } message]
    set text [sta::redirect_string_end]
    if {$failed || ![string match "*slack (*" $text]} {
        puts "FAIL grade_classes: no path report for $title: $message"
        exit 1
    }
    set stream [open $::path_file a]
    puts -nonewline $stream $text
    close $stream
}

#---------------------------------------------------------------------------
# Failing endpoints
#---------------------------------------------------------------------------

set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]

set stream [open $endpoint_file w]
puts $stream "# layout: $def_file"
if {$estimate} {
    puts $stream "# parasitics: estimated from placement, clock wire on $cts_wire_layer"
    set clocks [expr {$tree ? "clock tree built" : "ideal clocks"}]
    puts $stream "# constraints: $flow_sdc, mode func, grade $grade, $clocks, scan enable live"
} else {
    puts $stream "# parasitics: $spef_file"
    puts $stream "# constraints: $flow_sdc, mode func, grade $grade, clock tree built"
}
puts $stream "# corner: $corner, $check"
puts $stream "# unannotated: $unannotated drivers without parasitics, $partial in part"
puts $stream [format "# worst: %.1f ps" [expr {$worst * 1e12}]]
puts $stream "# failing: [llength $failing]"
# A path report frees the path ends found before it, so the groups are
# taken from them first.
set groups {}
foreach path_end $failing {
    puts $stream "fail [record $path_end]"
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set group "[group_of $start] -> [group_of $end]"
    if {![dict exists $groups $group]} {
        dict set groups $group [get_full_name $end]
    }
}
close $stream

set stream [open $path_file w]
puts $stream "# worst $check path of the first endpoint of each group, grade $grade, corner $corner"
close $stream
dict for {group end} $groups {
    write_path "group $group: $end" -to $end
}

#---------------------------------------------------------------------------
# Known classes
#---------------------------------------------------------------------------

set scoreboard u_engine.u_scoreboard

# Objects that each pattern names, stopping on a pattern that names none
proc objects_of {command prefix patterns} {
    set found {}
    foreach pattern $patterns {
        set objects [$command -quiet $prefix$pattern]
        if {![llength $objects]} {
            puts "FAIL grade_classes: no [string range $command 4 end-1] matches $prefix$pattern"
            exit 1
        }
        lappend found {*}$objects
    }
    return $found
}
proc pins_of {patterns} { objects_of get_pins "" $patterns }
proc cells_of {patterns} { objects_of get_cells $::scoreboard. $patterns }

# Data inputs of registers and enables of clock gates, so that a hold
# measure does not end on a scan stitch
proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach name {D ENA} {
            lappend pins {*}[get_pins -quiet [get_full_name $cell]/$name]
        }
    }
    return $pins
}

# Clock arrivals in ps of a path's launching register and capturing cell,
# each at the edge and extreme that the check takes. A port start has none.
proc clock_figures {path_end} {
    set start [get_property $path_end startpoint]
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    if {[is_port $start]} {
        return [format "launch_clock=none capture_clock=%.1f lead=none" $capture]
    }

    # An ideal clock's pin arrival still carries the unbuilt net's delay,
    # which the path does not take, so the path's own latency is given.
    if {!$::tree} {
        set launch [expr {[$path_end source_clk_latency] * 1e12}]
        return [format "launch_clock=%.1f capture_clock=%.1f lead=%.1f" $launch $capture [expr {$launch - $capture}]]
    }
    set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
    if {![llength $clock_pin]} {
        set clock_pin [get_pins -quiet [get_full_name [$start instance]]/clk]
    }
    if {![llength $clock_pin]} {
        puts "FAIL grade_classes: no clock pin on [get_full_name [$start instance]]"
        exit 1
    }
    set launch [get_property $clock_pin arrival_${::delay}_rise]
    format "launch_clock=%.1f capture_clock=%.1f lead=%.1f" $launch $capture [expr {$launch - $capture}]
}

set known_lines {}
proc measure {class item args} {
    set path_end ""
    foreach path [find_timing_paths -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {$path_end eq "" || [get_property $path slack] < [get_property $path_end slack]} {
            set path_end $path
        }
    }
    if {$path_end eq "" || abs([get_property $path_end slack]) > 1e6} {
        puts "FAIL grade_classes: no timed path for $class $item"
        exit 1
    }
    set start [get_property $path_end startpoint]
    if {[is_port $start]} {
        set from [get_ports [get_full_name $start]]
    } else {
        set from [$start instance]
    }
    set end [get_full_name [get_property $path_end endpoint]]
    lappend ::known_lines "known class=$class item=$item [record $path_end] [clock_figures $path_end]"
    write_path "known $class $item: $end" -from $from -to $end
}

# Argument bank clock gates, one per bank
set bank_gates {}
foreach cell [get_cells -quiet u_arg_store.g_bank*.u_bank.u_macro_gate.u_cell*] {
    if {[regexp {g_bank\[(\d+)\]} [get_full_name $cell] -> bank]} {
        dict lappend bank_gates $bank [get_full_name $cell]/ENA
    }
}
for {set bank 0} {$bank < 8} {incr bank} {
    if {![dict exists $bank_gates $bank]} {
        puts "FAIL grade_classes: no clock gate on argument bank $bank"
        exit 1
    }
    measure arg_bank_gate bank$bank -to [pins_of [dict get $bank_gates $bank]]
}

# Responses into the entry data gates, and the accept, release and stray
# registers that share the pending select
set response_tag  [get_ports ac_rsp_tag*]
set data_gates    [pins_of [list $scoreboard.g_entry*.u_data_gate.u_cell*/ENA]]
set release_regs  [cells_of {entry_valid* entry_pending* entry_waiting* released_last*
                             completion_valid* completion_tag*}]
set stray_reg     [cells_of {response_stray*}]
measure response data_gate_any -to $data_gates
measure response data_gate_tag -from $response_tag -to $data_gates
measure response release_tag -from $response_tag -to [data_pins $release_regs]
measure response stray_tag -from $response_tag -to [data_pins $stray_reg]

# Allocate loop: the stage register and the entries' addresses into the
# registers and clock gates of the allocate-or-hold decision
set stage_regs      [cells_of {sb_item* sb_valid*}]
set entry_addresses [cells_of {g_entry*.address*}]
set decision [cells_of {
    entry_valid* entry_pending* cand* stage_valid* sb_valid* sb_live*
    skid_full* skid_live* credits* credit_none*
    u_sb_gate.u_cell* u_sb_data_gate.u_cell*
}]
measure allocate stage -from $stage_regs -to [data_pins $decision]
measure allocate entry_address -from $entry_addresses -to [data_pins $decision]

set stream [open $endpoint_file a]
foreach line $known_lines {
    puts $stream $line
}
close $stream

puts "grade_classes: grade $grade, corner $corner, [llength $failing] failing $check endpoints,\
      worst [format %.1f [expr {$worst * 1e12}]] ps, lines in $endpoint_file, paths in $path_file"
exit 0
