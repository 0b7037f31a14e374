#===========================================================================
# move_macro_gate.tcl
# Layout with a macro clock gate and its pin buffer moved
#===========================================================================

# A bad input for the macro gate placement check. The descriptor table's
# gate moves 30 um east of its place halfway to the pin, and the reply
# queue's pin buffer 10 um west, off its pin. The legalizer then seats
# both, so that only their places are wrong. Needs LAYOUT_DEF and BAD_DEF;
# run from the project root with the router's Tcl.

source flow/settings.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [macro_lefs]] { read_lef $lef }
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
remove_fillers

proc move {inst dx dy} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
}

set gate [$block findInst u_desc_table.u_table.u_macro_gate.u_cell]
set macro [$block findInst u_reply_gen.u_queue.u_macro]
if {$gate eq "NULL" || $macro eq "NULL"} {
    error "move_macro_gate: no descriptor table gate or reply queue macro"
}
set buffer [[[[$macro findITerm clk] getNet] getFirstOutput] getInst]
move $gate 30 0
move $buffer -10 0
detailed_placement

foreach inst [list $gate $buffer] {
    lassign [$inst getLocation] x y
    puts [format "move_macro_gate: %s now at %.2f %.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
write_def $::env(BAD_DEF)
