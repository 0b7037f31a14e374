#===========================================================================
# delay_port_register.tcl
# Copy of a DEF with one port register clocked late
#===========================================================================

# A bad input for the clock report: four delay cells go in front of the
# clock pin of the register behind rx_tdata[0]. Needs LAYOUT_DEF,
# LAYOUT_LEFS and BAD_DEF; run from the project root with the router's Tcl.

source flow/settings.tcl
source flow/settings_backend.tcl
read_corner_libs ss
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
remove_fillers

set register [get_cells -of_objects [lindex [get_fanout -from [get_ports {rx_tdata[0]}] -endpoints_only] 0]]
set pin [get_pins [get_full_name $register]/CLK]
for {set step 0} {$step < 4} {incr step} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list [get_full_name $pin]] \
        -buffer_name late_clock -net_name late_clock
}
detailed_placement
puts "delay_port_register: [get_full_name $pin] behind four delay cells"
write_def $::env(BAD_DEF)
