#===========================================================================
# equiv.mk
# Equivalence of the placed netlist with the RTL by eqcheck
#===========================================================================

EQUIV_DIR       ?= build/equiv
EQUIV_WALL      ?= 900

# Liberty of the synthesis corner, the macros' last, and the top, as the
# flow settings give them
equiv_setting    = $(shell printf '%s\n' 'source flow/settings.tcl' 'puts $(1)' | tclsh)
EQUIV_LIBERTY    = $(shell readlink -f $(call equiv_setting,[concat [kit_libs $$synth_corner] [macro_libs]]))
EQUIV_TOP        = $(call equiv_setting,$$design_top)

equiv_comma     := ,
equiv_empty     :=
equiv_space     := $(equiv_empty) $(equiv_empty)
equiv_list       = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))

# $(call equiv_job,NETLIST,NAME) writes $(EQUIV_DIR)/NAME.yaml
define equiv_job
sed -e "s|@NETLIST@|$(1)|" -e "s|@NAME@|$(2)|" -e "s|@TOP@|$(EQUIV_TOP)|" \
    -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBERTY))|" \
    -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" \
    tools/equiv_job.yaml > $(EQUIV_DIR)/$(2).yaml
endef

# $(call equiv_run,NAME) runs a job in the real folder, since eqcheck
# refuses a path through a symbolic link, and leaves its exit code in
# NAME.status
define equiv_run
cd $$(readlink -f $(EQUIV_DIR)); start=$$(date +%s); status=0; \
$(EQUIV) --config $(1).yaml > $(1).out 2>&1 || status=$$?; \
echo $$status > $(1).status; \
{ grep -h -m 1 "Verdict:" $(1).out || echo "no verdict"; } | sed 's/^.*\] //' | cut -c 1-400; \
echo "eqcheck $(1): exit $$status in $$(( $$(date +%s) - start )) s"
endef

.PHONY: equiv equiv-fails

#---------------------------------------------------------------------------
# Reference, netlist and job
#---------------------------------------------------------------------------

# The reference and a copy of the placed netlist both lose the scan
# outputs, which the RTL ties low and the chains drive.
$(EQUIV_DIR)/in/placed.v: $(BUILD)/4_place.odb $(RTL) tools/equiv_job.yaml tools/equiv_netlist.py
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
	@if grep -E '^(undriven|z|latch|full_case|parallel_case|stop) ' $(EQUIV_DIR)/in/ref.findings; then \
	    echo "equiv: the reference holds findings beyond the reads past an end that the job allows"; exit 1; fi
	cp -r $(BUILD)/1_synth_stages $(EQUIV_DIR)/in/stages
	python3 tools/equiv_netlist.py $(BUILD)/4_place.v $(EQUIV_DIR)/in/placed.v scan_out

#---------------------------------------------------------------------------
# Proof
#---------------------------------------------------------------------------

# Only exit 0 passes. Exit 1 is a difference and 2 is no answer within
# the budget.
equiv: $(EQUIV_DIR)/in/placed.v
	@$(call equiv_job,placed.v,placed)
	@$(call equiv_run,placed)
	@test "$$(cat $(EQUIV_DIR)/placed.status)" = 0 || \
	    { echo "equiv: not proved, see $(EQUIV_DIR)/placed.log"; exit 1; }

# The same job on a copy with one gate changed must end in a difference
equiv-fails: $(EQUIV_DIR)/in/placed.v
	python3 tests/cases/equiv_bad_gate.py $(EQUIV_DIR)/in/placed.v $(EQUIV_DIR)/in/bad.v
	@$(call equiv_job,bad.v,bad)
	@$(call equiv_run,bad)
	@test "$$(cat $(EQUIV_DIR)/bad.status)" = 1 || \
	    { echo "equiv-fails: eqcheck did not find the changed gate, see $(EQUIV_DIR)/bad.log"; exit 1; }
	@echo "equiv-fails: the changed gate is found, as it must be"

#---------------------------------------------------------------------------
# ECO 1
#---------------------------------------------------------------------------

# A netlist of level ame_eco1 against the patched RTL, with the stages of
# the patched synthesis as hints. The final netlist exists only after the
# layout ECO, so another one can be given as ECO1_NETLIST.
ECO1_NETLIST    ?= $(ECO1)/views/ame.v
ECO1_EQUIV_DIR  ?= $(ECO1)/equiv

.PHONY: eco1-equiv eco1-equiv-fails

eco1-equiv: EQUIV_DIR = $(ECO1_EQUIV_DIR)
eco1-equiv: eco1-synth
	@test -f $(ECO1_NETLIST) || { echo "eco1-equiv: no netlist $(ECO1_NETLIST)"; exit 1; }
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(ECO1_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	@if grep -E '^(undriven|z|latch|full_case|parallel_case|stop) ' $(EQUIV_DIR)/in/ref.findings; then \
	    echo "eco1-equiv: the reference holds findings beyond the reads past an end that the job allows"; exit 1; fi
	cp -r $(ECO1)/1_synth_stages $(EQUIV_DIR)/in/stages
	python3 tools/equiv_netlist.py $(ECO1_NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out
	@$(call equiv_job,netlist.v,netlist)
	@$(call equiv_run,netlist)
	@test "$$(cat $(EQUIV_DIR)/netlist.status)" = 0 || \
	    { echo "eco1-equiv: $(ECO1_NETLIST) not proved, see $(EQUIV_DIR)/netlist.log"; exit 1; }

# Release 1.2's synthesized netlist still treats operation 14 as a handler
# error, so against the patched RTL it must end in a difference
eco1-equiv-fails: $(BUILD)/1_synth.v
	-@$(MAKE) --no-print-directory eco1-equiv ECO1_NETLIST=$(BUILD)/1_synth.v ECO1_EQUIV_DIR=$(ECO1)/equiv_release
	@test "$$(cat $(ECO1)/equiv_release/netlist.status)" = 1 || \
	    { echo "eco1-equiv-fails: release 1.2's netlist was not found to differ, see $(ECO1)/equiv_release/netlist.log"; exit 1; }
	@echo "eco1-equiv-fails: release 1.2's netlist differs from the patched RTL, as it must"
