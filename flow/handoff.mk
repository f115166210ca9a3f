# Hand-off to chip integration

# Hand-off views of the block, from the routed database, one corner a session
TOP_VIEWS := $(TOP)/views/olearia_hbe.lef $(foreach corner,SS TT FF,$(TOP)/views/olearia_hbe_$(corner).lib)

$(TOP)/views/olearia_hbe.lef: $(TOP)/final.odb flow/olearia_hbe/views.tcl $(TOP_TCL)
	$(call run_stage,HBE_VIEW=lef $(OPENROAD) flow/olearia_hbe/views.tcl)

$(TOP)/views/olearia_hbe_%.lib: $(TOP)/final.odb $(TOP)/final.spef flow/olearia_hbe/views.tcl $(TOP_TCL)
	$(call run_stage,HBE_VIEW=$* HBE_CORNERS=$* $(OPENROAD) flow/olearia_hbe/views.tcl)

# Hand-off: GDS, LEF, Liberty per corner, netlist, parasitics and constraints of both levels
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: $(TOP)/final.gds $(TOP_VIEWS) $(TOP)/final.v $(TOP)/final.spef $(CHAN)/final.gds $(CHAN_VIEWS) \
  $(CHAN)/final.v $(CHAN)/final.spef
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/olearia_hbe $(HANDOFF)/hbe_chan
	cp $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP_VIEWS) constraints/olearia_hbe.sdc $(HANDOFF)/olearia_hbe/
	cp $(CHAN)/final.gds $(CHAN)/final.v $(CHAN)/final.spef $(CHAN_VIEWS) constraints/hbe_chan.sdc $(HANDOFF)/hbe_chan/
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > SHA256SUMS
