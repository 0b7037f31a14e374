#===========================================================================
# backend.mk
# Hand-off views, final picture and layout checks
#===========================================================================

# Included by the Makefile after tools/tools.mk, which gives LAYOUT,
# PICTURE and NETLIST_SIMULATE; BUILD is the design's build folder. The checks
# pipe into tee, so they need the Makefile's pipefail shell flags.

KIT_DIR         ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_LEFS        := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach flavour,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(KIT_DIR)/lef/$(macro).lef)
KIT_GDS         := $(foreach flavour,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_VERILOG     := $(KIT_DIR)/verilog/stdcell
PYTHON_KLAYOUT  ?= $(or $(PYTHON_EXE),python3)

VIEWS           := $(BUILD)/views
COUPLED         := $(BUILD)/coupled
CHECKS          := $(BUILD)/checks
BAD             := $(BUILD)/bad_inputs
FINAL_DEF       := $(BUILD)/8_final.def
FINAL_GDS       := $(BUILD)/8_final.gds
ABSTRACT        := $(VIEWS)/ame.lef
LAYOUT_ENV      := LAYOUT_LEFS="$(KIT_LEFS)"

#---------------------------------------------------------------------------
# Parasitics with the chip's buses
#---------------------------------------------------------------------------

# The router's extractor leaves out pinless nets, so OpenROAD extracts the
# layout with a wire on every reserved M7 track and folds them out.
# The bus factors stand in the back-end settings, so a change there
# extracts again too.
EXTRACT_COUPLED := openroad -no_splash -exit -threads $(THREADS) flow/coupled_parasitics.tcl
$(eval $(call content_stamp,coupled,flow/coupled_parasitics.tcl $(BACK_END)))

ifndef ROUTED_START
$(COUPLED)/route/SS.spef $(COUPLED)/route/FF.spef &: $(BUILD)/6_route.odb $(STAMPS)/coupled.hash
	COUPLED_DEF=$(BUILD)/6_route.def COUPLED_DIR=$(COUPLED)/route \
	    $(EXTRACT_COUPLED) 2>&1 | tee $(BUILD)/6_coupled.log

$(COUPLED)/eco/SS.spef $(COUPLED)/eco/FF.spef &: $(BUILD)/7_eco_first.odb $(STAMPS)/coupled.hash
	COUPLED_DEF=$(BUILD)/7_eco_first.def COUPLED_DIR=$(COUPLED)/eco \
	    $(EXTRACT_COUPLED) 2>&1 | tee $(BUILD)/7_coupled.log

$(COUPLED)/eco_second/SS.spef $(COUPLED)/eco_second/FF.spef &: $(BUILD)/7_eco_second.odb $(STAMPS)/coupled.hash
	COUPLED_DEF=$(BUILD)/7_eco_second.def COUPLED_DIR=$(COUPLED)/eco_second \
	    $(EXTRACT_COUPLED) 2>&1 | tee $(BUILD)/7_coupled_second.log

endif

$(COUPLED)/final/SS.spef $(COUPLED)/final/FF.spef &: $(BUILD)/8_final.odb $(STAMPS)/coupled.hash
	COUPLED_DEF=$(FINAL_DEF) COUPLED_DIR=$(COUPLED)/final \
	    $(EXTRACT_COUPLED) 2>&1 | tee $(BUILD)/8_coupled.log

#---------------------------------------------------------------------------
# ECO in three rounds
#---------------------------------------------------------------------------

# The ECO repairs against the folded files, but the nets that it routes
# anew may land beside a chip wire. In a trial build on this flow, one
# round left a hold cell that it had sized down driving 8 um of new M7 wire
# at 117 ps of slew, so a second round repairs against the first round's
# result. The router also moves untouched neighbours: in run 32 the second
# round buffered one scoreboard data net into the completion select, and
# the router laid its twin into the same gate beside a chip wire, at 107.6
# ps of slew with the buses switching. A third round repairs against the
# second's result. The stage itself, 7_eco.odb, is the third round.
ifndef ROUTED_START
$(BUILD)/7_eco_first.odb: $(STAMPS)/eco.hash $(COUPLED)/route/SS.spef $(COUPLED)/route/FF.spef
	ECO_SPEF_DIR=$(COUPLED)/route ECO_OUTPUT=$(BUILD)/7_eco_first \
	    $(LAYOUT) flow/eco.tcl 2>&1 | tee $(BUILD)/7_eco_first.log

$(BUILD)/7_eco_second.odb: $(COUPLED)/eco/SS.spef $(COUPLED)/eco/FF.spef
	ECO_SPEF_DIR=$(COUPLED)/eco ECO_INPUT=$(BUILD)/7_eco_first.odb ECO_OUTPUT=$(BUILD)/7_eco_second \
	    $(LAYOUT) flow/eco.tcl 2>&1 | tee $(BUILD)/7_eco_second.log

$(BUILD)/7_eco.odb: $(COUPLED)/eco_second/SS.spef $(COUPLED)/eco_second/FF.spef
$(BUILD)/7_eco.odb: private export ECO_SPEF_DIR := $(COUPLED)/eco_second
$(BUILD)/7_eco.odb: private export ECO_INPUT := $(BUILD)/7_eco_second.odb
endif

#---------------------------------------------------------------------------
# Hand-off views
#---------------------------------------------------------------------------

.PHONY: views gds picture-final

$(FINAL_DEF): $(BUILD)/8_final.odb

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	$(PYTHON_KLAYOUT) flow/gds.py --def $(FINAL_DEF) --top ame \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(KIT_LEFS) --gds $(KIT_GDS) \
	    --out $@ 2>&1 | tee $(BUILD)/8_final_gds.log

# One session a corner, so that each view has its own corner's delays,
# with the chip's wires switching as in the ECO
$(VIEWS)/ame_%.lib: $(BUILD)/8_final.odb $(COUPLED)/final/SS.spef $(COUPLED)/final/FF.spef
	VIEW_CORNER=$* $(LAYOUT) flow/final.tcl 2>&1 | tee $(BUILD)/8_final_view_$*.log

views: $(FINAL_GDS) $(VIEWS)/ame_ss.lib $(VIEWS)/ame_ff.lib

picture-final: doc/ame_layout.png

# save_image writes nothing under -gui (GUI-0078), so the flag is dropped
doc/ame_layout.png: $(FINAL_DEF) scripts/layout_picture.tcl
	LAYOUT_DEF=$(FINAL_DEF) $(LAYOUT_ENV) PICTURE=$@ $(PICTURE:-gui=) scripts/layout_picture.tcl

#---------------------------------------------------------------------------
# Layout checks
#---------------------------------------------------------------------------

.PHONY: check-m7 check-clock-layers trunk-guard clock-report vt-share scan-shift check-placed-gates
.PHONY: scan-enable-timing backend-checks

# The final stage writes the abstract; OpenROAD reads it back and lists
# its shapes by layer.
check-m7: $(FINAL_GDS) $(BUILD)/8_final.odb
	@mkdir -p $(CHECKS)
	$(PYTHON_KLAYOUT) scripts/check_m7_tracks.py $(FINAL_GDS) $(ABSTRACT) 2>&1 | tee $(CHECKS)/m7_tracks.log
	ABSTRACT_LEF=$(ABSTRACT) $(OPENROAD) scripts/report_abstract.tcl 2>&1 | tee $(CHECKS)/abstract.log

check-clock-layers: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	LAYOUT_DEF=$(FINAL_DEF) $(LAYOUT_ENV) $(LAYOUT) scripts/clock_layers.tcl 2>&1 | tee $(CHECKS)/clock_layers.log

# The guard that the route and ECO stages run after each detailed route
trunk-guard: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	LAYOUT_DEF=$(FINAL_DEF) $(LAYOUT_ENV) $(LAYOUT) scripts/trunk_guard.tcl 2>&1 | tee $(CHECKS)/trunk_guard.log

clock-report: $(FINAL_DEF) $(VIEWS)/ame_ss.lib
	@mkdir -p $(CHECKS)
	status=0; for corner in ss ff; do \
	    LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(VIEWS)/ame_$$corner.spef CLOCK_CORNER=$$corner $(LAYOUT_ENV) \
	        $(LAYOUT) scripts/clock_report.tcl 2>&1 | tee $(CHECKS)/clock_report_$$corner.log || status=1; \
	done; exit $$status

vt-share: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	LAYOUT_DEF=$(FINAL_DEF) $(LAYOUT_ENV) $(LAYOUT) scripts/vt_share.tcl 2>&1 | tee $(CHECKS)/vt_share.log

# The chain description is tested against the netlist that it describes
scan-shift: $(BUILD)/8_final.odb $(SCAN_CHAINS)
	@mkdir -p $(CHECKS)
	python3 scripts/scan_shift.py $(VIEWS)/ame.v --chains $(SCAN_CHAINS) --work $(CHECKS)/scan_shift \
	    --kit-verilog $(KIT_VERILOG) --lef $(KIT_LEFS) \
	    --sim '$(NETLIST_SIMULATE)' 2>&1 | tee $(CHECKS)/scan_shift.log

# Own placement check of the macro clock gates and their pin buffers, on
# the layout after the tree
check-placed-gates: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	LAYOUT_DEF=$(FINAL_DEF) $(LAYOUT) scripts/check_placed_gates.tcl 2>&1 | tee $(CHECKS)/placed_gates.log

# Scan enable into every test-enable and scan-enable pin, in shift mode
# with the tester's budget. One OpenROAD session a corner, as sign-off
# times the block, on the hand-off parasitics. $(1) folder, $(2) corners,
# $(3) case file.
SCAN_ENABLE         := $(CHECKS)/scan_enable
SCAN_ENABLE_SESSION := $(OPENROAD) -threads $(THREADS) scripts/scan_enable_timing.tcl

define scan_enable_run
	@mkdir -p $(1)
	@status=0; for corner in $(2); do \
	    TIMING_CORNER=$$corner TIMING_DEF=$(FINAL_DEF) \
	        TIMING_SPEF=$(COUPLED)/final/$$(echo $$corner | tr a-z A-Z).spef \
	        TIMING_REPORT=$(1)/$$corner.rpt TIMING_CASE=$(3) \
	        $(SCAN_ENABLE_SESSION) > $(1)/$$corner.log 2>&1 || status=1; \
	    grep "^scan_enable_timing: " $(1)/$$corner.log || status=1; \
	    grep -q "^scan_enable_timing: PASS" $(1)/$$corner.log || status=1; \
	done; exit $$status
endef

scan-enable-timing: $(FINAL_DEF) $(FINAL_SPEFS)
	$(call scan_enable_run,$(SCAN_ENABLE),ss ff,)

backend-checks: check-m7 check-clock-layers clock-report vt-share scan-shift check-placed-gates \
    scan-enable-timing

#---------------------------------------------------------------------------
# Checks on bad inputs
#---------------------------------------------------------------------------

# Each bad input is made from a copy of a good result and must fail its
# check. The -bad targets run the check and fail with it; the -fails
# targets pass only when the check fails there.

BAD_CHECKS      := check-m7 check-m7-abstract check-m7-abstract-empty check-m7-abstract-cut \
                   check-clock-layers check-clock-layers-m7 trunk-guard trunk-guard-m7 \
                   clock-report vt-share scan-shift scan-shift-order

.PHONY: $(addsuffix -bad,$(BAD_CHECKS)) $(addsuffix -fails,$(BAD_CHECKS)) bad-inputs-fail

check-m7-bad: $(FINAL_GDS) $(BUILD)/8_final.odb
	@mkdir -p $(BAD)
	$(PYTHON_KLAYOUT) tests/cases/plant_m7_shape.py $(FINAL_GDS) $(BAD)/m7_planted.gds
	$(PYTHON_KLAYOUT) scripts/check_m7_tracks.py $(BAD)/m7_planted.gds $(ABSTRACT)

check-m7-abstract-bad: $(FINAL_GDS) $(BUILD)/8_final.odb
	@mkdir -p $(BAD)
	python3 tests/cases/spoil_abstract.py --fault bloat $(ABSTRACT) $(BAD)/ame_m7_bloated.lef
	$(PYTHON_KLAYOUT) scripts/check_m7_tracks.py $(FINAL_GDS) $(BAD)/ame_m7_bloated.lef

check-m7-abstract-empty-bad: $(FINAL_GDS) $(BUILD)/8_final.odb
	@mkdir -p $(BAD)
	python3 tests/cases/spoil_abstract.py --fault drop $(ABSTRACT) $(BAD)/ame_m7_dropped.lef
	$(PYTHON_KLAYOUT) scripts/check_m7_tracks.py $(FINAL_GDS) $(BAD)/ame_m7_dropped.lef

check-m7-abstract-cut-bad: $(BUILD)/8_final.odb
	@mkdir -p $(BAD)
	python3 tests/cases/spoil_abstract.py --fault cut $(ABSTRACT) $(BAD)/ame_cut.lef
	ABSTRACT_LEF=$(BAD)/ame_cut.lef $(OPENROAD) scripts/report_abstract.tcl

check-clock-layers-bad: $(FINAL_DEF)
	@mkdir -p $(BAD)
	python3 tests/cases/move_trunk_segment.py $(FINAL_DEF) $(BAD)/trunk_on_m3.def M3
	LAYOUT_DEF=$(BAD)/trunk_on_m3.def $(LAYOUT_ENV) $(LAYOUT) scripts/clock_layers.tcl

check-clock-layers-m7-bad: $(FINAL_DEF)
	@mkdir -p $(BAD)
	python3 tests/cases/move_trunk_segment.py $(FINAL_DEF) $(BAD)/trunk_on_m7.def M7
	LAYOUT_DEF=$(BAD)/trunk_on_m7.def $(LAYOUT_ENV) $(LAYOUT) scripts/clock_layers.tcl

trunk-guard-bad: $(FINAL_DEF)
	@mkdir -p $(BAD)
	python3 tests/cases/move_trunk_segment.py $(FINAL_DEF) $(BAD)/trunk_on_m3.def M3
	LAYOUT_DEF=$(BAD)/trunk_on_m3.def $(LAYOUT_ENV) $(LAYOUT) scripts/trunk_guard.tcl

trunk-guard-m7-bad: $(FINAL_DEF)
	@mkdir -p $(BAD)
	python3 tests/cases/move_trunk_segment.py $(FINAL_DEF) $(BAD)/trunk_on_m7.def M7
	LAYOUT_DEF=$(BAD)/trunk_on_m7.def $(LAYOUT_ENV) $(LAYOUT) scripts/trunk_guard.tcl

clock-report-bad: $(FINAL_DEF)
	@mkdir -p $(BAD)
	LAYOUT_DEF=$(FINAL_DEF) BAD_DEF=$(BAD)/late_port_register.def $(LAYOUT_ENV) \
	    $(LAYOUT) tests/cases/delay_port_register.tcl
	LAYOUT_DEF=$(BAD)/late_port_register.def CLOCK_CORNER=ss $(LAYOUT_ENV) $(LAYOUT) scripts/clock_report.tcl

vt-share-bad: $(FINAL_DEF)
	@mkdir -p $(BAD)
	python3 tests/cases/plant_slvt.py $(FINAL_DEF) $(BAD)/slvt_planted.def
	LAYOUT_DEF=$(BAD)/slvt_planted.def $(LAYOUT_ENV) $(LAYOUT) scripts/vt_share.tcl

scan-shift-bad: $(BUILD)/8_final.odb $(SCAN_CHAINS)
	@mkdir -p $(BAD)
	python3 tests/cases/cut_scan_chain.py $(VIEWS)/ame.v $(BAD)/ame_cut_chain.v
	python3 scripts/scan_shift.py $(BAD)/ame_cut_chain.v --chains $(SCAN_CHAINS) --work $(BAD)/scan_shift \
	    --kit-verilog $(KIT_VERILOG) --lef $(KIT_LEFS) \
	    --sim '$(NETLIST_SIMULATE)'

scan-shift-order-bad: $(BUILD)/8_final.odb $(SCAN_CHAINS)
	@mkdir -p $(BAD)
	python3 tests/cases/swap_scan_cells.py $(SCAN_CHAINS) $(BAD)/ame_swapped_chains.txt
	python3 scripts/scan_shift.py $(VIEWS)/ame.v --chains $(BAD)/ame_swapped_chains.txt \
	    --work $(BAD)/scan_shift_order --kit-verilog $(KIT_VERILOG) --lef $(KIT_LEFS) \
	    --sim '$(NETLIST_SIMULATE)'

# A bad input passes only when its check ran and named the planted fault,
# so that a missing rule, file or tool is not taken for a catch.
FAULT_check-m7                := GDS, 1 M7 shapes on a reserved track
FAULT_check-m7-abstract       := abstract, 1 M7 shapes on a reserved track
FAULT_check-m7-abstract-empty := has no M7 obstruction or pin
FAULT_check-m7-abstract-cut   := is discarded due to errors
FAULT_check-clock-layers      := below M5 away from its pins
FAULT_check-clock-layers-m7   := um above M6
FAULT_trunk-guard             := off M5-M6 on M3
FAULT_trunk-guard-m7          := off M5-M6 on M7
FAULT_clock-report            := from the mean, 1 over
FAULT_vt-share                := vt_share: FAIL
FAULT_scan-shift              := is cut at net
FAULT_scan-shift-order        := shifts against the description

define must_fail
$(1)-fails:
	@mkdir -p $(BAD)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1)-bad > $(BAD)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a bad input, see $(BAD)/$(1).log"; exit 1; \
	elif ! grep -q '$(FAULT_$(1))' $(BAD)/$(1).log; then \
	    echo "$(1): the check did not name the planted fault, see $(BAD)/$(1).log"; exit 1; \
	else \
	    echo "$(1): fails on its bad input as it must"; grep -m 2 '$(FAULT_$(1))' $(BAD)/$(1).log; \
	fi
