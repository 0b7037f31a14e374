#===========================================================================
# records.mk
# Timing excerpts, cell table and DRC window coverage
#===========================================================================

# Included by the Makefile, which gives BUILD and its pipefail shell
# flags. LAYOUT comes from tools/tools.mk, KIT_LEFS and PYTHON_KLAYOUT
# from flow/backend.mk.
# The targets read finished results and start no flow stage, so their
# inputs are checked in the recipes, not made as prerequisites.

RECORDS             := build/records
RECORDS_BAD         := $(RECORDS)/bad
RECORDS_RUN         ?= this run
RECORDS_SIGNOFF     ?= build/signoff/ame
RECORDS_LAYOUT      ?= $(BUILD)/8_final.def

# Sign-off's own SS extraction where the run left it, else the flow's
RECORDS_SPEF        ?= $(firstword $(wildcard $(RECORDS_SIGNOFF)/parasitics/SS.spef) $(BUILD)/views/ame_ss.spef)

# Stage databases and logs of the analysis targets
RECORDS_BUILD       ?= $(BUILD)

# Release 1.1 targets of the cell table
RECORDS_PLACED_TARGET := 55000
RECORDS_HOLD_TARGET   := 3500

# Analysis runs of the layout tool take fewer threads than a build
RECORDS_THREADS     := 4
RECORDS_LAYOUT_RUN  := $(subst -threads $(THREADS),-threads $(RECORDS_THREADS),$(LAYOUT))

# The whole sign-off run's printed summary, which holds its verdict and
# the draw's window count
RECORDS_SIGNOFF_LOG ?= $(lastword $(sort $(wildcard runs/signoff/run*_summary.txt)))

.PHONY: records timing-excerpts cell-table drc-windows drc-draws
.PHONY: analysis hold-classes hold-paths repair-buffers power-split

records: timing-excerpts cell-table drc-windows

#---------------------------------------------------------------------------
# Timing excerpts
#---------------------------------------------------------------------------

# $(1) sign-off folder, $(2) output folder
define timing_excerpts_run
	@mkdir -p $(2)
	@rm -f $(2)/scoreboard_loop.rpt
	TIMING_DEF=$(RECORDS_LAYOUT) TIMING_SPEF=$(RECORDS_SPEF) TIMING_REPORT=$(2)/scoreboard_loop.rpt \
	    $(LAYOUT) scripts/timing_excerpts.tcl 2>&1 | tee $(2)/scoreboard_loop.log
	python3 scripts/timing_excerpts.py --signoff $(1) --loop $(2)/scoreboard_loop.rpt \
	    --run '$(RECORDS_RUN)' 2>&1 | tee $(2)/timing_excerpts.txt
endef

timing-excerpts:
	$(call timing_excerpts_run,$(RECORDS_SIGNOFF),$(RECORDS))

#---------------------------------------------------------------------------
# Cell table
#---------------------------------------------------------------------------

# $(1) layout
define cell_table_run
	@mkdir -p $(RECORDS)
	LAYOUT_DEF=$(1) LAYOUT_LEFS="$(KIT_LEFS)" SYNTH_NETLIST=$(RECORDS_BUILD)/1_synth.v \
	    SYNTH_CELLS=$(RECORDS_BUILD)/1_synth_cells.txt \
	    PLACED_TARGET=$(RECORDS_PLACED_TARGET) HOLD_TARGET=$(RECORDS_HOLD_TARGET) \
	    $(LAYOUT) scripts/cell_table.tcl
endef

cell-table:
	$(call cell_table_run,$(RECORDS_LAYOUT)) 2>&1 | tee $(RECORDS)/cell_table.txt

#---------------------------------------------------------------------------
# Hold cells, repair buffers and power
#---------------------------------------------------------------------------

analysis: hold-classes hold-paths repair-buffers power-split

hold-classes:
	@mkdir -p $(RECORDS)
	python3 scripts/hold_classes.py --build $(RECORDS_BUILD) --final $(RECORDS_LAYOUT) \
	    --lef $(KIT_LEFS) --run '$(RECORDS_RUN)' 2>&1 | tee $(RECORDS)/hold_classes.txt

repair-buffers:
	@mkdir -p $(RECORDS)
	python3 scripts/repair_buffers.py --build $(RECORDS_BUILD) --final $(RECORDS_LAYOUT) \
	    --run '$(RECORDS_RUN)' 2>&1 | tee $(RECORDS)/repair_buffers.txt

power-split:
	@mkdir -p $(RECORDS)
	python3 scripts/power_split.py --signoff $(RECORDS_SIGNOFF) --run '$(RECORDS_RUN)' \
	    2>&1 | tee $(RECORDS)/power_split.txt

# The clock tree stage is run again on a copy of the placed database, up
# to the tree report and up to setup repair, the last step before hold
# repair. Neither writes a database.
HOLD_STOPS          := tree=report_stage?tree setup=repair_timing?-setup?-setup_margin?$$repair_setup_margin

