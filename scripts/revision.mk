#===========================================================================
# revision.mk
# Revision tie cells of the ID register in a netlist
#===========================================================================

BUILD              ?= build/ame
FLOW_HOME          ?= /opt/orfs/flow
REVISION_NETLIST   ?= $(BUILD)/1_synth.v
REVISION_VALUE     := 0x01
REVISION_CHECKS    := $(BUILD)/checks/revision
REVISION_LEF_DIR   := $(FLOW_HOME)/platforms/asap7/lef
REVISION_LEFS      := $(addprefix $(REVISION_LEF_DIR)/, \
                      asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                      asap7sc7p5t_28_R_1x_220121a.lef \
                      fakeram_256x128.lef fakeram_256x64.lef fakeram7_64x256.lef)
REVISION_CHECK     := python3 scripts/check_revision_netlist.py --value $(REVISION_VALUE) \
                      $(addprefix --lef ,$(REVISION_LEFS))

.PHONY: check-revision-netlist check-revision-netlist-fails

# The netlist is no prerequisite, so that this target never starts a stage.
# Give REVISION_NETLIST=$(BUILD)/4_place.v for the placed netlist.
check-revision-netlist:
	@mkdir -p $(REVISION_CHECKS)
	$(REVISION_CHECK) $(REVISION_NETLIST) 2>&1 | tee $(REVISION_CHECKS)/check.log

#---------------------------------------------------------------------------
# Bad inputs
#---------------------------------------------------------------------------

# Each copy of the netlist holds one fault, and the check must fail on it
# with the FAIL line named here. Entry case:line, with dots for spaces. The
# case absent names a netlist that does not exist.
REVISION_FAULTS    := missing_cell:FAIL.cell.u_high.of.bit.3:.missing \
                      wrong_cell:FAIL.bit.0:.wired.to.u_low \
                      folded_net:FAIL.bit.5:.*reaches.no.cell.of.the.ID.read.path \
                      stranded_net:FAIL.bit.6:.*reaches.no.cell.of.the.ID.read.path \
                      unknown_cell:FAIL.read:.*a.cell.of.no.LEF.read \
                      absent:FAIL.read:.*No.such.file

check-revision-netlist-fails:
	@mkdir -p $(REVISION_CHECKS)
	@test -f $(REVISION_NETLIST) || { echo "check-revision-netlist-fails: no netlist at $(REVISION_NETLIST)"; exit 1; }
	@status=0; \
	for entry in $(REVISION_FAULTS); do \
	    case=$${entry%%:*}; expected=$${entry#*:}; \
	    copy=$(REVISION_CHECKS)/bad_$$case.v; log=$(REVISION_CHECKS)/bad_$$case.log; rm -f $$copy; \
	    if [ $$case != absent ]; then \
	        python3 tests/cases/revision_faults.py $$case $(REVISION_NETLIST) $$copy > /dev/null || { status=1; continue; }; \
	    fi; \
	    if $(REVISION_CHECK) $$copy > $$log 2>&1; then \
	        echo "check-revision-netlist: the check passed the $$case copy, see $$log"; status=1; \
	    elif ! grep -E "^$$expected" $$log; then \
	        echo "check-revision-netlist: the $$case copy failed without '$$expected', see $$log"; status=1; \
	    elif ! tail -n 1 $$log | grep -q "^check_revision_netlist: FAIL"; then \
	        echo "check-revision-netlist: the $$case copy gave no final FAIL line, see $$log"; status=1; \
	    else \
	        echo "check-revision-netlist: fails on the $$case copy as it must"; \
	    fi; \
	done; exit $$status
