#===========================================================================
# Makefile
# Build of the dispatch engine from RTL to sign-off
#===========================================================================

include tools/tools.mk

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -ec
.DEFAULT_GOAL   := place

BUILD           := build/ame
STAMPS          := $(BUILD)/stamps
export BUILD_DIR := $(BUILD)

RTL             := $(sort $(wildcard rtl/*_pkg.sv)) \
                   $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
CONSTRAINTS     := constraints/grade.tcl constraints/ame_func.sdc constraints/ame_shift.sdc
SETTINGS        := flow/settings.tcl tools/tools.mk
BACK_END        := $(SETTINGS) $(wildcard flow/settings_backend.tcl tools/hooks/*.tcl)
OPENROAD        := openroad -no_splash -exit

#---------------------------------------------------------------------------
# Content stamps
#---------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their
# dates. Each stamp holds one hash of the stage's inputs and is rewritten
# only when that hash changes; the stage's outputs depend on the stamp.
define content_stamp
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL) tools/synth.tcl $(CONSTRAINTS) $(SETTINGS)))
$(eval $(call content_stamp,floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl flow/spares.tcl release/1.3/ame.lef $(CONSTRAINTS) $(SETTINGS)))
$(eval $(call content_stamp,pdn,$(BUILD)/2_floorplan.odb flow/pdn.tcl $(CONSTRAINTS) $(SETTINGS)))
$(eval $(call content_stamp,place,$(BUILD)/3_pdn.odb flow/place.tcl flow/spares.tcl $(CONSTRAINTS) $(SETTINGS) $(wildcard tools/hooks/*.tcl)))
$(eval $(call content_stamp,cts,$(BUILD)/4_place.odb flow/cts.tcl $(CONSTRAINTS) $(BACK_END)))
$(eval $(call content_stamp,route,$(BUILD)/5_cts.odb flow/route.tcl $(CONSTRAINTS) $(BACK_END)))
$(eval $(call content_stamp,eco,$(BUILD)/6_route.odb flow/eco.tcl $(CONSTRAINTS) $(BACK_END)))
$(eval $(call content_stamp,final,$(BUILD)/7_eco.odb flow/final.tcl $(CONSTRAINTS) $(BACK_END)))

FORCE:

#---------------------------------------------------------------------------
# Stages
#---------------------------------------------------------------------------

.PHONY: synth floorplan pdn place cts route eco final

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_cts.odb
route:     $(BUILD)/6_route.odb
eco:       $(BUILD)/7_eco.odb
final:     $(BUILD)/8_final.odb

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	$(SYNTH) $(BUILD) $(THREADS) $(RTL) 2>&1 | tee $(BUILD)/1_synth.log

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(BUILD)/3_pdn.log

$(BUILD)/4_place.odb: $(STAMPS)/place.hash
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(BUILD)/4_place.log

$(BUILD)/5_cts.odb: $(STAMPS)/cts.hash
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(BUILD)/5_cts.log

$(BUILD)/6_route.odb: $(STAMPS)/route.hash
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(BUILD)/6_route.log

$(BUILD)/7_eco.odb: $(STAMPS)/eco.hash
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(BUILD)/7_eco.log

$(BUILD)/8_final.odb: $(STAMPS)/final.hash
	$(LAYOUT) flow/final.tcl 2>&1 | tee $(BUILD)/8_final.log

#---------------------------------------------------------------------------
# Checks
#---------------------------------------------------------------------------

.PHONY: ci-flow check-floorplan check-floorplan-fails early

# The flow through placement and the floorplan check, as CI runs them. A
# constraint that names nothing only warns in the layout tool: fail on it.
ci-flow: place check-floorplan
	@if grep -E "STA-036[0-9]|STA-0471" $(BUILD)/4_place.log; then \
	    echo "ci-flow: the constraints name objects that do not exist"; exit 1; fi

check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# The floorplan check must fail, on each of the four faults planted in a
# copy of the placed layout
check-floorplan-fails: $(BUILD)/4_place.odb
	$(OPENROAD) tests/cases/floorplan_faults.tcl > $(BUILD)/floorplan_faults.log 2>&1
	@if PLACED_DEF=$(BUILD)/floorplan_faults.def $(OPENROAD) scripts/check_floorplan.tcl >> $(BUILD)/floorplan_faults.log 2>&1; then \
	    echo "check-floorplan: passed a layout with planted faults"; exit 1; fi
	@for fault in "banks .* face a" "1 missing" "off their edge or layer: 1"; do \
	    grep -E "^FAIL .*$$fault" $(BUILD)/floorplan_faults.log || \
	    { echo "check-floorplan: missed the fault '$$fault'"; exit 1; }; done
	@if PLACED_DEF=$(BUILD)/floorplan_die_fault.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_die_fault.log 2>&1; then \
	    echo "check-floorplan: passed a die off the set outline"; exit 1; fi
	@grep -E "^FAIL die .* as set" $(BUILD)/floorplan_die_fault.log || \
	    { echo "check-floorplan: missed the die off the set outline"; exit 1; }

# Constraints and taps on the placed DEF
early: $(BUILD)/4_place.odb
	signoff run signoff/ame.toml --early $(BUILD)/4_place.def

.PHONY: check-placed check-placed-fails

# Placement, supplies and the constraints that the layout tool only warns of
check-placed: $(BUILD)/4_place.odb
	$(LAYOUT) scripts/check_placed.tcl 2>&1 | tee $(BUILD)/check_placed.log

# The placement check must fail on each of the five planted faults
check-placed-fails: $(BUILD)/4_place.odb
	$(LAYOUT) tests/cases/placed_faults.tcl > $(BUILD)/placed_faults.log 2>&1
	@if PLACED_DEF=$(BUILD)/placed_faults.def EXTRA_SDC=$(BUILD)/placed_faults.sdc \
	    $(LAYOUT) scripts/check_placed.tcl >> $(BUILD)/placed_faults.log 2>&1; then \
	    echo "check-placed: passed a layout with planted faults"; exit 1; fi
	@for fault in "constraints that match nothing" "unconstrained endpoints" "legal placement" \
	    "every VDD shape" "supply pins off"; do \
	    grep -E "^FAIL $$fault" $(BUILD)/placed_faults.log || \
	    { echo "check-placed: missed the fault '$$fault'"; exit 1; }; done
	@echo "check-placed-fails: each planted fault is found, as it must be"

.PHONY: stale-read-fails

# Each stale-read assertion must fire on a copy of the RTL that takes its
# macro word a cycle late, or grants a bank read beside a write. Entry
# case:message, with dots for spaces. The runs of the bench go in turn
# until one reports the message.
STALE_READ_DIR  := $(BUILD)/stale_read
STALE_READ_CASES := descriptor:descriptor.taken.without.a.table.read \
                    skid:skid.register.without.a.bank.read \
                    sb:taken.at.SB.without.a.bank.read \
                    host:host.data.taken.without.a.bank.read \
                    queue:reply.queue.word.taken.without.a.macro.read \
                    put_grant:put.read.granted.without.a.read \
                    host_grant:host.read.granted.without.a.read

stale-read-fails:
	@mkdir -p $(STALE_READ_DIR)
	@for entry in $(STALE_READ_CASES); do \
	  case=$${entry%%:*}; message=$${entry#*:}; copy=$(STALE_READ_DIR)/$$case; \
	  python3 tests/cases/late_read_consumers.py $$case rtl $$copy/rtl > /dev/null; \
	  files="$$(echo $(RTL_FILES) | sed "s|rtl/|$$copy/rtl/|g")"; \
	  found=""; \
	  for run in $(BENCH_RUNS); do \
	    log=$$copy/$$(echo $$run | tr '=:' '-_').log; \
	    $(call four_state_run,ame_tb,$$files $(BENCH_FILES),$(CELL_MODELS),+$$(echo $$run | sed 's/:/ +/g') +period_ns=$(PERIOD_NS),$$log) || true; \
	    if grep -q "stale read: .*$$message" $$log; then found=$$run; break; fi; \
	  done; \
	  if [ -z "$$found" ]; then echo "stale-read-fails: no run caught the case $$case"; exit 1; fi; \
	  echo "$$case: caught in test $${found#test=}"; \
	  grep -m 1 "stale read:" $$log; \
	done; \
	echo "stale-read-fails: every case is caught, as it must be"

# Equivalence of the placed netlist with the RTL
include tools/equiv.mk

#---------------------------------------------------------------------------
# Continuous integration
#---------------------------------------------------------------------------

.PHONY: ci

# Steps run in turn and are timed, and the first failure ends the run. A
# sign-off run with --only or --early passes only with SIGNOFF PARTIAL.
# The fetch, stream, notification, port-rule and one-line fault negatives
# (fourteen bench builds), the scoreboard depths from 24 to 32 (nine more) and the bench of
# level ame_1ghz are left to make signoff, since with them CI would run past
# its time limit.
ci:
	@begin=$$(date +%s); \
	step() { \
	    local name=$$1 start=$$(date +%s); shift; \
	    echo "ci: $$name"; \
	    if "$$@"; then echo "ci: $$name passed in $$(( $$(date +%s) - start )) s"; \
	    else echo "ci: $$name FAILED after $$(( $$(date +%s) - start )) s"; exit 1; fi; \
	}; \
	partial() { \
	    local level=$$1 out=$$2; shift 2; mkdir -p $$(dirname $$out); \
	    signoff run signoff/$$level.toml -j $(THREADS) --out $$out "$$@" 2>&1 | tee $$out.log && \
	    tail -n 1 $$out.log | grep -q '^SIGNOFF PARTIAL'; \
	}; \
	step function           partial ame build/signoff_ci --only lock,design,bench,coverage,mutants; \
	step bench-covers       $(MAKE) --no-print-directory bench; \
	step stale-read-fails   $(MAKE) --no-print-directory stale-read-fails; \
	step first-cycle-fails  $(MAKE) --no-print-directory first-cycle-negative; \
	step input-delay-fails  $(MAKE) --no-print-directory input-delay-negative; \
	step reset-x-fails      $(MAKE) --no-print-directory reset-x reset-x-negative; \
	step flow               $(MAKE) --no-print-directory ci-flow; \
	step check-placed       $(MAKE) --no-print-directory check-placed; \
	step check-placed-fails $(MAKE) --no-print-directory check-placed-fails; \
	step spares             $(MAKE) --no-print-directory check-spares check-spares-fails; \
	step revision-synth     $(MAKE) --no-print-directory check-revision-netlist check-revision-netlist-fails; \
	step revision           $(MAKE) --no-print-directory check-revision-netlist check-revision-netlist-fails \
	                            REVISION_NETLIST=$(BUILD)/4_place.v; \
	step equiv              $(MAKE) --no-print-directory equiv; \
	step equiv-fails        $(MAKE) --no-print-directory equiv-fails; \
	step early              partial ame build/signoff_early --early $(BUILD)/4_place.def; \
	step early-1ghz         partial ame_1ghz build/signoff_early_1ghz --early $(BUILD)/4_place.def; \
	step lock-1ghz          partial ame_1ghz build/signoff_ci_1ghz --only lock; \
	step floorplan-fails    $(MAKE) --no-print-directory check-floorplan-fails; \
	echo "ci: every step passed in $$(( $$(date +%s) - begin )) s"

#---------------------------------------------------------------------------
# Hand-off and full sign-off
#---------------------------------------------------------------------------

.PHONY: handoff signoff

HANDOFF         := build/handoff
PACKAGE         := $(BUILD)/package
SCAN_CHAINS     := $(PACKAGE)/ame_scan_chains.txt
GRADES          := 850mhz 1ghz
HANDOFF_NAMES   := $(foreach mode,func shift,$(foreach grade,$(GRADES),ame_$(mode)_$(grade) ame_$(mode)_$(grade)_ff))
HANDOFF_SDCS    := $(addprefix $(PACKAGE)/,$(addsuffix .sdc,$(HANDOFF_NAMES)))
FINAL_SPEFS     := $(BUILD)/coupled/final/SS.spef $(BUILD)/coupled/final/FF.spef
SDC_SESSION     := $(OPENROAD) -threads $(THREADS) flow/handoff_sdc.tcl
SDC_INPUTS      := $(BUILD)/8_final.odb $(BUILD)/8_final.def $(FINAL_SPEFS) constraints/grade.tcl \
                   flow/handoff_sdc.tcl flow/settings.tcl flow/settings_backend.tcl

# The chip's constraints are the project's with every port delay as a
# number. The reference register is found as sign-off finds it, in an
# OpenROAD session of one corner: the layout tool's session resolves the
# sign-off helper by another branch, which picks other registers in shift
# mode. The FF session only measures, for the header of the SS one.
# One set a mode and grade: $(1) mode, $(2) grade
define handoff_sdc_rules
$(PACKAGE)/ame_$(1)_$(2)_ff.arrivals: constraints/ame_$(1).sdc $(SDC_INPUTS)
	@mkdir -p $(PACKAGE)
	AME_GRADE=$(2) HANDOFF_MODE=$(1) HANDOFF_CORNER=ff HANDOFF_ARRIVALS=$$@ \
	    $(SDC_SESSION) 2>&1 | tee $(PACKAGE)/ame_$(1)_$(2)_ff.log

$(PACKAGE)/ame_$(1)_$(2).sdc: constraints/ame_$(1).sdc $(SDC_INPUTS) $(PACKAGE)/ame_$(1)_$(2)_ff.arrivals
	AME_GRADE=$(2) HANDOFF_MODE=$(1) HANDOFF_CORNER=ss HANDOFF_ARRIVALS=$(PACKAGE)/ame_$(1)_$(2)_ss.arrivals \
	    HANDOFF_OTHER=$(PACKAGE)/ame_$(1)_$(2)_ff.arrivals HANDOFF_SDC=$$@ \
	    $(SDC_SESSION) 2>&1 | tee $(PACKAGE)/ame_$(1)_$(2)_ss.log

# The same constraints counted from the FF arrivals, for hold at FF: with
# the SS numbers there, outputs read hold misses of about 60 ps that the
# block does not have, and inputs hide part of their hold loss.
$(PACKAGE)/ame_$(1)_$(2)_ff.sdc: constraints/ame_$(1).sdc $(SDC_INPUTS) $(PACKAGE)/ame_$(1)_$(2).sdc
	AME_GRADE=$(2) HANDOFF_MODE=$(1) HANDOFF_CORNER=ff HANDOFF_ARRIVALS=$(PACKAGE)/ame_$(1)_$(2)_ff_sdc.arrivals \
	    HANDOFF_OTHER=$(PACKAGE)/ame_$(1)_$(2)_ss.arrivals HANDOFF_SDC=$$@ \
	    $(SDC_SESSION) 2>&1 | tee $(PACKAGE)/ame_$(1)_$(2)_ff_sdc.log

# The FF files are kept, so that a second make finds nothing to redo
.SECONDARY: $(PACKAGE)/ame_$(1)_$(2)_ff.arrivals
endef

$(foreach mode,func shift,$(foreach grade,$(GRADES),$(eval $(call handoff_sdc_rules,$(mode),$(grade)))))

$(SCAN_CHAINS): $(BUILD)/8_final.odb flow/scan_chains.tcl constraints/ame_shift.sdc
	@mkdir -p $(PACKAGE)
	SCAN_CHAINS=$@ $(LAYOUT) flow/scan_chains.tcl 2>&1 | tee $(PACKAGE)/ame_scan_chains.log

SPARE_LIST      := $(PACKAGE)/ame_spare_cells.txt

$(SPARE_LIST): $(BUILD)/8_final.odb flow/spare_list.tcl
	@mkdir -p $(PACKAGE)
	SPARE_LIST=$@ $(LAYOUT) flow/spare_list.tcl 2>&1 | tee $(PACKAGE)/ame_spare_cells.log

handoff: views $(HANDOFF_SDCS) $(SCAN_CHAINS) $(SPARE_LIST)
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/8_final.gds          $(HANDOFF)/ame.gds
	cp $(BUILD)/views/ame.lef        $(HANDOFF)/ame.lef
	cp $(BUILD)/views/ame.v          $(HANDOFF)/ame.v
	cp $(BUILD)/views/ame_ss.lib     $(HANDOFF)/ame_ss.lib
	cp $(BUILD)/views/ame_ff.lib     $(HANDOFF)/ame_ff.lib
	cp $(BUILD)/views/ame_ss.spef    $(HANDOFF)/ame.spef
	cp $(BUILD)/coupled/final/SS.spef $(HANDOFF)/ame_ss.spef
	cp $(BUILD)/coupled/final/FF.spef $(HANDOFF)/ame_ff.spef
	cp $(HANDOFF_SDCS)               $(HANDOFF)/
	cp constraints/grade.tcl         $(HANDOFF)/grade.tcl
	cp $(PACKAGE)/ame_scan_chains.txt $(HANDOFF)/ame_scan_chains.txt
	cp $(SPARE_LIST)                 $(HANDOFF)/ame_spare_cells.txt

#---------------------------------------------------------------------------
# Hand-off constraints check
#---------------------------------------------------------------------------

.PHONY: check-handoff-sdc check-handoff-sdc-bad check-handoff-sdc-fails

HANDOFF_CHECKS  := $(BUILD)/checks/handoff_sdc
CHECK_SESSION   := $(OPENROAD) -threads $(THREADS) flow/handoff_sdc_check.tcl

# Each mode at SS and FF, with the file of that corner's numbers: the
# project's constraints first, then the hand-off file, read from the
# package alone, must give the same worst slacks within a picosecond.
check-handoff-sdc: handoff
	@mkdir -p $(HANDOFF_CHECKS)
	status=0; for grade in $(GRADES); do \
	  for run in func:ss:ame_func_$$grade func:ff:ame_func_$${grade}_ff \
	             shift:ss:ame_shift_$$grade shift:ff:ame_shift_$${grade}_ff; do \
	    mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; view=$${rest#*:}; name=$${mode}_$${grade}_$$corner; \
	    AME_GRADE=$$grade CHECK_SDC=constraints/ame_$$mode.sdc CHECK_NETLIST=$(HANDOFF)/ame.v \
	        CHECK_SPEF=$(HANDOFF)/ame_$$corner.spef CHECK_CORNER=$$corner CHECK_FIGURES=$(HANDOFF_CHECKS)/project_$$name.txt \
	        $(CHECK_SESSION) > $(HANDOFF_CHECKS)/project_$$name.log 2>&1 || status=1; \
	    grep "^handoff_sdc_check" $(HANDOFF_CHECKS)/project_$$name.log; \
	    AME_GRADE=$$grade CHECK_SDC=$(HANDOFF)/$$view.sdc CHECK_PACKAGE=$(HANDOFF) CHECK_NETLIST=$(HANDOFF)/ame.v \
	        CHECK_SPEF=$(HANDOFF)/ame_$$corner.spef CHECK_CORNER=$$corner \
	        CHECK_FIGURES=$(HANDOFF_CHECKS)/handoff_$$name.txt \
	        CHECK_REFERENCE=$(HANDOFF_CHECKS)/project_$$name.txt \
	        $(CHECK_SESSION) > $(HANDOFF_CHECKS)/handoff_$$name.log 2>&1 || status=1; \
	    grep "^handoff_sdc_check" $(HANDOFF_CHECKS)/handoff_$$name.log; \
	  done; \
	done; exit $$status

# A copy of the func file that sources the sign-off helper again and
# moves its input delays must fail, naming both faults
check-handoff-sdc-bad: handoff
	@mkdir -p $(HANDOFF_CHECKS)
	python3 tests/cases/handoff_sdc_outside.py $(HANDOFF)/ame_func_1ghz.sdc $(HANDOFF)/grade.tcl $(HANDOFF_CHECKS)/bad_package
	AME_GRADE=1ghz CHECK_SDC=constraints/ame_func.sdc CHECK_NETLIST=$(HANDOFF)/ame.v CHECK_SPEF=$(HANDOFF)/ame_ss.spef \
	    CHECK_CORNER=ss CHECK_FIGURES=$(HANDOFF_CHECKS)/bad_project.txt \
	    $(CHECK_SESSION) > $(HANDOFF_CHECKS)/bad_project.log 2>&1
	AME_GRADE=1ghz CHECK_SDC=$(HANDOFF_CHECKS)/bad_package/ame_func_1ghz.sdc CHECK_PACKAGE=$(HANDOFF_CHECKS)/bad_package \
	    CHECK_NETLIST=$(HANDOFF)/ame.v CHECK_SPEF=$(HANDOFF)/ame_ss.spef CHECK_CORNER=ss \
	    CHECK_FIGURES=$(HANDOFF_CHECKS)/bad_handoff.txt CHECK_REFERENCE=$(HANDOFF_CHECKS)/bad_project.txt \
	    $(CHECK_SESSION)

check-handoff-sdc-fails:
	@mkdir -p $(HANDOFF_CHECKS)
	@if $(MAKE) --no-print-directory check-handoff-sdc-bad > $(HANDOFF_CHECKS)/bad.log 2>&1; then \
	    echo "check-handoff-sdc: passed a bad input, see $(HANDOFF_CHECKS)/bad.log"; exit 1; fi
	@for fault in "outside the package" "input_setup slack .* differs"; do \
	    grep -E "^handoff_sdc_check: .*$$fault" $(HANDOFF_CHECKS)/bad.log || \
	    { echo "check-handoff-sdc: missed the fault '$$fault', see $(HANDOFF_CHECKS)/bad.log"; exit 1; }; done
	@echo "check-handoff-sdc-fails: both planted faults are found, as they must be"

#---------------------------------------------------------------------------
# Release views
#---------------------------------------------------------------------------

.PHONY: release

# Views that fit the repository are copied to RELEASE; the netlist, GDS
# and parasitics stay build products, and only their hashes are kept. Each
# entry is view:target:kept, with the target that makes the view. The
# views come from RELEASE_HANDOFF, which the target RELEASE_FROM builds.
# Earlier releases' views stand in release/1.2 and release/1.3.
RELEASE         := release
RELEASE_HANDOFF := $(HANDOFF)
RELEASE_FROM    := handoff
RELEASE_VIEWS   := ame.lef:final:release ame_ss.lib:views:release ame_ff.lib:views:release \
                   $(addsuffix .sdc:handoff:release,$(HANDOFF_NAMES)) \
                   grade.tcl:handoff:release ame_scan_chains.txt:handoff:release \
                   ame_spare_cells.txt:handoff:release \
                   ame.v:final:build ame.gds:gds:build ame.spef:final:build \
                   ame_ss.spef:views:build ame_ff.spef:views:build

release: $(RELEASE_FROM)
	@mkdir -p $(RELEASE)
	for entry in $(filter %:release,$(RELEASE_VIEWS)); do \
	    cp $(RELEASE_HANDOFF)/$${entry%%:*} $(RELEASE)/; done
	python3 scripts/release_manifest.py --built $(RELEASE_HANDOFF) --release $(RELEASE) \
	    $(addprefix --view ,$(RELEASE_VIEWS)) --out $(RELEASE)/manifest.txt

.PHONY: check-manifest check-manifest-fails

# Every view of the committed manifest, GDS, netlist and parasitics too,
# must rebuild to the same bytes. The hand-off is no prerequisite, so that
# the check never rewrites it while sign-off reads it.
check-manifest:
	python3 scripts/check_manifest.py --manifest $(RELEASE)/manifest.txt --built $(HANDOFF)

# A copy of the manifest with the GDS hash changed must fail on that view
check-manifest-fails:
	@mkdir -p $(BUILD)/checks
	python3 tests/cases/spoil_manifest.py $(RELEASE)/manifest.txt ame.gds $(BUILD)/checks/bad_manifest.txt
	@if python3 scripts/check_manifest.py --manifest $(BUILD)/checks/bad_manifest.txt --built $(HANDOFF) \
	    > $(BUILD)/checks/bad_manifest.log 2>&1; then \
	    echo "check-manifest: passed a manifest with a wrong GDS hash"; exit 1; fi
	@grep "^FAIL ame.gds:" $(BUILD)/checks/bad_manifest.log || \
	    { echo "check-manifest: missed the wrong GDS hash"; exit 1; }
	@echo "check-manifest-fails: the wrong GDS hash is found, as it must be"

# The one layout from an empty build folder, its hand-off (the timing
# sessions of each mode and grade four at a time), the sign-off command at
# each level (850 MHz and 1 GHz, both on that layout) and the project's own
# checks. The sign-off runs go in turn beside the own checks, which take a
# third of the threads. Every step runs; the target fails if any failed.
# SIGNOFF_FLAGS passes more options to the sign-off command, such as
# --record after a change that moves its figures.
SIGNOFF_FLAGS   :=
SIGNOFF_LOGS    := build/signoff_logs
CHECK_THREADS   := 4

signoff:
	rm -rf $(BUILD) $(HANDOFF) $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory -j 4 THREADS=3 handoff
	@mkdir -p $(SIGNOFF_LOGS)
	@run() { \
	    local name=$$1; shift; echo "signoff: $$name"; \
	    if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then echo "signoff: $$name passed"; \
	    else echo "signoff: $$name FAILED, see $(SIGNOFF_LOGS)/$$name.log"; return 1; fi; \
	}; \
	checks="$(MAKE) --no-print-directory THREADS=$(CHECK_THREADS)"; \
	( status=0; \
	  run sign-off          signoff run signoff/ame.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	  run sign-off-1ghz     signoff run signoff/ame_1ghz.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	  exit $$status ) & signoff_lane=$$!; \
	( status=0; \
	  run backend-checks    $$checks -k backend-checks trunk-guard || status=1; \
	  run spares            $$checks check-spares check-spares-final check-spares-fails || status=1; \
	  run revision-synth    $$checks check-revision-netlist check-revision-netlist-fails || status=1; \
	  run revision          $$checks check-revision-netlist check-revision-netlist-fails \
	                            REVISION_NETLIST=$(BUILD)/views/ame.v || status=1; \
	  run manifest          $$checks check-manifest check-manifest-fails || status=1; \
	  run abstract          $$checks check-abstract check-abstract-fails || status=1; \
	  run coupled-timing    $$checks coupled-timing || status=1; \
	  run handoff-sdc       $$checks check-handoff-sdc || status=1; \
	  run reset-x           $$checks reset-x || status=1; \
	  run bench-depth24     $$checks bench-depth24 || status=1; \
	  run fetch-negative    $$checks fetch-negative || status=1; \
	  run stream-negative   $$checks stream-negative || status=1; \
	  run ntf-negative      $$checks notification-negative || status=1; \
	  run port-negative     $$checks port-negative || status=1; \
	  run mutant-negative   $$checks mutant-negative || status=1; \
	  run bench-depths      $$checks bench-depths || status=1; \
	  exit $$status ) & check_lane=$$!; \
	status=0; \
	wait $$signoff_lane || status=1; \
	wait $$check_lane || status=1; \
	for level in sign-off sign-off-1ghz; do tail -n 1 $(SIGNOFF_LOGS)/$$level.log; done; \
	exit $$status

#---------------------------------------------------------------------------
# Picture
#---------------------------------------------------------------------------

.PHONY: picture picture-spares

picture: doc/ame_placed.png

picture-spares: doc/ame_spares.png

# The final placement with the spare groups and the revision pairs marked
doc/ame_spares.png: $(BUILD)/8_final.odb scripts/spare_picture.py
	$(PYTHON_KLAYOUT) scripts/spare_picture.py --def $(BUILD)/8_final.def \
	    $(addprefix --lef ,$(KIT_LEFS)) --out $@

doc/ame_placed.png: $(BUILD)/4_place.odb
	@printf '%s\n' \
	    'source flow/settings.tcl' \
	    'read_lef $$kit_tech_lef' \
	    'foreach lef [concat $$kit_cell_lefs [macro_lefs]] { read_lef $$lef }' \
	    'read_def $(BUILD)/4_place.def' \
	    'set hidden [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { list -display_option [list Layers/$$layer false] }]' \
	    'save_image -resolution 0.2 {*}[concat {*}$$hidden] $@' > $(BUILD)/picture.tcl
	$(PICTURE) $(BUILD)/picture.tcl

#---------------------------------------------------------------------------
# Back end and models
#---------------------------------------------------------------------------

-include flow/backend.mk
-include model/model.mk
include tb/tb.mk
-include scripts/coupling.mk
-include scripts/records.mk
-include scripts/abstract.mk
-include scripts/revision.mk
-include scripts/spares.mk

#---------------------------------------------------------------------------
# Clean
#---------------------------------------------------------------------------

.PHONY: clean

clean:
	rm -rf $(BUILD)