endef
$(foreach check,$(BAD_CHECKS),$(eval $(call must_fail,$(check))))

bad-inputs-fail: $(addsuffix -fails,$(BAD_CHECKS)) check-placed-gates-fails scan-enable-timing-fails

# Checks with two planted faults, which pass their -fails target only when
# the check names both. FAULTS_ holds a pattern of each.

.PHONY: check-placed-gates-bad check-placed-gates-fails scan-enable-timing-bad scan-enable-timing-fails

check-placed-gates-bad: $(FINAL_DEF)
	@mkdir -p $(BAD)
	LAYOUT_DEF=$(FINAL_DEF) BAD_DEF=$(BAD)/macro_gate_moved.def $(LAYOUT) tests/cases/move_macro_gate.tcl
	LAYOUT_DEF=$(BAD)/macro_gate_moved.def $(LAYOUT) scripts/check_placed_gates.tcl

FAULTS_check-placed-gates := "^FAIL u_desc_table.u_table: gate .* from its planned place" \
                             "^FAIL u_reply_gen.u_queue: pin buffer .* from the macro clock pin"

scan-enable-timing-bad: $(FINAL_DEF) $(FINAL_SPEFS)
	$(call scan_enable_run,$(BAD)/scan_enable,ss,tests/cases/scan_enable_late.tcl)

FAULTS_scan-enable-timing := "FAIL at SS, setup of scan_en (rise|fall) at macro clock gate TE: slack -" \
                             "FAIL at SS, (setup|hold) of scan_en (rise|fall) untimed at u_desc_table.u_table.u_macro_gate.u_cell/SE"

define must_fail_twice
$(1)-fails:
	@mkdir -p $(BAD)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1)-bad > $(BAD)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a bad input, see $(BAD)/$(1).log"; exit 1; fi
	@for fault in $(FAULTS_$(1)); do \
	    grep -m 1 -E "$$$$fault" $(BAD)/$(1).log || \
	    { echo "$(1): the check did not name the fault '$$$$fault', see $(BAD)/$(1).log"; exit 1; }; done
	@echo "$(1): fails on its bad input as it must"
endef
$(foreach check,check-placed-gates scan-enable-timing,$(eval $(call must_fail_twice,$(check))))
