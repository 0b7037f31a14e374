#===========================================================================
# eco1.mk
# ECO 1: patched sources, synthesis, layout and sign-off of ame_eco1
#===========================================================================

ECO1            := build/ame_eco1
ECO1_SRC        := $(ECO1)/src
ECO1_PATCHES    := eco/rtl.patch eco/model.patch $(wildcard eco/tb.patch)

#---------------------------------------------------------------------------
# Patched copies
#---------------------------------------------------------------------------

# The frozen RTL, model and testbench are copied and patched under the
# ECO's build folder; the checkout itself is never patched.
$(eval $(call content_stamp,eco1_src,$(ECO1_PATCHES) $(wildcard rtl/*.sv model/*.sv model/sram/*.v tb/*.sv)))

$(ECO1_SRC)/patched: $(STAMPS)/eco1_src.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched

ECO1_RTL         = $(subst rtl/,$(ECO1_SRC)/rtl/,$(RTL))

#---------------------------------------------------------------------------
# Layout
#---------------------------------------------------------------------------

# The start is release 1.2's final database as make rebuilds it in the
# base build folder; the ECO itself checks it against release 1.2's hashes.
ECO1_BASE       := build/ame
ECO1_START      := $(ECO1_BASE)/8_final.odb $(ECO1_BASE)/8_final.def $(ECO1_BASE)/views/ame.v \
                   $(ECO1_BASE)/coupled/final/SS.spef $(ECO1_BASE)/coupled/final/FF.spef
ECO1_SCRIPTS    := eco/eco1.tcl eco/eco1_settings.tcl flow/settings.tcl flow/settings_backend.tcl \
                   $(CONSTRAINTS)

ifndef ROUTED_START
$(eval $(call content_stamp,eco1,$(ECO1_SCRIPTS)))

$(ECO1)/eco1.odb: $(STAMPS)/eco1.hash $(ECO1_START)
	@mkdir -p $(ECO1)
	BUILD_DIR=$(ECO1) $(LAYOUT) eco/eco1.tcl 2>&1 | tee $(ECO1)/eco1.log

# The final stage of the frozen flow reads its input as 7_eco.odb
$(ECO1)/7_eco.odb: $(ECO1)/eco1.odb
	cp $< $@
endif

# The ECO's own build folder, with no stage before the final one
ECO1_MAKE       := $(MAKE) --no-print-directory BUILD=$(ECO1) ROUTED_START=1 HANDOFF=$(ECO1)/handoff \
                   TB_DIR=$(ECO1)/tb

.PHONY: eco1 eco1-timing eco1-checks

# Final database, views, GDS and hand-off of ECO 1, with the patched
# sources and their synthesis, which the level's sign-off reads
eco1: $(ECO1)/7_eco.odb
	$(MAKE) --no-print-directory eco1-synth
	$(ECO1_MAKE) final handoff
	$(ECO1_MAKE) eco1-timing

eco1-timing:
	@mkdir -p $(BUILD)/checks
	BUILD_DIR=$(BUILD) $(LAYOUT) eco/eco1_timing.tcl 2>&1 | tee $(BUILD)/checks/eco1_timing.log

# The project's own layout checks on the ECO's layout
eco1-checks:
	$(ECO1_MAKE) -k backend-checks trunk-guard coupled-timing check-handoff-sdc

.PHONY: eco1-start-fails

# The ECO must stop, changing nothing, on a start that differs from
# release 1.2: here the final DEF with one comment line added.
ECO1_BAD_START  := $(ECO1)/bad_start
eco1-start-fails: $(ECO1_START)
	rm -rf $(ECO1_BAD_START)
	mkdir -p $(ECO1_BAD_START)/views $(ECO1_BAD_START)/coupled $(ECO1_BAD_START)/run
	ln -s $(abspath $(ECO1_BASE))/8_final.odb $(ECO1_BAD_START)/8_final.odb
	ln -s $(abspath $(ECO1_BASE))/views/ame.v $(ECO1_BAD_START)/views/ame.v
	ln -s $(abspath $(ECO1_BASE))/coupled/final $(ECO1_BAD_START)/coupled/final
	{ cat $(ECO1_BASE)/8_final.def; echo "# changed start"; } > $(ECO1_BAD_START)/8_final.def
	@if ECO1_START_DIR=$(ECO1_BAD_START) BUILD_DIR=$(ECO1_BAD_START)/run $(LAYOUT) eco/eco1.tcl \
	    > $(ECO1_BAD_START)/eco1.log 2>&1; then \
	    echo "eco1-start-fails: the ECO ran on a changed start"; exit 1; fi
	@grep -m 1 "8_final.def has sha256 .* nothing changed" $(ECO1_BAD_START)/eco1.log || \
	    { echo "eco1-start-fails: the ECO failed for another reason, see $(ECO1_BAD_START)/eco1.log"; exit 1; }
	@if [ -e $(ECO1_BAD_START)/run/eco1.odb ]; then echo "eco1-start-fails: a database was written"; exit 1; fi
	@echo "eco1-start-fails: the ECO stops on a changed start, as it must"
