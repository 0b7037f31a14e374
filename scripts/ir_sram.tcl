#===========================================================================
# ir_sram.tcl
# Static IR drop with every SRAM at a fixed power
#===========================================================================

source flow/settings.tcl

set drop_limit_pct  3.0
set supply_volts    0.7
set sram_mw         [expr {[info exists ::env(IR_SRAM_MW)] ? $::env(IR_SRAM_MW) : 3.0}]
set out_dir         [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "$build_dir/ir_sram"}]

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

#---------------------------------------------------------------------------
# Inputs
#---------------------------------------------------------------------------

if {![info exists ::env(IR_DEF)]} { fail "no layout given (IR_DEF)" }
set def_file $::env(IR_DEF)
set inputs [concat [list $kit_tech_lef $def_file $flow_sdc $kit_rc] $kit_cell_lefs [macro_lefs] \
    [kit_libs TT] [macro_libs]]
foreach path $inputs {
    if {![file readable $path]} { fail "missing input $path" }
}
set activity_file ""
if {[info exists ::env(IR_ACTIVITY)] && $::env(IR_ACTIVITY) ne ""} {
    set activity_file $::env(IR_ACTIVITY)
    if {![file readable $activity_file]} { fail "missing activity $activity_file" }
}
file mkdir $out_dir

#---------------------------------------------------------------------------
# Views at TT
#---------------------------------------------------------------------------

# Sign-off takes power at TT. Parasitics are estimated from placement,
# since the layout carries none.
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [macro_lefs]] { read_lef $lef }
foreach lib [concat [kit_libs TT] [macro_libs]] { read_liberty $lib }
read_def $def_file

set ::clock_tree_built 1
read_sdc $flow_sdc
source $kit_rc
estimate_parasitics -placement

#---------------------------------------------------------------------------
# Activity
#---------------------------------------------------------------------------

# Sign-off's activity file holds one Tcl set per pin and port, with the
# transition density per second and the duty. Only those lines are read,
# and a name is matched with a dot as its hierarchy divider. The command
# takes the density per Liberty time unit, which is ps in this kit.
set annotated 0
if {$activity_file ne ""} {
    set stream [open $activity_file]
    set activity [dict create]
    while {[gets $stream line] >= 0} {
        if {![string match {set "::so::activity(*} $line]} { continue }
        if {[catch {
            set key [lindex $line 1]
            lassign [lindex $line 2] density duty
            string is double -strict $density
        } ok] || !$ok || ![regexp {^::so::activity\((.*)\)$} $key -> name]} {
            close $stream
            fail "unparsed activity line: [string range $line 0 120]"
        }
        dict set activity $name [list $density $duty]
    }
    close $stream
    if {[dict size $activity] == 0} { fail "no activity in $activity_file" }

    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[dict exists $activity $name]} {
            lassign [dict get $activity $name] density duty
            set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
            incr annotated
        }
    }
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[dict exists $activity $name]} {
            lassign [dict get $activity $name] density duty
            set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
            incr annotated
        }
    }
    puts "activity: $annotated of [dict size $activity] entries of $activity_file annotated"
    if {$annotated == 0} { fail "no pin of the layout matches $activity_file" }
} else {
    puts "activity: none given, the default of 0.1 transitions a cycle on inputs"
    set_power_activity -input -activity 0.1
}

#---------------------------------------------------------------------------
# SRAM power
#---------------------------------------------------------------------------

set block [ord::get_db_block]
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_names} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw * 1e-3}]
        incr srams
    }
}
puts "srams: $srams taken at $sram_mw mW each"
if {$srams != 10} { fail "found $srams SRAM macros, the design has 10" }

#---------------------------------------------------------------------------
# Grid resistance
#---------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance. The flow's values are set on top
# of the kit's layer and via values, as in the placement stage.
set_layer_rc -layer M8 -resistance $pdn_m8_resistance
set_layer_rc -layer M9 -resistance $pdn_m9_resistance

#---------------------------------------------------------------------------
# Analysis
#---------------------------------------------------------------------------

# Sources are the nets' own M9 pins, one on each strap, as the layout
# carries them. Neither sign-off configuration sets bumps or strap sources.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

set status 0
foreach {net level} [list VDD $supply_volts VSS 0.0] {
    set voltage_file $out_dir/$net.voltage.csv
    file delete -force $voltage_file
    analyze_power_grid -net $net -voltage_file $voltage_file

    if {![file readable $voltage_file]} { fail "$net: no voltage file from the analysis" }
    set stream [open $voltage_file]
    gets $stream header
    if {![string match *Voltage $header]} { close $stream; fail "$net: unknown voltage file header '$header'" }
    set worst 0.0
    set where ""
    set nodes 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        if {[llength $fields] != 6 || ![string is double -strict $volts]} {
            close $stream
            fail "$net: unparsed voltage line '$line'"
        }
        set drop [expr {abs($level - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where [lrange $fields 0 4]
        }
        incr nodes
    }
    close $stream
    if {$nodes == 0} { fail "$net: the voltage file holds no node" }

    set drop_pct [expr {100.0 * $worst / $supply_volts}]
    set verdict [expr {$drop_pct <= $drop_limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set status 1 }
    puts [format "%s %s worst drop %.3f%% (%.2f mV) at %s, limit %.1f%%, %d nodes" \
        $verdict $net $drop_pct [expr {1e3 * $worst}] [join $where " "] $drop_limit_pct $nodes]
}

if {$status} {
    puts "FAIL ir-sram: a rail drops more than $drop_limit_pct% with every SRAM at $sram_mw mW"
    exit 1
}
puts "PASS ir-sram: both rails within $drop_limit_pct% with every SRAM at $sram_mw mW"
