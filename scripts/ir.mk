#===========================================================================
# ir.mk
# Static IR drop with the SRAMs at their specified power
#===========================================================================

# Included by the Makefile, which gives BUILD, OPENROAD and the pipefail
# shell flags. The target reads a finished layout and starts no flow
# stage. The activity is sign-off's own where a sign-off run left it; with
# none the script takes a default input activity and says so in its log.

IR_SRAM             := build/ir_sram
IR_SRAM_DEF         ?= $(BUILD)/8_final.def
IR_SRAM_ACTIVITY    ?= $(wildcard build/signoff/ame/activity/activity.tcl)
IR_SRAM_THREADS     := 4
IR_SRAM_RUN         := $(OPENROAD) -threads $(IR_SRAM_THREADS) scripts/ir_sram.tcl

# Power of each SRAM in the bad input: a hundred times the specified 3 mW
IR_SRAM_BAD_MW      := 300

.PHONY: ir-sram ir-sram-fails

ir-sram:
	@mkdir -p $(IR_SRAM)
	IR_DEF=$(IR_SRAM_DEF) IR_ACTIVITY=$(IR_SRAM_ACTIVITY) IR_OUT=$(IR_SRAM) \
	    $(IR_SRAM_RUN) 2>&1 | tee $(IR_SRAM)/ir_sram.log
	@grep -q '^PASS ir-sram' $(IR_SRAM)/ir_sram.log

ir-sram-fails:
	@mkdir -p $(IR_SRAM)/bad
	@if IR_DEF=$(IR_SRAM_DEF) IR_ACTIVITY=$(IR_SRAM_ACTIVITY) IR_OUT=$(IR_SRAM)/bad \
	    IR_SRAM_MW=$(IR_SRAM_BAD_MW) $(IR_SRAM_RUN) > $(IR_SRAM)/bad/ir_sram.log 2>&1; then \
	    echo "ir-sram: passed SRAMs at $(IR_SRAM_BAD_MW) mW, see $(IR_SRAM)/bad/ir_sram.log"; exit 1; fi
	@grep -E '^FAIL (VDD|VSS) worst drop' $(IR_SRAM)/bad/ir_sram.log || \
	    { echo "ir-sram: failed without a drop over the limit, see $(IR_SRAM)/bad/ir_sram.log"; exit 1; }
	@echo "ir-sram-fails: SRAMs at $(IR_SRAM_BAD_MW) mW fail the check, as they must"
