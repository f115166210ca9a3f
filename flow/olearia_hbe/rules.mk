# Top level (olearia_hbe): ORFS synthesis, then floorplan, power grid and placement

TOP := $(BUILD)/olearia_hbe

# The settings come first, because the stage rules below record them when make reads the rules.
# Included further down, they were empty in the floorplan and placement records of a top-level
# make and set in a sub-make's, so make handoff inside make signoff ran the top again from its
# floorplan (run T10).
include flow/olearia_hbe/settings.mk
TOP_RTL ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
TOP_TCL := flow/common/setup.tcl constraints/olearia_hbe.sdc
TOP_ORFS := $(HBE_ROOT)/$(TOP)/orfs
TOP_ORFS_NETLIST := $(TOP_ORFS)/results/asap7/olearia_hbe/base/1_2_yosys.v
export TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

$(TOP)/%: export HBE_DESIGN = olearia_hbe
$(TOP)/%: export HBE_BUILD = $(TOP)
$(TOP)/%: export HBE_MACRO_LEFS = $(KIT)/lef/fakeram7_256x256.lef $(CHAN)/views/hbe_chan.lef
$(TOP)/%: export HBE_MACRO_LIBS_SS = $(KIT)/lib/NLDM/fakeram7_256x256.lib $(CHAN)/views/hbe_chan_SS.lib
$(TOP)/%: export HBE_MACRO_LIBS_FF = $(KIT)/lib/NLDM/fakeram7_256x256.lib $(CHAN)/views/hbe_chan_FF.lib

# As for the partition, DONT_USE_CELLS must come from the command line, or the platform
# overwrites it and Yosys maps plain flops to DFFHQx4, which has no scan twin.
$(TOP)/synth.v: $(TOP_RTL) flow/olearia_hbe/config.mk flow/olearia_hbe/synth_blackbox.tcl
	$(if $(TOP_RTL),,$(error olearia_hbe: no RTL files from design.json))
	$(call run_stage, rm -rf $(TOP_ORFS) && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(HBE_ROOT)/flow/olearia_hbe/config.mk \
	    WORK_HOME=$(TOP_ORFS) HBE_TOP_RTL="$(abspath $(TOP_RTL))" NUM_CORES=$(THREADS) \
	    DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_ORFS_NETLIST) && \
	  cp $(TOP_ORFS_NETLIST) $@ && \
	  cp $(TOP_ORFS)/reports/asap7/olearia_hbe/base/synth_stat.txt $(TOP)/synth_stat.txt)

# The floorplan and the grid need only the partition's abstract; placement times with its views.
$(TOP)/floorplan.odb: $(TOP)/synth.v flow/olearia_hbe/floorplan.tcl flow/olearia_hbe/scan_swap.tcl $(TOP_TCL) \
  $(CHAN)/views/hbe_chan.lef $(call settings,$(TOP)/settings/floorplan,TOP_DIE_WIDTH TOP_DIE_HEIGHT)
	$(call run_stage,$(OPENROAD) flow/olearia_hbe/floorplan.tcl)

# The bump feed points that the grid stage writes are committed as signoff/olearia_hbe.power.toml,
# so a grid that moves them stops here until that copy is renewed.
$(TOP)/pdn.odb: $(TOP)/floorplan.odb flow/olearia_hbe/pdn.tcl $(TOP_TCL)
	$(call run_stage,$(OPENROAD) flow/olearia_hbe/pdn.tcl && \
	  cmp $(TOP)/power_sources.toml signoff/olearia_hbe.power.toml)

$(TOP)/stitched.odb: $(TOP)/pdn.odb flow/olearia_hbe/place.tcl flow/olearia_hbe/scan_stitch.tcl \
  flow/olearia_hbe/map_channels.tcl $(TOP_TCL) $(CHAN_VIEWS) \
  $(call settings,$(TOP)/settings/place,TOP_CHANNEL_BUFFER TOP_MAX_WIRE_LENGTH)
	$(call run_stage,HBE_STEP=global $(OPENROAD) flow/olearia_hbe/place.tcl)

$(TOP)/placed.odb: $(TOP)/stitched.odb flow/olearia_hbe/place.tcl $(TOP_TCL) \
  $(call settings,$(TOP)/settings/place,TOP_CHANNEL_BUFFER TOP_MAX_WIRE_LENGTH)
	$(call run_stage,HBE_STEP=detail $(OPENROAD) flow/olearia_hbe/place.tcl)

