#===========================================================================
# ame_eco1.toml
# Sign-off configuration of the dispatch engine after ECO 1
#===========================================================================

include = "signoff/ame_eco1.limits.toml"
design  = "design_eco1.json"

# The patched RTL synthesized afresh, for equivalence with the final netlist
[files]
synth = "build/ame_eco1/1_synth.v"
def   = "build/ame_eco1/8_final.def"
gds   = "build/ame_eco1/8_final.gds"

#---------------------------------------------------------------------------
# Modes
#---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ame_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ame_shift.sdc"]

#---------------------------------------------------------------------------
# Macros
#---------------------------------------------------------------------------

# The kit's models OR a write into the old word, and fakeram7_64x256 has
# none; these models replace the word.
[[macro]]
name  = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.v"]

#---------------------------------------------------------------------------
# Bound checkers
#---------------------------------------------------------------------------

# The clock-gate checkers and the hazard covers bind into the design, which
# the main bench may not do, so they run as a bench of their own. Its runs
# are those that must reach a cover. The mutant runs read a flattened
# netlist, where only the checker on the gate cells binds, so the covers
# are judged there only where they are bound. The second random seed runs
# here, because test=fetch took its place in the design's own bench, which
# may hold twelve runs.
[[extra_bench]]
top       = "ame_tb"
files     = ["build/ame_eco1/src/model/ame_model.sv", "build/ame_eco1/src/tb/ame_tb_pkg.sv",
             "build/ame_eco1/src/tb/ame_gate_checker.sv", "build/ame_eco1/src/tb/ame_covers.sv",
             "build/ame_eco1/src/tb/ame_binds.sv", "build/ame_eco1/src/tb/ame_tb.sv"]
plusargs  = ["+test=hazard", "+test=counterexamples", "+test=reply", "+test=slots", "+test=reg_reset",
             "+test=reset_commit", "+test=random +seed=2"]
timescale = "1ns/1ps"

#---------------------------------------------------------------------------
# Scan
#---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are put in after the floorplan; the RTL ties the scan outputs low"

#---------------------------------------------------------------------------
# Crossings
#---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset pin enters a two-stage synchronizer in its own domain"

# Register port: a four-phase handshake of two levels, each into a
# two-flop synchronizer on the other side
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level", "u_registers.acknowledge"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

# The register port holds its write fields while the request is high; the
# core loads them by a clock gate that the synchronized request opens
[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_write", "u_reg_port.held_address", "u_reg_port.held_data"]
reason = "held stable while the request is high, and loaded after its synchronizer"

# The core holds its read data while the acknowledge is high; the register
# port loads them by a clock gate that the synchronized acknowledge opens
[[crossing]]
scheme = "qualified"
from   = ["u_registers.read_data"]
reason = "read data held stable while the acknowledge is high, and loaded after its synchronizer"

#---------------------------------------------------------------------------
# Structure
#---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at byte addresses, and the specification ignores address bits 1:0"

[[allow]]
what   = "constant_output"
names  = ["host_ntf_data[19]", "host_ntf_data[20]", "host_ntf_data[21]", "host_ntf_data[22]", "host_ntf_data[23]"]
reason = "notification bits 23:19 hold no field and are zero by the specification"


#---------------------------------------------------------------------------
# Frozen layout
#---------------------------------------------------------------------------

# The ECO starts from release 1.2's final layout as make final rebuilds it.
# It is given as the DEF that the final stage writes beside the database,
# because sign-off's reader refuses the layout tool's database (schema
# revision 0.139 against its 0.129).
[frozen]
start  = "build/ame/8_final.def"

# The chip has placed the block by its pins and outline. The tree and every
# placed cell stay, so that release 1.2's timing and clock closure hold
# outside the changed gates.
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Signals route on M1 to M7, so the new cells' wires never need M8 and M9,
# which carry only the grid, nor the vias V7 and V8 that join it down to M7
layers = ["V7", "M8", "V8", "M9"]

# The ECO takes fill and decap cells (all named FILLER_*) out only round
# each new cell and fills the rest of each window again. The placement item
# does not count fill or decap cells, and an exception that matches no
# change is refused, so none is listed; the ECO's log (reports/eco1.txt)
# names every fill cell taken out and put back.

#---------------------------------------------------------------------------
# Hand-off views
#---------------------------------------------------------------------------

# Release 1.3's views committed under release/ must equal those that the
# ECO has just built. The netlist, GDS and parasitics are not committed;
# the manifest holds their hashes.
[[rebuilt]]
committed = "release/ame.lef"
built     = "build/ame_eco1/handoff/ame.lef"

[[rebuilt]]
committed = "release/ame_ss.lib"
built     = "build/ame_eco1/handoff/ame_ss.lib"

[[rebuilt]]
committed = "release/ame_ff.lib"
built     = "build/ame_eco1/handoff/ame_ff.lib"

[[rebuilt]]
committed = "release/ame_func.sdc"
built     = "build/ame_eco1/handoff/ame_func.sdc"

[[rebuilt]]
committed = "release/ame_shift.sdc"
built     = "build/ame_eco1/handoff/ame_shift.sdc"

[[rebuilt]]
committed = "release/ame_func_ff.sdc"
built     = "build/ame_eco1/handoff/ame_func_ff.sdc"

[[rebuilt]]
committed = "release/ame_shift_ff.sdc"
built     = "build/ame_eco1/handoff/ame_shift_ff.sdc"

[[rebuilt]]
committed = "release/grade.tcl"
built     = "build/ame_eco1/handoff/grade.tcl"

[[rebuilt]]
committed = "release/ame_scan_chains.txt"
built     = "build/ame_eco1/handoff/ame_scan_chains.txt"

#---------------------------------------------------------------------------
# Goals
#---------------------------------------------------------------------------

# New cells of the ECO, with the fill and decaps put back round them
[[goal]]
figure = "cells_added"
max    = 100

# Fetches, like the other inline atomics, one every 2 cycles
[[goal]]
figure = "bench_fetch_cycles_per_op"
max    = 2.0

# Power at TT on the workload, an estimate since the SRAM views are typical
# only. The figure holds 2.9 mW for each of the ten SRAMs from the limits
# (29.0 mW), which leaves 19.0 mW of Liberty power. Release 1.1's 25.0 mW,
# with 0.6 mW a macro, is the same budget: 25.0 - 6.0 + 29.0 = 48.0.
[[goal]]
figure = "power_mw"
max    = 48.0
