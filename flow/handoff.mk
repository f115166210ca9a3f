# Hand-off to chip integration

# The views are written from the routed databases of both levels into TOP_VIEWS_DIR, then
# collected with the GDS, netlists and parasitics into HANDOFF and read back from there.
HANDOFF ?= $(BUILD)/handoff
TOP_VIEWS_DIR ?= $(TOP)/views
HANDOFF_WORK := $(TOP_VIEWS_DIR)/readback
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

TOP_VIEWS := $(TOP_VIEWS_DIR)/olearia_hbe.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS_DIR)/olearia_hbe_$(corner).lib)
HANDOFF_SDC := $(foreach design,olearia_hbe hbe_chan, \
  $(foreach mode,$(HANDOFF_MODES),$(TOP_VIEWS_DIR)/$(design)_$(mode).sdc))
HANDOFF_SCAN := $(TOP_VIEWS_DIR)/olearia_hbe_scan.txt $(TOP_VIEWS_DIR)/olearia_hbe_scan_order.txt

# Sessions on each level's routed database
$(TOP_VIEWS_DIR)/olearia_hbe%: export HBE_DESIGN = olearia_hbe
$(TOP_VIEWS_DIR)/olearia_hbe%: export HBE_BUILD = $(TOP)
$(TOP_VIEWS_DIR)/olearia_hbe%: export HBE_VIEWS = $(TOP_VIEWS_DIR)
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(TOP_VIEWS_DIR)/olearia_hbe%: export HBE_MACRO_LIBS_$(corner) = \
  $(KIT)/lib/NLDM/fakeram7_256x256.lib $(CHAN)/views/hbe_chan_$(corner).lib))
$(TOP_VIEWS_DIR)/hbe_chan%: export HBE_DESIGN = hbe_chan
$(TOP_VIEWS_DIR)/hbe_chan%: export HBE_BUILD = $(CHAN)
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(TOP_VIEWS_DIR)/hbe_chan%: export HBE_MACRO_LIBS_$(corner) = \
  $(KIT)/lib/NLDM/fakeregfile_64x64.lib))

# Abstract and timing models of the top, one corner a session
$(TOP_VIEWS_DIR)/olearia_hbe.lef: $(TOP)/final.odb flow/olearia_hbe/views.tcl $(TOP_TCL)
	$(call run_stage,HBE_VIEW=lef $(OPENROAD) flow/olearia_hbe/views.tcl)

$(TOP_VIEWS_DIR)/olearia_hbe_%.lib: $(TOP)/final.odb $(TOP)/final.spef flow/olearia_hbe/views.tcl $(TOP_TCL) $(CHAN_VIEWS)
	$(call run_stage,HBE_VIEW=$* HBE_CORNERS=$* $(OPENROAD) flow/olearia_hbe/views.tcl)

# Stand-alone constraints, one file per level and mode
# They are written with the tree built, from a session that holds all three corners, so that
# they need neither the project's SDC nor the sign-off command's procedures.
$(TOP_VIEWS_DIR)/olearia_hbe_%.sdc: $(TOP)/final.odb $(TOP)/final.spef scripts/handoff_sdc.tcl $(TOP_TCL) \
  $(CHAN_VIEWS) /opt/signoff/sdc.tcl
	$(call run_stage,HBE_MODE=$* HBE_SDC=$@ HBE_CORNERS="$(HANDOFF_CORNERS)" $(OPENROAD) scripts/handoff_sdc.tcl)

$(TOP_VIEWS_DIR)/hbe_chan_%.sdc: $(CHAN)/final.odb $(CHAN)/final.spef scripts/handoff_sdc.tcl $(CHAN_COMMON) \
  $(CHAN_SDC) /opt/signoff/sdc.tcl
	$(call run_stage,HBE_MODE=$* HBE_SDC=$@ HBE_CORNERS="$(HANDOFF_CORNERS)" $(OPENROAD) scripts/handoff_sdc.tcl)

# Scan chains of both levels, traced through the routed databases
# The partition's chains are compared with its stitch's list, and the top's with its own list
# where the top's stitch writes one.
TOP_SCAN_LIST := $(wildcard $(TOP)/scan_chains.txt)

$(TOP_VIEWS_DIR)/olearia_hbe_scan.txt: $(TOP)/final.odb $(CHAN)/final.odb $(CHAN)/scan_chains.txt $(TOP_SCAN_LIST) \
  scripts/handoff_scan.py
	$(call run_stage,$(OPENROAD_PYTHON) scripts/handoff_scan.py --top-db $(TOP)/final.odb --chan-db $(CHAN)/final.odb \
	  --chan-chains $(CHAN)/scan_chains.txt $(if $(TOP_SCAN_LIST),--top-chains $(TOP_SCAN_LIST)) \
	  --out $@ --order $(TOP_VIEWS_DIR)/olearia_hbe_scan_order.txt)

