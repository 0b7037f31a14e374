#===========================================================================
# equiv.mk
# Equivalence of netlists with the RTL by eqcheck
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
# Release 1.3's RTL
#---------------------------------------------------------------------------

# Release 1.3's RTL stands only in the history, at the commit that folded
# ECO 1 into rtl/. Its synthesized netlist is proved against the current
# RTL, to show that each restructuring for timing keeps its function.
RELEASE13_REVISION := 40bc2b2
RELEASE13_DIR      := build/release13_rtl
EQUIV_RTL_DIR      := build/equiv_rtl

# Packages first, as in RTL
RELEASE13_SOURCES   = $(filter %.sv,$(shell git ls-tree --name-only $(RELEASE13_REVISION) rtl/))
RELEASE13_RTL       = $(addprefix $(RELEASE13_DIR)/,$(sort $(filter %_pkg.sv,$(RELEASE13_SOURCES))) \
                      $(sort $(filter-out %_pkg.sv,$(RELEASE13_SOURCES))))

.PHONY: equiv-release13 equiv-release13-fails

$(RELEASE13_DIR)/revision: FORCE
	@mkdir -p $(RELEASE13_DIR)
	@git rev-parse --verify "$(RELEASE13_REVISION)^{commit}" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE13_DIR)/1_synth.v: $(RELEASE13_DIR)/revision tools/synth.tcl $(CONSTRAINTS) $(SETTINGS)
	rm -rf $(RELEASE13_DIR)/rtl $(RELEASE13_DIR)/1_synth*
	git archive $(RELEASE13_REVISION) rtl | tar -x -C $(RELEASE13_DIR)
	$(SYNTH) $(RELEASE13_DIR) $(THREADS) $(RELEASE13_RTL) 2>&1 | tee $(RELEASE13_DIR)/1_synth.log

# $(call equiv_rtl_inputs,RTL_FILES) fills $(EQUIV_DIR)/in with the
# reference of RTL_FILES, release 1.3's netlist and its synthesis stages.
# The netlist has no scan chains and ties scan_out low as the RTL does, so
# both keep the port.
define equiv_rtl_inputs
gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(1) > $(EQUIV_DIR)/ref.log 2>&1
@if grep -E '^(undriven|z|latch|full_case|parallel_case|stop) ' $(EQUIV_DIR)/in/ref.findings; then \
    echo "equiv: the reference holds findings beyond the reads past an end that the job allows"; exit 1; fi
cp -r $(RELEASE13_DIR)/1_synth_stages $(EQUIV_DIR)/in/stages
cp $(RELEASE13_DIR)/1_synth.v $(EQUIV_DIR)/in/release13.v
endef

# Only exit 0 passes, as for the placed netlist
equiv-release13: EQUIV_DIR = $(EQUIV_RTL_DIR)/release13
equiv-release13: $(RELEASE13_DIR)/1_synth.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call equiv_rtl_inputs,$(RTL))
	@$(call equiv_job,release13.v,release13)
	@$(call equiv_run,release13)
	@test "$$(cat $(EQUIV_DIR)/release13.status)" = 0 || \
	    { echo "equiv-release13: not proved, see $(EQUIV_DIR)/release13.log"; exit 1; }

# The same job against a copy of the RTL whose scoreboard accepts a
# response for entry 3 with no pending bit must end in a difference
equiv-release13-fails: EQUIV_DIR = $(EQUIV_RTL_DIR)/bad
equiv-release13-fails: $(RELEASE13_DIR)/1_synth.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	python3 tests/cases/accept_ignores_pending.py entry3 rtl $(EQUIV_DIR)/rtl
	$(call equiv_rtl_inputs,$(patsubst rtl/%,$(EQUIV_DIR)/rtl/%,$(RTL)))
	@$(call equiv_job,release13.v,bad)
	@$(call equiv_run,bad)
	@test "$$(cat $(EQUIV_DIR)/bad.status)" = 1 || \
	    { echo "equiv-release13-fails: the changed accept was not found, see $(EQUIV_DIR)/bad.log"; exit 1; }
	@echo "equiv-release13-fails: release 1.3's netlist differs from the changed RTL, as it must"
