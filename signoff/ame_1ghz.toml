#===========================================================================
# ame_1ghz.toml
# Sign-off configuration of the 1 GHz grade
#===========================================================================

include = "signoff/ame_1ghz.limits.toml"
design  = "design_1ghz.json"

[files]
synth = "build/ame/1_synth.v"
def   = "build/ame/8_final.def"
gds   = "build/ame/8_final.gds"

#---------------------------------------------------------------------------
# Modes
#---------------------------------------------------------------------------

# The one layout of both grades, read here at the 1 GHz grade it is built at.
# The design file differs from level ame's in the core clock alone, since
# the bench runs and the workload's power are held to the SDC's period.
[[mode]]
name = "func"
sdc  = ["constraints/ame_func.sdc"]
vars = { AME_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc  = ["constraints/ame_shift.sdc"]
vars = { AME_GRADE = "1ghz" }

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
# are those that must reach a cover, and the second random seed, which
# gave its place in the design's own bench of twelve runs to test=fetch.
# The mutant runs read a flattened netlist, where only the checker on the
# gate cells binds, so the covers are judged there only where they are
# bound.
[[extra_bench]]
top       = "ame_tb"
files     = ["model/ame_model.sv", "tb/ame_tb_pkg.sv", "tb/ame_gate_checker.sv",
             "tb/ame_covers.sv", "tb/ame_binds.sv", "tb/ame_tb.sv"]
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
# Hand-off views
#---------------------------------------------------------------------------

# The views committed under release/ must equal those that make handoff
# has just built. Both grades share them, with an SDC for each mode,
# corner and grade. The netlist, GDS and parasitics are not committed; the
# manifest holds their hashes.
[[rebuilt]]
committed = "release/ame.lef"
built     = "build/handoff/ame.lef"

[[rebuilt]]
committed = "release/ame_ss.lib"
built     = "build/handoff/ame_ss.lib"

[[rebuilt]]
committed = "release/ame_ff.lib"
built     = "build/handoff/ame_ff.lib"

[[rebuilt]]
committed = "release/ame_func_850mhz.sdc"
built     = "build/handoff/ame_func_850mhz.sdc"

[[rebuilt]]
committed = "release/ame_func_850mhz_ff.sdc"
built     = "build/handoff/ame_func_850mhz_ff.sdc"

[[rebuilt]]
committed = "release/ame_func_1ghz.sdc"
built     = "build/handoff/ame_func_1ghz.sdc"

[[rebuilt]]
committed = "release/ame_func_1ghz_ff.sdc"
built     = "build/handoff/ame_func_1ghz_ff.sdc"

[[rebuilt]]
committed = "release/ame_shift_850mhz.sdc"
built     = "build/handoff/ame_shift_850mhz.sdc"

[[rebuilt]]
committed = "release/ame_shift_850mhz_ff.sdc"
built     = "build/handoff/ame_shift_850mhz_ff.sdc"

[[rebuilt]]
committed = "release/ame_shift_1ghz.sdc"
built     = "build/handoff/ame_shift_1ghz.sdc"

[[rebuilt]]
committed = "release/ame_shift_1ghz_ff.sdc"
built     = "build/handoff/ame_shift_1ghz_ff.sdc"

[[rebuilt]]
committed = "release/grade.tcl"
built     = "build/handoff/grade.tcl"

[[rebuilt]]
committed = "release/ame_scan_chains.txt"
built     = "build/handoff/ame_scan_chains.txt"

[[rebuilt]]
committed = "release/ame_spare_cells.txt"
built     = "build/handoff/ame_spare_cells.txt"

#---------------------------------------------------------------------------
# Goals
#---------------------------------------------------------------------------

# Power at TT on the workload, an estimate since the SRAM views are typical
# only. The figure holds 3.4 mW for each of the ten SRAMs from the limits
# (34.0 mW) beside the Liberty power, which holds the macros' leakage, as
# at level ame. Level ame's 19.0 mW of Liberty power at 850 MHz (run 11's
# 18.1 mW and a 0.9 mW margin) scales with the clock to 22.4 mW at 1 GHz,
# a little high since leakage does not scale: 22.4 + 34.0 = 56.4.
[[goal]]
figure = "power_mw"
max    = 56.4

# Fetches, like the other inline atomics, one every 2 cycles
[[goal]]
figure = "bench_fetch_cycles_per_op"
max    = 2.0
