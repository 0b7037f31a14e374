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
