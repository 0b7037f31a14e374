#===========================================================================
# tools.mk
# Commands of synthesis, layout, simulation and equivalence
#===========================================================================

# Thread count of every tool run
THREADS         := 8

# Outputs without the generated-by stamp, so that equal inputs give equal bytes
export EDA_NO_STAMP := 1

# Synthesis: gatesyn runs tools/synth.tcl with OUT_DIR THREADS RTL_FILES..
SYNTH           := gatesyn tools/synth.tcl

# Layout: laypnr takes OpenROAD's command line and Tcl
LAYOUT          := laypnr -exit -no_splash -threads $(THREADS)

# Pictures: laypnr draws none, so OpenROAD reads the DEF
PICTURE         := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Four-state simulation
SIMULATE        := poppy sim

# Gate netlist run: {files} and {top} are filled in by the caller
NETLIST_SIMULATE := poppy sim -nospecify {files} --top {top}

# Equivalence of a netlist with the RTL: $(EQUIV) --config JOB, whose job
# file carries the thread count as 'threads: $(THREADS)'
EQUIV           := eqcheck
