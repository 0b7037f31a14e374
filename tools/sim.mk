# ============================================================================
# sim.mk : four-state simulator commands for the testbench
# ============================================================================

POPPY ?= poppy

# $(call four_state_run,TOP,FILES,LIBRARY_FILES,PLUSARGS,LOG)
# Compiles and runs in one step and exits non-zero on $error or a failed
# assertion.
four_state_run = $(POPPY) sim $(2) $(addprefix -v ,$(3)) --top $(1) $(4) > $(5) 2>&1
