# =============================================================================
# model.mk : protocol model checks
# =============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= $(MODEL_DIR)/../build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# model:scheme:expected failing property (underscores for spaces)
MODEL_RUNS := \
  ame_pipeline:0:pass \
  ame_pipeline:1:two_RMWs_share_an_entry \
  ame_pipeline:2:same-word_order \
  ame_pipeline:3:same-word_order \
  ame_pipeline:4:reply_value \
  ame_messages:0:pass \
  ame_messages:1:host_argument_data \
  ame_messages:2:flag_on_host_response

.PHONY: model model-deps

model-deps:
	apt-get install -y rumur

# Bad schemes run on one thread so that the first counterexample, and with it
# the failing property, is the same on every run.
model:
	@command -v rumur >/dev/null || { echo "model: rumur not installed (make model-deps)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; scheme=$${rest%%:*}; \
	  expect=$$(echo "$${rest#*:}" | tr '_' ' '); \
	  base=$(MODEL_BUILD)/$${name}_s$$scheme; \
	  sed "s/^\(  SCHEME *: *\)0;/\1$$scheme;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  grep -q "^  SCHEME *: *$$scheme;" $$base.m || { echo "$$name scheme $$scheme: switch not set"; status=1; continue; }; \
	  threads=1; [ "$$expect" = pass ] && threads=$(MODEL_THREADS); \
	  rumur --deadlock-detection off --threads $$threads --output $$base.c $$base.m \
	    && gcc -O2 -mcx16 -o $$base $$base.c -lpthread \
	    || { echo "$$name scheme $$scheme: build failed"; status=1; continue; }; \
	  start=$$(date +%s); \
	  rc=0; timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1 || rc=$$?; \
	  secs=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states' $$base.log | tail -1 || true); \
	  if [ $$rc -eq 124 ]; then \
	    echo "FAIL $$name scheme $$scheme: timed out after $(MODEL_TIMEOUT) s"; status=1; \
	  elif [ "$$expect" = pass ]; then \
	    if [ $$rc -eq 0 ] && grep -q "No error found" $$base.log; then \
	      echo "PASS $$name scheme $$scheme: no error, $$states, $$secs s"; \
	    else \
	      echo "FAIL $$name scheme $$scheme: see $$base.log"; status=1; \
	    fi; \
	  else \
	    if [ $$rc -ne 0 ] && grep -q "failed.*: $$expect" $$base.log; then \
	      echo "PASS $$name scheme $$scheme: counterexample for \"$$expect\", $$states, $$secs s"; \
	    else \
	      echo "FAIL $$name scheme $$scheme: expected \"$$expect\", see $$base.log"; status=1; \
	    fi; \
	  fi; \
	done; \
	exit $$status
