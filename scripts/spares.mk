#===========================================================================
# spares.mk
# Spare group and revision pair checks of the layout
#===========================================================================

SPARES_CHECKS   := $(BUILD)/checks/spares
SPARES_CHECK    := $(LAYOUT) scripts/check_spares.tcl

.PHONY: check-spares check-spares-final check-spares-fails

# The databases are no prerequisites, so that these targets never start a
# stage. A database that is missing fails the check.
check-spares:
	@mkdir -p $(SPARES_CHECKS)
	SPARES_DB=$(BUILD)/4_place.odb $(SPARES_CHECK) 2>&1 | tee $(SPARES_CHECKS)/placed.log

check-spares-final:
	@mkdir -p $(SPARES_CHECKS)
	SPARES_DB=$(BUILD)/8_final.odb $(SPARES_CHECK) 2>&1 | tee $(SPARES_CHECKS)/final.log

#---------------------------------------------------------------------------
# Bad inputs
#---------------------------------------------------------------------------

# Each copy of the placed layout holds one fault in the spare group or the
# revision bit named here, and the check must fail on it with the FAIL
# line given. Entry case:line, with dots for spaces. The line names the
# faulty cell, since the layout may fail the same item for other cells.
SPARES_GROUP    := 38
SPARES_BIT      := 2
SPARES_FAULTS   := moved_group:FAIL.spare.groups.as.planned:.*group.$(SPARES_GROUP).[0-9.]+.um.from.its.point \
                   empty_channel:FAIL.spare.regions:.*channel.0.empty \
                   corner_emptied:FAIL.spare.reach:.*limit.25.um \
                   missing_cell:FAIL.spare.count.and.mix:.*spare_$(SPARES_GROUP)_nand2_1.missing \
                   loaded_output:FAIL.spare.gate.outputs:.*spare_$(SPARES_GROUP)_nand2_0/Y.drives \
                   off_chain:FAIL.spare.flip-flops:.*spare_$(SPARES_GROUP)_sdfh_0.SI.undriven \
                   mid_chain:FAIL.spare.flip-flops:.*spare_$(SPARES_GROUP)_sdfh_0.QN.feeds.the.working.scan.input \
                   gated_leaf:FAIL.spare.flip-flops:.*spare_$(SPARES_GROUP)_sdfh_1.CLK.behind.the.clock.gate \
                   pair_apart:FAIL.revision.pairs:.*bit.$(SPARES_BIT).cells.not.abutting \
                   wrong_cell:FAIL.revision.pairs:.*bit.$(SPARES_BIT).on.u_[a-z]+,.the.value
SPARES_FAULT_DIR := $(SPARES_CHECKS)/faults

check-spares-fails:
	@mkdir -p $(SPARES_FAULT_DIR)
	@test -f $(BUILD)/4_place.odb || { echo "check-spares-fails: no layout at $(BUILD)/4_place.odb"; exit 1; }
	@status=0; \
	for entry in $(SPARES_FAULTS); do \
	    case=$${entry%%:*}; expected=$${entry#*:}; \
	    copy=$(SPARES_FAULT_DIR)/$$case.odb; log=$(SPARES_FAULT_DIR)/$$case.log; rm -f $$copy; \
	    if ! SPARES_FAULT=$$case SPARES_DB=$(BUILD)/4_place.odb SPARES_COPY=$$copy \
	        SPARES_GROUP=$(SPARES_GROUP) SPARES_BIT=$(SPARES_BIT) \
	        $(LAYOUT) tests/cases/spare_faults.tcl > $(SPARES_FAULT_DIR)/$$case.fault.log 2>&1; then \
	        echo "check-spares-fails: no $$case copy, see $(SPARES_FAULT_DIR)/$$case.fault.log"; status=1; continue; \
	    fi; \
	    if SPARES_DB=$$copy $(SPARES_CHECK) > $$log 2>&1; then \
	        echo "check-spares-fails: the check passed the $$case copy, see $$log"; status=1; \
	    elif ! found=$$(grep -E "^$$expected" $$log); then \
	        echo "check-spares-fails: the $$case copy failed without '$$expected', see $$log"; status=1; \
	    elif ! tail -n 1 $$log | grep -q "^check_spares: [0-9]* failed"; then \
	        echo "check-spares-fails: the check stopped short on the $$case copy, see $$log"; status=1; \
	    else \
	        echo "$$case: $$found"; \
	    fi; \
	done; exit $$status