# Map, aligner, handshake, registers, stream stages, baseline registers, cell index and AHB slave
TOP_HIGHLIGHT := u_map/* u_align.* u_config_cdc.* u_regs.* g_stream* u_baseline_out.* u_cell_index.* u_ahb_slave.*

$(TOP)/placed.png: $(TOP)/placed.odb flow/common/picture.tcl
	$(call run_stage,QT_QPA_PLATFORM=offscreen HBE_STAGE=placed HBE_HIGHLIGHT="$(TOP_HIGHLIGHT)" \
	  openroad -no_init -no_splash -gui flow/common/picture.tcl)

.PHONY: synth-top floorplan-top place-top
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/pdn.odb
place-top: $(TOP)/placed.odb $(TOP)/placed.png

# Back end, on TOP_THREADS threads
TOP_THREADS := 8
TOP_OPENROAD := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_BACKEND_TCL := $(TOP_TCL) flow/hbe_chan/summary.tcl
$(TOP)/%: export TOP_THREADS := $(TOP_THREADS)
$(TOP)/%: export HBE_CLOCK_WIRE_RC = $(TOP_CLOCK_WIRE_RC)
$(TOP)/%: export HBE_MACRO_LIBS_TT = $(KIT)/lib/NLDM/fakeram7_256x256.lib $(CHAN)/views/hbe_chan_TT.lib

$(TOP)/cts.odb: $(TOP)/placed.odb flow/olearia_hbe/cts.tcl flow/olearia_hbe/map_channels.tcl $(TOP_TCL) $(CHAN_VIEWS) \
  $(call settings,$(TOP)/settings/cts,TOP_DONT_USE TOP_CLOCK_WIRE_RC TOP_CTS_ROOT_BUFFER \
    TOP_CTS_BUFFERS TOP_CTS_CHANNEL_BUFFER TOP_TRUNK_OFFSET TOP_TEST_TRUNK_SPACING TOP_TRUNK_BUFFER TOP_TRUNK_STEP TOP_TRUNK_LEAD TOP_TREE_DELAY_BUFFER TOP_HCLK_LAG TOP_TRUNK_SIZES TOP_SRAM_CLOCK_LEAD \
    TOP_SRAM_DRIVER_DELAY TOP_SRAM_CLOCK_BUFFER TOP_CHAN_CORE_INSERTION \
    TOP_SELECT_REGISTERS TOP_SELECT_CLOCK_LEAD TOP_SELECT_CLOCK_LOADS)
	$(call run_stage,$(TOP_OPENROAD) flow/olearia_hbe/cts.tcl)

$(TOP)/post_cts.odb: $(TOP)/cts.odb flow/olearia_hbe/post_cts.tcl flow/olearia_hbe/scan_enable.tcl \
  flow/olearia_hbe/map_channels.tcl $(TOP_BACKEND_TCL) \
  $(call settings,$(TOP)/settings/post_cts,TOP_REPAIR_DONT_USE TOP_CLOCK_WIRE_RC TOP_SETUP_MARGIN TOP_HOLD_MARGIN \
    TOP_MAX_WIRE_LENGTH TOP_SLEW_MARGIN TOP_SCAN_ENABLE_LOADS TOP_SCAN_ENABLE_BUFFER)
	$(call run_stage,$(TOP_OPENROAD) flow/olearia_hbe/post_cts.tcl)

$(TOP)/scan_hold.odb: $(TOP)/post_cts.odb flow/olearia_hbe/scan_hold.tcl flow/olearia_hbe/eco_procs.tcl \
  flow/olearia_hbe/map_channels.tcl $(TOP_BACKEND_TCL) \
  $(call settings,$(TOP)/settings/scan_hold,TOP_REPAIR_DONT_USE TOP_CLOCK_WIRE_RC TOP_HOLD_MARGIN TOP_SHIFT_DELAY_BUFFER)
	$(call run_stage,$(TOP_OPENROAD) flow/olearia_hbe/scan_hold.tcl)

$(TOP)/grt.odb: $(TOP)/scan_hold.odb flow/olearia_hbe/route.tcl flow/olearia_hbe/layer_rc.tcl $(TOP_BACKEND_TCL) \
  $(call settings,$(TOP)/settings/grt,TOP_REPAIR_DONT_USE TOP_SLEW_MARGIN TOP_ROUTE_ADJUSTMENT TOP_ROUTE_ADJUSTMENT_UPPER \
    TOP_ROUTE_CRITICAL_NETS TOP_SETUP_MARGIN TOP_HOLD_MARGIN)
	$(call run_stage,HBE_STEP=global $(TOP_OPENROAD) flow/olearia_hbe/route.tcl)

$(TOP)/route.odb: $(TOP)/grt.odb flow/olearia_hbe/route.tcl $(TOP_TCL) \
  $(call settings,$(TOP)/settings/route,TOP_ROUTE_ITERATIONS)
	$(call run_stage,HBE_STEP=detail $(TOP_OPENROAD) flow/olearia_hbe/route.tcl)

# Repair on extracted parasitics, and routing of what it changed, where the routed design misses
$(TOP)/eco.odb: $(TOP)/route.odb flow/olearia_hbe/eco.tcl flow/olearia_hbe/extract.tcl \
  flow/olearia_hbe/eco_procs.tcl flow/olearia_hbe/map_channels.tcl $(TOP_BACKEND_TCL) \
  $(call settings,$(TOP)/settings/eco,TOP_REPAIR_DONT_USE TOP_SLEW_MARGIN TOP_SLEW_SPLIT_BUFFER TOP_SETUP_MARGIN \
    TOP_HOLD_MARGIN TOP_ROUTE_ITERATIONS)
	$(call run_stage,$(TOP_OPENROAD) flow/olearia_hbe/eco.tcl)

# The same in shift mode, after the func pass
$(TOP)/eco_shift.odb: $(TOP)/eco.odb flow/olearia_hbe/eco_shift.tcl flow/olearia_hbe/extract.tcl \
  flow/olearia_hbe/eco_procs.tcl flow/olearia_hbe/map_channels.tcl $(TOP_BACKEND_TCL) \
  $(call settings,$(TOP)/settings/eco_shift,TOP_REPAIR_DONT_USE TOP_SLEW_MARGIN TOP_SLEW_SPLIT_BUFFER \
    TOP_HOLD_MARGIN TOP_SHIFT_DELAY_BUFFER TOP_ROUTE_ITERATIONS)
	$(call run_stage,HBE_CORNERS=SS HBE_ECO_INPUT=eco HBE_ECO_OUTPUT=eco_shift_SS \
	    $(TOP_OPENROAD) flow/olearia_hbe/eco_shift.tcl && \
	  HBE_CORNERS=FF HBE_ECO_INPUT=eco_shift_SS HBE_ECO_OUTPUT=eco_shift \
	    $(TOP_OPENROAD) flow/olearia_hbe/eco_shift.tcl)

# final.def, final.v and final.spef are written with final.odb.
$(TOP)/final.odb: $(TOP)/eco_shift.odb flow/olearia_hbe/final.tcl $(TOP_BACKEND_TCL) \
  $(call settings,$(TOP)/settings/final,TOP_FILL_CELLS)
	$(call run_stage,$(TOP_OPENROAD) flow/olearia_hbe/final.tcl)

$(TOP)/final.def $(TOP)/final.spef $(TOP)/final.v: $(TOP)/final.odb
	@test -s $@

$(TOP)/final.png: $(TOP)/final.odb flow/common/picture.tcl
	$(call run_stage,QT_QPA_PLATFORM=offscreen HBE_STAGE=final HBE_HIGHLIGHT="$(TOP_HIGHLIGHT)" \
	  openroad -no_init -no_splash -gui flow/common/picture.tcl)

# GDS by the ORFS KLayout merge, with the partition's GDS as one of the cell libraries. The
# SRAMs have a LEF and no GDS, so their cells stay empty.
TOP_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram7_256x256.lef $(CHAN)/views/hbe_chan.lef
TOP_CELL_GDS := $(CHAN_CELL_GDS) $(CHAN)/final.gds

$(TOP)/final.gds: $(TOP)/final.def $(CHAN)/final.gds $(CHAN)/views/hbe_chan.lef
	$(call run_stage,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(KIT)/KLayout/asap7.lyt --output $(TOP)/klayout.lyt \
	    --lef-files $(TOP_LEFS) --reference-dir $(TOP) && \
	  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=olearia_hbe -rd in_def=$(TOP)/final.def \
	    -rd in_files="$(TOP_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(TOP)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py && \
	  test -s $@)

# Global route with five rip-up passes on the database ahead of global routing, which shows in
# minutes how much overflows and where (T10: 281 edges, T13: 1,461)
$(TOP)/congestion_probe.rpt: $(TOP)/scan_hold.odb scripts/congestion/probe.tcl scripts/congestion/bins.py $(TOP_TCL) \
  $(call settings,$(TOP)/settings/probe,TOP_ROUTE_ADJUSTMENT TOP_ROUTE_ADJUSTMENT_UPPER)
	$(call run_stage,HBE_PROBE_DB=$(TOP)/scan_hold.odb HBE_PROBE_PASSES=5 \
	    $(TOP_OPENROAD) scripts/congestion/probe.tcl && \
	  $(PYTHON_EXE) scripts/congestion/bins.py $@ > $(TOP)/reports/congestion_probe_bins.txt)

.PHONY: cts-top route-top final-top gds-top congestion-probe
congestion-probe: $(TOP)/congestion_probe.rpt
cts-top: $(TOP)/scan_hold.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.odb $(TOP)/final.png
gds-top: $(TOP)/final.gds
