#===========================================================================
# spare_faults.tcl
# Layout copies with one spare or revision fault
#===========================================================================

# SPARES_FAULT names the fault, SPARES_DB the layout it goes into and
# SPARES_COPY the database written. SPARES_GROUP is the spare group and
# SPARES_BIT the revision bit that the faults take, and empty_channel moves
# the groups of bank channel 0 out of it. The layout tool holds one
# database a run, so each fault takes a run of its own.

source flow/settings.tcl

set fault  $::env(SPARES_FAULT)
set group  $::env(SPARES_GROUP)
set bit    $::env(SPARES_BIT)

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc spare {name} {
    set inst [$::block findInst spare_${::group}_$name]
    if {$inst eq "NULL"} { error "no cell spare_${::group}_$name" }
    return $inst
}

proc revision_cell {side} {
    foreach inst [$::block getInsts] {
        if {[regexp "u_revision\\.g_bit\\\\?\\\[$::bit\\\\?\\\]\\.g_tie\\.u_$side\$" [$inst getName]]} { return $inst }
    }
    error "no u_$side cell of revision bit $::bit"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Spare and revision cells and their nets are dont_touch, which the
# database enforces on every edit
proc loosen {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
}

proc shift {inst dx dy} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
    $inst setPlacementStatus $status
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# The chain skips a flip-flop: its QN's loads move to the net on its SI.
# Returns the QN net, which is left with the flip-flop alone.
proc skip_flop {flop} {
    set feed [[$flop findITerm SI] getNet]
    set out  [[$flop findITerm QN] getNet]
    if {$feed eq "NULL" || $out eq "NULL"} { error "[$flop getName] is on no chain" }
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} { reconnect $iterm $feed }
    }
    foreach bterm [$out getBTerms] {
        $bterm disconnect
        $bterm connect $feed
    }
    return $out
}

switch $fault {
    moved_group {
        foreach inst [$block getInsts] {
            if {[string match spare_${group}_* [$inst getName]]} { shift $inst 12.0 0.0 }
        }
    }
    empty_channel {
        source flow/spares.tcl
        foreach entry [spare_plan] {
            lassign $entry planned x y channel
            if {$channel != 0} continue
            foreach inst [$block getInsts] {
                if {[string match spare_${planned}_* [$inst getName]]} { shift $inst 0.0 60.0 }
            }
            puts "group $planned moved 60 um north"
        }
    }
    corner_emptied {
        source flow/spares.tcl
        foreach entry [spare_plan] {
            lassign $entry planned x y channel
            if {$x < 185.0 || $y > 75.0} continue
            foreach inst [$block getInsts] {
                if {[string match spare_${planned}_* [$inst getName]]} { shift $inst 0.0 60.0 }
            }
            puts "group $planned moved 60 um north"
        }
    }
    missing_cell {
        set inst [spare nand2_1]
        loosen $inst
        odb::dbInst_destroy $inst
    }
    loaded_output {
        set gate [spare nand2_0]
        set load {}
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
            if {[regexp {^(NAND2|NOR2|AND2|OR2)x} [[$inst getMaster] getName]]} {
                set load [$inst findITerm A]
                break
            }
        }
        if {$load eq ""} { error "no working gate to load the spare" }
        set net [odb::dbNet_create $block spare_fault_load]
        reconnect $load $net
        loosen $gate
        [$gate findITerm Y] connect $net
        puts "[$gate getName]/Y drives [[$load getInst] getName]/A"
    }
    off_chain {
        set flop [spare sdfh_0]
        skip_flop $flop
        [$flop findITerm SI] disconnect
    }
    mid_chain {
        set flop [spare sdfh_0]
        set out  [skip_flop $flop]
        set working NULL
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
            set driver [[[$inst findITerm SI] getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
                set working $inst
                break
            }
        }
        if {$working eq "NULL"} { error "no working flip-flop fed straight by another" }
        reconnect [$flop findITerm SI] [[$working findITerm SI] getNet]
        reconnect [$working findITerm SI] $out
        puts "[$flop getName] moved ahead of [$working getName]"
    }
    gated_leaf {
        set flop [spare sdfh_1]
        set gated NULL
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set gated [output_net $inst]
                if {$gated ne "NULL"} break
            }
        }
        if {$gated eq "NULL"} { error "no clock gate drives a net" }
        reconnect [$flop findITerm CLK] $gated
        puts "[$flop getName]/CLK on [$gated getName]"
    }
    pair_apart {
        foreach side {high low} {
            set inst [revision_cell $side]
            set net  [output_net $inst]
            set loaded [expr {$net ne "NULL" && [llength [$net getITerms]] > 1}]
            if {!$loaded} {
                shift $inst 5.0 0.0
                puts "[$inst getName] moved 5 um east"
                break
            }
        }
    }
    wrong_cell {
        set high [revision_cell high]
        set low  [revision_cell low]
        loosen $high
        loosen $low
        set from $low
        set to   $high
        if {[llength [[output_net $high] getITerms]] > 1} {
            set from $high
            set to   $low
        }
        set net [output_net $from]
        foreach iterm [$from getITerms] {
            if {[$iterm isOutputSignal]} { $iterm disconnect }
        }
        foreach iterm [$to getITerms] {
            if {[$iterm isOutputSignal]} { reconnect $iterm $net }
        }
        puts "[$net getName] moved from [$from getName] to [$to getName]"
    }
    default {
        error "no fault $fault"
    }
}

write_db $::env(SPARES_COPY)
