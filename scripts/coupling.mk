#===========================================================================
# coupling.mk
# Block timing with the chip's M7 buses in place
#===========================================================================

COUPLING_MK         := $(lastword $(MAKEFILE_LIST))
BUILD               ?= build/ame
COUPLING            := build/coupling
COUPLING_THREADS    := 4
COUPLING_LAYOUT     ?= $(BUILD)/8_final.def
COUPLING_TIMER      := openroad -no_splash -exit -threads $(COUPLING_THREADS)
COUPLING_BAD_CASE   := tests/cases/bus_coupling_heavy.tcl

.PHONY: coupled-timing coupled-timing-bad coupled-timing-fails

# The layout is copied first, since the flow may rewrite it during the run.
# It is no prerequisite, so that this target never starts a flow stage.
define coupled_timing_run
	@test -f $(COUPLING_LAYOUT) || { echo "coupled-timing: FAIL, no layout at $(COUPLING_LAYOUT)"; exit 1; }
	@mkdir -p $(1)
	cp $(COUPLING_LAYOUT) $(1)/ame.def
	@tail -n 1 $(1)/ame.def | grep -q "END DESIGN" || { echo "coupled-timing: FAIL, $(COUPLING_LAYOUT) is cut short"; exit 1; }
	@echo "coupled-timing: layout $(COUPLING_LAYOUT) of $$(date -u -r $(COUPLING_LAYOUT) +%Y-%m-%dT%H:%M:%SZ)," \
	    "sha256 $$(sha256sum < $(1)/ame.def | cut -c1-16)" | tee $(1)/layout.txt
	set -o pipefail; COUPLING_DEF=$(1)/ame.def COUPLING_DIR=$(1) COUPLING_THREADS=$(COUPLING_THREADS) \
	    COUPLING_CASE=$(2) /usr/bin/time -f "coupled-timing: wall %e s, peak %M kB" \
	    $(COUPLING_TIMER) scripts/coupled_timing.tcl 2>&1 | tee $(1)/coupled_timing.log
endef

coupled-timing:
	$(call coupled_timing_run,$(COUPLING))

#---------------------------------------------------------------------------
# Bad input
#---------------------------------------------------------------------------

# The bad case scales the chip wires' coupling far past a Miller factor of
# two, so that setup must miss with the wires switching. The -fails target
# passes only when the run failed for that reason.
coupled-timing-bad:
	$(call coupled_timing_run,$(COUPLING)/bad,$(COUPLING_BAD_CASE))

coupled-timing-fails:
	@mkdir -p $(COUPLING)
	@if $(MAKE) --no-print-directory -f $(COUPLING_MK) COUPLING_LAYOUT=$(COUPLING_LAYOUT) \
	        coupled-timing-bad > $(COUPLING)/bad.log 2>&1; then \
	    echo "coupled-timing: the check passed a bad input, see $(COUPLING)/bad.log"; exit 1; \
	elif ! grep -q 'switching: FAIL (setup' $(COUPLING)/bad.log; then \
	    echo "coupled-timing: the bad input did not fail on setup, see $(COUPLING)/bad.log"; exit 1; \
	else \
	    echo "coupled-timing: fails on its bad input as it must"; grep 'coupled_timing: .*FAIL' $(COUPLING)/bad.log; \
	fi
