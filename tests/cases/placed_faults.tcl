#===========================================================================
# placed_faults.tcl
# Placed layout and constraints with five planted faults
#===========================================================================

# Writes $build_dir/placed_faults.def and placed_faults.sdc, which
# check-placed-fails hands to scripts/check_placed.tcl.

source flow/settings.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [macro_lefs]] { read_lef $lef }
read_def $build_dir/4_place.def
set block [ord::get_db_block]

# Macro off its place
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 3000}] [expr {$y + 750}]
        $inst setPlacementStatus FIRM
        break
    }
}

# Loose VDD shape on M4, which the grid does not use
set vdd  [$block findNet VDD]
set wire [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M4] 20000 20000 20400 20024 STRIPE

# One cell cut from VDD. Without the wildcard the DEF lists each supply
# pin by name, so the cut is kept.
foreach inst [$block getInsts] {
    if {[string match INVx1_* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
$vdd clearWildConnected

# Output port without a delay
set spare [odb::dbBTerm_create [[$block findBTerm reg_ack] getNet] spare_out]
$spare setIoType OUTPUT

write_def $build_dir/placed_faults.def

# Constraint that names no port
set stream [open $build_dir/placed_faults.sdc w]
puts $stream "set_false_path -from \[get_ports no_such_port\]"
close $stream
