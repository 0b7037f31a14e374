#===========================================================================
# scan_enable_late.tcl
# Scan enable too late, and one gate's check cut
#===========================================================================

# Read by scripts/scan_enable_timing.tcl after its own constraints. The
# tester drives the enable 9.9 ns after the core clock's edge, which
# leaves no time before the next one, and a false path takes the
# descriptor table gate's test-enable pin out of the timing.
set_input_delay {*}[at_mean_arrival clk] -max 9900 $enable_port
set_false_path -to [get_pins {u_desc_table.u_table.u_macro_gate.u_cell/SE}]
