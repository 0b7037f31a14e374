#===========================================================================
# function.mk
# ECO 1 synthesis and four-state reset run
#===========================================================================

#---------------------------------------------------------------------------
# Synthesis of the patched RTL
#---------------------------------------------------------------------------

# The patched files appear when eco1-src applies the patches
$(ECO1_RTL): $(ECO1_SRC)/patched ;

$(eval $(call content_stamp,eco1_synth,$(ECO1_RTL) tools/synth.tcl $(CONSTRAINTS) $(SETTINGS)))

.PHONY: eco1-synth

eco1-synth: $(ECO1)/1_synth.v

$(ECO1)/1_synth.v: $(STAMPS)/eco1_synth.hash
	$(SYNTH) $(ECO1) $(THREADS) $(ECO1_RTL) 2>&1 | tee $(ECO1)/1_synth.log

#---------------------------------------------------------------------------
# Four-state reset run
#---------------------------------------------------------------------------

# tb/tb.mk's reset runs on the patched copies. The rules are written out
# here because the ones in tb/tb.mk read the checkout's bench and build
# their bad copy from the checkout's RTL.
ECO1_RESET_X_DIR  := $(ECO1)/reset_x
ECO1_RESET_X_COPY := $(ECO1_RESET_X_DIR)/enable_unreset
ECO1_RESET_X_TB    = $(ECO1_SRC)/tb/reset_x_tb.sv
ECO1_RESET_X_RTL     = $(subst model/,$(ECO1_SRC)/model/,$(subst rtl/,$(ECO1_SRC)/rtl/,$(RTL_FILES)))

.PHONY: eco1-reset-x eco1-reset-x-negative

eco1-reset-x: $(ECO1_SRC)/patched
	@mkdir -p $(ECO1_RESET_X_DIR)
	$(call four_state_run,reset_x_tb,$(ECO1_RESET_X_RTL) $(ECO1_RESET_X_TB),$(CELL_MODELS),,$(ECO1_RESET_X_DIR)/reset_x.log); \
	status=$$?; grep 'RESET-X' $(ECO1_RESET_X_DIR)/reset_x.log; exit $$status

# The same faults as reset-x-negative, the unreset enable on a copy of the
# patched RTL
eco1-reset-x-negative: $(ECO1_SRC)/patched
	@mkdir -p $(ECO1_RESET_X_DIR)
	@for fault in $(RESET_X_FAULTS); do \
	  plusarg=$${fault%%:*}; reason=$${fault#*:}; log=$(ECO1_RESET_X_DIR)/reset_x_$$plusarg.log; \
	  if $(call four_state_run,reset_x_tb,$(ECO1_RESET_X_RTL) $(ECO1_RESET_X_TB),$(CELL_MODELS),+$$plusarg,$$log); \
	  then echo "eco1-reset-x passed with +$$plusarg"; exit 1; fi; \
	  grep 'RESET-X' $$log; \
	  grep -q "RESET-X FAIL: .*$$reason" $$log || { echo "eco1-reset-x failed with +$$plusarg, but not on '$$reason'"; exit 1; }; \
	done; \
	python3 tests/cases/reset_faults.py enable_unreset $(ECO1_SRC)/rtl $(ECO1_RESET_X_COPY)/rtl > /dev/null; \
	files="$$(echo $(ECO1_RESET_X_RTL) | sed "s|$(ECO1_SRC)/rtl/|$(ECO1_RESET_X_COPY)/rtl/|g")"; \
	log=$(ECO1_RESET_X_COPY)/reset_x.log; \
	if $(call four_state_run,reset_x_tb,$$files $(ECO1_RESET_X_TB),$(CELL_MODELS),,$$log); \
	then echo "eco1-reset-x passed with the reply queue's enable left unreset"; exit 1; fi; \
	grep -m 1 'unknown at' $$log; grep 'RESET-X' $$log; \
	grep -q "RESET-X FAIL: .*unknown macro enable or gated clock samples" $$log || \
	  { echo "eco1-reset-x failed with the enable left unreset, but not on its macro check"; exit 1; }; \
	echo "eco1-reset-x fails without a reset, without an acknowledge and with an enable left unreset, as it must"
