#===========================================================================
# abstract.mk
# Built abstract against the released pins and outline
#===========================================================================

ABSTRACT_MK         := $(lastword $(MAKEFILE_LIST))
BUILD               ?= build/ame
ABSTRACT_REFERENCE  ?= release/1.3/ame.lef
ABSTRACT_BUILT      ?= $(BUILD)/views/ame.lef
ABSTRACT_CHECKS     := $(BUILD)/checks/abstract
ABSTRACT_FAULT_PIN  := rx_tdata[0]
ABSTRACT_CHECK      := /usr/bin/time -f "check_abstract: wall %e s, peak %M kB" python3 scripts/check_abstract.py

.PHONY: check-abstract check-abstract-fails

# The built abstract is no prerequisite, so that this target never starts
# the final stage.
check-abstract:
	@test -f $(ABSTRACT_BUILT) || { echo "check-abstract: FAIL, no abstract at $(ABSTRACT_BUILT)"; exit 1; }
	@mkdir -p $(ABSTRACT_CHECKS)
	set -o pipefail; $(ABSTRACT_CHECK) --reference $(ABSTRACT_REFERENCE) $(ABSTRACT_BUILT) \
	    2>&1 | tee $(ABSTRACT_CHECKS)/check_abstract.log

#---------------------------------------------------------------------------
# Bad inputs
#---------------------------------------------------------------------------

# Both copies are made from the reference, so that the check must fail on
# the planted fault alone. The target passes only when each run failed and
# named the fault.
check-abstract-fails:
	@mkdir -p $(ABSTRACT_CHECKS)
	python3 tests/cases/move_pin.py --fault move --pin '$(ABSTRACT_FAULT_PIN)' \
	    $(ABSTRACT_REFERENCE) $(ABSTRACT_CHECKS)/ame_moved_pin.lef
	python3 tests/cases/move_pin.py --fault swap --pin '$(ABSTRACT_FAULT_PIN)' \
	    $(ABSTRACT_REFERENCE) $(ABSTRACT_CHECKS)/ame_swapped_pins.lef
	@status=0; \
	for fault in moved_pin:'FAIL pin $(ABSTRACT_FAULT_PIN):' swapped_pins:'FAIL pin order:'; do \
	    name=$${fault%%:*}; expected=$${fault#*:}; log=$(ABSTRACT_CHECKS)/bad_$$name.log; \
	    if $(ABSTRACT_CHECK) --quiet --reference $(ABSTRACT_REFERENCE) \
	            $(ABSTRACT_CHECKS)/ame_$$name.lef > $$log 2>&1; then \
	        echo "check-abstract: the check passed the $$name copy, see $$log"; status=1; \
	    elif ! grep -qF "$$expected" $$log; then \
	        echo "check-abstract: the $$name copy failed without '$$expected', see $$log"; status=1; \
	    else \
	        echo "check-abstract: fails on the $$name copy as it must"; grep -F "$$expected" $$log; \
	    fi; \
	done; exit $$status
