#===========================================================================
# bus_coupling_heavy.tcl
# Chip wire coupling far past a Miller factor of two
#===========================================================================

# Sourced by the coupled timing check in place of its setup factor. With
# every coupling to the chip wires counted eight times, setup must miss in
# the switching column.
set bus_setup_factor 8.0