hold-paths:
	@mkdir -p $(RECORDS)/tree
	rm -f $(RECORDS)/hold_split.txt
	cp $(RECORDS_BUILD)/4_place.odb $(RECORDS)/tree/4_place.odb
	$(foreach stop,$(HOLD_STOPS), \
	    BUILD_DIR=$(RECORDS)/tree THREAD_COUNT=$(RECORDS_THREADS) \
	    HOLD_REPORT=$(RECORDS)/hold_paths_$(firstword $(subst =, ,$(stop))).rpt \
	    STOP_AFTER='$(subst ?, ,$(lastword $(subst =, ,$(stop))))' \
	    $(RECORDS_LAYOUT_RUN) scripts/hold_paths.tcl 2>&1 | tee $(RECORDS)/hold_paths_$(firstword $(subst =, ,$(stop))).log; \
	    python3 scripts/hold_split.py $(RECORDS)/hold_paths_$(firstword $(subst =, ,$(stop))).rpt \
	        --run '$(RECORDS_RUN), $(firstword $(subst =, ,$(stop)))' | tee -a $(RECORDS)/hold_split.txt;)

#---------------------------------------------------------------------------
# DRC draws and window coverage
#---------------------------------------------------------------------------

# The draw is weighted by the layout's wiring, so a seed list that covers
# one layout well does not carry over to another. On the released layout
# sign-off's own draw (seed 0) and seeds 1 to 6 covered 194 of its 330
# windows. A draw takes about ten minutes at four threads. One runs at a
# time, and a finished one is kept.
DRC_SEEDS           ?= 1 2 3 4 5 6
DRC_THREADS         := 4
DRC_DRAWS           ?= $(RECORDS_SIGNOFF)=$(RECORDS_SIGNOFF_LOG) \
                       $(patsubst %.log,%,$(wildcard build/so_drc_s*.log))

build/so_drc_s%.log:
	set -o pipefail; signoff run signoff/ame.toml --only drc --seed $* -j $(DRC_THREADS) \
	    --out build/so_drc_s$* 2>&1 | tee $@.part
	mv $@.part $@

# Draws run in turn, however many jobs make has
.NOTPARALLEL: drc-draws

drc-draws: $(foreach seed,$(DRC_SEEDS),build/so_drc_s$(seed).log)

drc-windows:
	@mkdir -p $(RECORDS)
	$(PYTHON_KLAYOUT) scripts/drc_windows.py --list $(DRC_DRAWS) 2>&1 | tee $(RECORDS)/drc_windows.txt

#---------------------------------------------------------------------------
# Bad inputs
#---------------------------------------------------------------------------

# Each -bad target runs a record script on a broken copy of its input and
# fails with it; each -fails target passes only when the script failed
# and named the fault. The copies: a sign-off setup report cut inside a
# path, a layout with one hold cell renamed, and a draw whose log stops
# before its verdict.

RECORDS_CHECKS      := timing-excerpts cell-table drc-windows

.PHONY: $(addsuffix -bad,$(RECORDS_CHECKS)) $(addsuffix -fails,$(RECORDS_CHECKS)) records-fail

timing-excerpts-bad:
	@mkdir -p $(RECORDS_BAD)/signoff
	rm -rf $(RECORDS_BAD)/signoff/timing
	cp -r $(RECORDS_SIGNOFF)/timing $(RECORDS_BAD)/signoff/timing
	head -n 150 $(RECORDS_SIGNOFF)/timing/func/SS/setup.rpt > $(RECORDS_BAD)/signoff/timing/func/SS/setup.rpt
	$(call timing_excerpts_run,$(RECORDS_BAD)/signoff,$(RECORDS_BAD)/timing)

cell-table-bad:
	@mkdir -p $(RECORDS_BAD)
	hold=$$(grep -m 1 -oE '^ +- hold[0-9]+ ' $(RECORDS_LAYOUT) | awk '{print $$2}'); \
	    test -n "$$hold"; \
	    sed -E "s/([ (])$$hold /\1stray_$$hold /g" $(RECORDS_LAYOUT) > $(RECORDS_BAD)/stray_cell.def
	$(call cell_table_run,$(RECORDS_BAD)/stray_cell.def)

drc-windows-bad:
	@mkdir -p $(RECORDS_BAD)/draw
	draw=$(firstword $(DRC_DRAWS)); folder=$${draw%%=*}; log=$${draw#*=}; \
	    test "$$log" != "$$draw" || log=$$folder.log; \
	    ln -sfn $(CURDIR)/$$folder/drc $(RECORDS_BAD)/draw/drc; \
	    grep -v '^SIGNOFF ' $$log > $(RECORDS_BAD)/draw.log
	$(PYTHON_KLAYOUT) scripts/drc_windows.py $(RECORDS_BAD)/draw

FAULT_timing-excerpts := is cut short before its arrival time
FAULT_cell-table      := cells of no known kind
FAULT_drc-windows     := has no verdict line

define records_must_fail
$(1)-fails:
	@mkdir -p $(RECORDS_BAD)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1)-bad > $(RECORDS_BAD)/$(1).log 2>&1; then \
	    echo "$(1): the script passed a bad input, see $(RECORDS_BAD)/$(1).log"; exit 1; \
	elif ! grep -q '$(FAULT_$(1))' $(RECORDS_BAD)/$(1).log; then \
	    echo "$(1): the script did not name the planted fault, see $(RECORDS_BAD)/$(1).log"; exit 1; \
	else \
	    echo "$(1): fails on its bad input as it must"; grep -m 2 '$(FAULT_$(1))' $(RECORDS_BAD)/$(1).log; \
	fi
endef
$(foreach check,$(RECORDS_CHECKS),$(eval $(call records_must_fail,$(check))))

records-fail: $(addsuffix -fails,$(RECORDS_CHECKS))
