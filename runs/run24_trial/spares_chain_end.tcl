#===========================================================================
# spares_chain_end.tcl
# Trial: two spare groups at a chain's end
#===========================================================================

# TRIAL_DB in, TRIAL_OUT prefix out (.odb, .def, .v)
source flow/settings.tcl
read_views SS
read_db $::env(TRIAL_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

proc new_net {name} { odb::dbNet_create $::block $name }
proc cell {name master} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    return $inst
}

# A scan flip-flop on an ungated clk leaf and on a chain, found by query
set host ""
foreach inst [$block getInsts] {
    if {[string match SDFHx1* [[$inst getMaster] getName]] && [string match u_engine* [$inst getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        set output [$clock getFirstOutput]
        if {$output eq "NULL" || ![string match ICG* [[[$output getInst] getMaster] getName]]} { set host $inst; break }
    }
}
set leaf   [[$host findITerm CLK] getNet]
set enable [[$host findITerm SE] getNet]
set out_port [$block findBTerm {scan_out[0]}]
set chain  [$out_port getNet]
puts "trial: host [$host getName], leaf [$leaf getName], enable [$enable getName]"

foreach group {0 1} {
    set low  [cell spare_${group}_tielo_0 TIELOx1_ASAP7_75t_L]
    set high [cell spare_${group}_tiehi_0 TIEHIx1_ASAP7_75t_L]
    set low_net  [new_net spare_${group}_low]
    set high_net [new_net spare_${group}_high]
    [$low findITerm L] connect $low_net
    [$high findITerm H] connect $high_net

    # Gates: inputs tied, outputs open
    foreach {name master pins net} [list \
        nand2_0 NAND2x1_ASAP7_75t_L {A B} $low_net \
        nor2_0  NOR2x1_ASAP7_75t_L  {A B} $high_net \
        inv_0   INVx2_ASAP7_75t_L   {A}   $low_net \
        hb2_0   HB2xp67_ASAP7_75t_L {A}   $low_net] {
        set inst [cell spare_${group}_$name $master]
        foreach pin $pins { [$inst findITerm $pin] connect $net }
    }

    # Flip-flops: D tied, clock on the leaf, SE on the enable, into the chain
    foreach index {0 1} {
        set flop [cell spare_${group}_sdfh_$index SDFHx1_ASAP7_75t_L]
        [$flop findITerm D]   connect $low_net
        [$flop findITerm CLK] connect $leaf
        [$flop findITerm SE]  connect $enable
        [$flop findITerm SI]  connect $chain
        set chain [new_net spare_${group}_sdfh_${index}_scan]
        [$flop findITerm QN]  connect $chain
    }
}
$out_port disconnect
$out_port connect $chain

# Place the new cells on the host's row, side by side, for a legal DEF
lassign [$host getLocation] x y
set x [expr {$x + 20000}]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setLocation $x $y
        $inst setOrient [$host getOrient]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}
global_connect
write_db      $::env(TRIAL_OUT).odb
write_def     $::env(TRIAL_OUT).def
write_verilog $::env(TRIAL_OUT).v