$(TOP_VIEWS_DIR)/olearia_hbe_scan_order.txt: $(TOP_VIEWS_DIR)/olearia_hbe_scan.txt
	@test -s $@

# Collection
# One set of parasitics per level serves SS, TT and FF, because the kit has one extraction rule
# set (rcx_patterns.rules) and sign-off extracts every corner with it.
$(HANDOFF_WORK)/collected: $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP_VIEWS) $(HANDOFF_SDC) $(HANDOFF_SCAN) \
  $(CHAN)/final.v $(CHAN)/final.spef $(CHAN_VIEWS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(TOP)/final.gds $(HANDOFF)/olearia_hbe.gds
	cp $(TOP)/final.v $(HANDOFF)/olearia_hbe.v
	cp $(TOP)/final.spef $(HANDOFF)/olearia_hbe.spef
	cp $(TOP_VIEWS) $(HANDOFF_SDC) $(HANDOFF_SCAN) $(HANDOFF)/
	cp $(CHAN)/final.v $(HANDOFF)/hbe_chan.v
	cp $(CHAN)/final.spef $(HANDOFF)/hbe_chan.spef
	cp $(CHAN_VIEWS) $(HANDOFF)/
	touch $@

# Read-back
# Every view is read from the hand-off folder. Each step leaves its log beside the stamp, and its
# result lines go to readback.txt in the hand-off. The checksums are removed first, so that a
# hand-off whose read-back fails has none.
define read_back
	@rm -f $(HANDOFF)/SHA256SUMS $(HANDOFF)/readback.txt
	@echo "$(@F): running, log in $(@:.ok=.log)"
	@if ! ( $(1) ) > $(@:.ok=.log) 2>&1; then \
	  grep '^handoff ' $(@:.ok=.log); grep -v '^handoff ' $(@:.ok=.log) | tail -n 10; exit 1; \
	fi
	@grep '^handoff ' $(@:.ok=.log)
	@touch $@
endef

$(HANDOFF_WORK)/views_olearia_hbe.ok: HANDOFF_ODB = $(TOP)/final.odb
$(HANDOFF_WORK)/views_hbe_chan.ok: HANDOFF_ODB = $(CHAN)/final.odb
$(HANDOFF_WORK)/views_%.ok: $(HANDOFF_WORK)/collected scripts/handoff_read_views.tcl
	$(call read_back,HANDOFF_DESIGN=$* HANDOFF_DIR=$(HANDOFF) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(OPENROAD) scripts/handoff_read_views.tcl)

# Each SDC at SS, with the partitions of the top by their hand-off Liberty
$(HANDOFF_WORK)/sdc_olearia_hbe_%.ok: HANDOFF_DESIGN = olearia_hbe
$(HANDOFF_WORK)/sdc_olearia_hbe_%.ok: HANDOFF_MACRO_LIBS = $(KIT)/lib/NLDM/fakeram7_256x256.lib $(HANDOFF)/hbe_chan_SS.lib
$(HANDOFF_WORK)/sdc_hbe_chan_%.ok: HANDOFF_DESIGN = hbe_chan
$(HANDOFF_WORK)/sdc_hbe_chan_%.ok: HANDOFF_MACRO_LIBS = $(KIT)/lib/NLDM/fakeregfile_64x64.lib
$(HANDOFF_WORK)/sdc_%.ok: $(HANDOFF_WORK)/collected scripts/handoff_read_sdc.tcl
	$(call read_back,HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_MODE=$(lastword $(subst _, ,$*)) HANDOFF_CORNER=SS \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_MACRO_LIBS="$(HANDOFF_MACRO_LIBS)" \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_read_sdc.tcl)

$(HANDOFF_WORK)/gds.ok: $(HANDOFF_WORK)/collected scripts/handoff_read_gds.py
	$(call read_back,$(PYTHON_EXE) scripts/handoff_read_gds.py --gds $(HANDOFF)/olearia_hbe.gds \
	  --lef $(HANDOFF)/olearia_hbe.lef --design olearia_hbe)

HANDOFF_READ := $(foreach design,olearia_hbe hbe_chan,$(HANDOFF_WORK)/views_$(design).ok \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(design)_$(mode).ok)) $(HANDOFF_WORK)/gds.ok

.PHONY: handoff
handoff: $(HANDOFF_READ)
	cat $(TOP_VIEWS_DIR)/logs/olearia_hbe_scan.txt.log $(HANDOFF_READ:.ok=.log) | grep '^handoff ' > $(HANDOFF)/readback.txt
	echo "handoff spef: one file per level serves SS, TT and FF, because the kit has one extraction rule set" \
	  >> $(HANDOFF)/readback.txt
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
