#===========================================================================
# bench.mk
# ECO 1 testbench runs on the patched copy
#===========================================================================

ECO1_TB_DIR      := $(ECO1)/tb
ECO1_RTL_FILES    = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_BENCH_FILES  = $(addprefix $(ECO1_SRC)/,$(BENCH_FILES))
ECO1_OWN_FILES    = $(addprefix $(ECO1_SRC)/,$(OWN_BENCH_FILES))

# The level's own bench: release 1.2's twelve runs, with test=fetch in the
# place of the second random seed, which moves to the extra bench
ECO1_OWN_RUNS    := test=workload test=random:seed=1 test=fetch test=hazard test=reply test=slots \
                    test=errors test=core_reset test=reg_reset test=counterexamples test=test_mode \
                    test=input_delay
ECO1_BENCH_RUNS  := $(BENCH_RUNS) test=fetch

#---------------------------------------------------------------------------
# Runs
#---------------------------------------------------------------------------

.PHONY: eco1-bench

# The own runs without binds, as sign-off builds them, then every run with
# the bound checkers and covers, as make bench runs them
eco1-bench: $(ECO1_SRC)/patched
	@status=0; \
	echo "own bench, without binds:"; \
	$(MAKE) --no-print-directory bench TB_DIR=$(ECO1_TB_DIR)/own RTL_FILES="$(ECO1_RTL_FILES)" \
	    BENCH_FILES="$(ECO1_OWN_FILES)" BENCH_RUNS="$(ECO1_OWN_RUNS)" RUN_ARGS=+period_ns=$(PERIOD_NS) || status=1; \
	echo "bound bench:"; \
	$(MAKE) --no-print-directory bench TB_DIR=$(ECO1_TB_DIR)/bound RTL_FILES="$(ECO1_RTL_FILES)" \
	    BENCH_FILES="$(ECO1_BENCH_FILES)" BENCH_RUNS="$(ECO1_BENCH_RUNS)" || status=1; \
	exit $$status

#---------------------------------------------------------------------------
# Fetch checks seen failing
#---------------------------------------------------------------------------

# Each fetch check of test=fetch must fail on its bad copy of the patched
# RTL, in the files of sign-off's own bench, and pass on the good copy.
# Entry case:message, with dots for spaces.
ECO1_FAULT_DIR   := $(ECO1)/fetch_faults
ECO1_FAULTS      := written_back:write.request.to.word \
                    counted_as_handler_error:ERR_HANDLER.reads \
                    unheld:offered.before.the.response.of.the.fetch.of.message

.PHONY: eco1-fetch-negative

$(ECO1_FAULT_DIR)/%/copied: $(ECO1_SRC)/patched tests/cases/fetch_faults.py
	@mkdir -p $(@D)
	python3 tests/cases/fetch_faults.py $* $(ECO1_SRC)/rtl $(@D)/rtl
	@touch $@

eco1-fetch-negative: $(ECO1_SRC)/patched $(foreach entry,$(ECO1_FAULTS),$(ECO1_FAULT_DIR)/$(firstword $(subst :, ,$(entry)))/copied)
	@$(MAKE) --no-print-directory bench TB_DIR=$(ECO1_TB_DIR)/own RTL_FILES="$(ECO1_RTL_FILES)" \
	    BENCH_FILES="$(ECO1_OWN_FILES)" BENCH_RUNS=test=fetch RUN_ARGS=+period_ns=$(PERIOD_NS) > /dev/null || \
	  { echo "eco1-fetch-negative: test=fetch fails on the good copy"; exit 1; }
	@echo "good copy: test=fetch passes"
	@for entry in $(ECO1_FAULTS); do \
	  case=$${entry%%:*}; message=$$(echo $${entry#*:} | tr . ' '); dir=$(ECO1_FAULT_DIR)/$$case; \
	  rtl="$$(echo $(ECO1_RTL_FILES) | sed "s|$(ECO1_SRC)/rtl/|$$dir/rtl/|g")"; \
	  $(MAKE) --no-print-directory bench TB_DIR=$$dir RTL_FILES="$$rtl" BENCH_FILES="$(ECO1_OWN_FILES)" \
	      BENCH_RUNS=test=fetch RUN_ARGS=+period_ns=$(PERIOD_NS) > $$dir/make.log 2>&1 || true; \
	  log=$$dir/test-fetch.log; \
	  if [ ! -s $$log ]; then echo "eco1-fetch-negative: no log of test=fetch with $$case"; exit 1; fi; \
	  if $(call bench_verdict,$$log); then echo "eco1-fetch-negative: test=fetch passed with $$case"; exit 1; fi; \
	  echo "$$case, test=fetch:"; \
	  grep -m 1 "$$message" $$log || \
	    { echo "eco1-fetch-negative: test=fetch failed with $$case, but not on '$$message'"; exit 1; }; \
	done; \
	echo "eco1-fetch-negative: every fetch check fails on its bad copy, as it must"
