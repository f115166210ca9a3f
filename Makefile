# Olearia-HBE implementation

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME PYTHON_EXE

HBE_ROOT := $(CURDIR)
BUILD := build
THREADS := 4
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(THREADS) -exit
KIT := $(FLOW_HOME)/platforms/asap7
export HBE_ROOT

.DELETE_ON_ERROR:

# Stage runner
# A stage reruns only when the hash of its prerequisites differs from the hash kept beside its
# output. Otherwise the output is touched, so a prerequisite rewritten with the same content costs
# each later stage one hash and nothing more. $(1) is the command.
define run_stage
	@mkdir -p $(@D)/logs
	@hash=$$(cat $^ | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "$@: inputs unchanged"; touch $@; \
	else \
	  echo "$@: running, log in $(@D)/logs/$(@F).log"; \
	  rm -f $@.sha256; \
	  if ! ( $(1) ) > $(@D)/logs/$(@F).log 2>&1; then \
	    tail -n 40 $(@D)/logs/$(@F).log; exit 1; \
	  fi; \
	  echo "$$hash" > $@.sha256; \
	fi
endef

# Stage settings
# $(call settings,FILE,VARIABLES) writes the variables' values to FILE whenever they differ from
# its content, and names FILE as a prerequisite, so that a setting changed in settings.mk or on the
# command line reruns the stage that reads it.
settings = $(shell mkdir -p $(dir $(1)) && \
  { echo '$(foreach v,$(2),$(v)=$($(v)))' | cmp -s - $(1) || \
    echo '$(foreach v,$(2),$(v)=$($(v)))' > $(1); })$(1)

# Channel partition (hbe_chan)
include flow/hbe_chan/settings.mk

CHAN := $(BUILD)/hbe_chan
CHAN_RTL ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/hbe_chan.json"))["files"]))' 2>/dev/null)
CHAN_SDC := constraints/hbe_chan.sdc
CHAN_COMMON := flow/common/setup.tcl
CHAN_ORFS := $(HBE_ROOT)/$(CHAN)/orfs
CHAN_ORFS_NETLIST := $(CHAN_ORFS)/results/asap7/hbe_chan/base/1_2_yosys.v

$(CHAN)/%: export HBE_DESIGN = hbe_chan
$(CHAN)/%: export HBE_BUILD = $(CHAN)
$(CHAN)/%: export HBE_MACRO_LEFS = $(KIT)/lef/fakeregfile_64x64.lef
$(CHAN)/%: export HBE_MACRO_LIBS_SS = $(KIT)/lib/NLDM/fakeregfile_64x64.lib
$(CHAN)/%: export HBE_MACRO_LIBS_FF = $(KIT)/lib/NLDM/fakeregfile_64x64.lib
$(CHAN)/%: export HBE_MACRO_LIBS_TT = $(KIT)/lib/NLDM/fakeregfile_64x64.lib

# The platform overwrites DONT_USE_CELLS unless it comes from the command line.
$(CHAN)/synth.v: $(CHAN_RTL) flow/hbe_chan/config.mk \
  $(call settings,$(CHAN)/settings/synth,RANK_DEPTH CHAN_DONT_USE)
	$(if $(CHAN_RTL),,$(error hbe_chan: no RTL files from designs/hbe_chan.json))
	$(call run_stage, rm -rf $(CHAN_ORFS) && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(HBE_ROOT)/flow/hbe_chan/config.mk \
	    WORK_HOME=$(CHAN_ORFS) HBE_CHAN_RTL="$(abspath $(CHAN_RTL))" NUM_CORES=$(THREADS) \
	    DONT_USE_CELLS="$(CHAN_DONT_USE)" $(CHAN_ORFS_NETLIST) && \
	  cp $(CHAN_ORFS_NETLIST) $@ && \
	  cp $(CHAN_ORFS)/reports/asap7/hbe_chan/base/synth_stat.txt $(CHAN)/synth_stat.txt)

$(CHAN)/floorplan.odb: $(CHAN)/synth.v flow/hbe_chan/floorplan.tcl $(CHAN_COMMON) \
  $(call settings,$(CHAN)/settings/floorplan,CHAN_CORE_ROWS CHAN_CORE_MARGIN CHAN_PIN_LAYER \
    CHAN_FIFO_ORIENT CHAN_FIFO_HALO CHAN_CAPTURE_WIDTH CHAN_TAP_DISTANCE)
	$(call run_stage,$(OPENROAD) flow/hbe_chan/floorplan.tcl)

$(CHAN)/pdn.odb: $(CHAN)/floorplan.odb flow/hbe_chan/pdn.tcl $(CHAN_COMMON) \
  $(call settings,$(CHAN)/settings/pdn,CHAN_STRAP_PITCH CHAN_FIFO_HALO)
	$(call run_stage,$(OPENROAD) flow/hbe_chan/pdn.tcl)

$(CHAN)/scan_swap.odb: $(CHAN)/pdn.odb flow/hbe_chan/scan.tcl $(CHAN_COMMON)
	$(call run_stage,HBE_STEP=swap $(OPENROAD) flow/hbe_chan/scan.tcl)

$(CHAN)/global_place.odb: $(CHAN)/scan_swap.odb flow/hbe_chan/place.tcl $(CHAN_COMMON) $(CHAN_SDC) \
  $(call settings,$(CHAN)/settings/global_place,CHAN_MIN_LAYER CHAN_MAX_LAYER CHAN_PLACE_DENSITY \
    CHAN_DONT_USE)
	$(call run_stage,HBE_STEP=global $(OPENROAD) flow/hbe_chan/place.tcl)

$(CHAN)/stitched.odb: $(CHAN)/global_place.odb flow/hbe_chan/scan.tcl $(CHAN_COMMON) $(CHAN_SDC) \
  $(call settings,$(CHAN)/settings/stitched,CHAN_SCAN_CHAINS)
	$(call run_stage,HBE_STEP=stitch $(OPENROAD) flow/hbe_chan/scan.tcl)

$(CHAN)/placed.odb: $(CHAN)/stitched.odb flow/hbe_chan/place.tcl $(CHAN_COMMON) $(CHAN_SDC) \
  $(call settings,$(CHAN)/settings/placed,CHAN_MIN_LAYER CHAN_MAX_LAYER CHAN_DONT_USE)
	$(call run_stage,HBE_STEP=detail $(OPENROAD) flow/hbe_chan/place.tcl)

$(CHAN)/placed.png: export HBE_HIGHLIGHT = $(CHAN_HIGHLIGHT)
$(CHAN)/placed.png: $(CHAN)/placed.odb flow/common/picture.tcl \
  $(call settings,$(CHAN)/settings/picture,CHAN_HIGHLIGHT)
	$(call run_stage,QT_QPA_PLATFORM=offscreen HBE_STAGE=placed openroad -no_init -no_splash \
	  -threads $(THREADS) -gui flow/common/picture.tcl && test -s $@)

# Back end, on CHAN_THREADS threads
CHAN_THREADS := 8
CHAN_OPENROAD := openroad -no_init -no_splash -threads $(CHAN_THREADS) -exit
CHAN_SUMMARY := flow/hbe_chan/summary.tcl
$(CHAN)/%: export CHAN_THREADS := $(CHAN_THREADS)
$(CHAN)/%: export HBE_CLOCK_WIRE_RC = $(CHAN_CLOCK_WIRE_RC)

$(CHAN)/cts.odb: $(CHAN)/placed.odb flow/hbe_chan/cts.tcl $(CHAN_COMMON) $(CHAN_SDC) \
  $(call settings,$(CHAN)/settings/cts,CHAN_MIN_LAYER CHAN_MAX_LAYER CHAN_DONT_USE CHAN_CLOCK_WIRE_RC \
    CHAN_RX_VT CHAN_RX_TURN CHAN_RX_PORT_BUFFER CHAN_RX_RETURN_BUFFER CHAN_RX_SPINE_SEGMENTS CHAN_RX_BRANCH_GROUPS CHAN_RX_SIDE_GAP CHAN_RX_LEAF_X_MAX \
    CHAN_RX_LEAF_BUFFER CHAN_RX_LEAF_SIZES \
    CHAN_CTS_ROOT_BUFFER CHAN_CTS_BUFFERS CHAN_SRAM_CLOCK_LEAD CHAN_SRAM_DRIVER_DELAY CHAN_SRAM_CLOCK_BUFFER)
	$(call run_stage,$(CHAN_OPENROAD) flow/hbe_chan/cts.tcl)

$(CHAN)/post_cts.odb: $(CHAN)/cts.odb flow/hbe_chan/post_cts.tcl flow/hbe_chan/lane_nets.tcl $(CHAN_SUMMARY) $(CHAN_COMMON) $(CHAN_SDC) \
  $(call settings,$(CHAN)/settings/post_cts,CHAN_MIN_LAYER CHAN_MAX_LAYER CHAN_DONT_USE CHAN_CLOCK_WIRE_RC \
    CHAN_PORT_BUFFER CHAN_SETUP_MARGIN CHAN_HOLD_MARGIN)
	$(call run_stage,$(CHAN_OPENROAD) flow/hbe_chan/post_cts.tcl)

$(CHAN)/scan_hold.odb: $(CHAN)/post_cts.odb flow/hbe_chan/scan_hold.tcl flow/hbe_chan/lane_nets.tcl $(CHAN_SUMMARY) $(CHAN_COMMON) $(CHAN_SDC) \
  $(call settings,$(CHAN)/settings/scan_hold,CHAN_MIN_LAYER CHAN_MAX_LAYER CHAN_DONT_USE CHAN_CLOCK_WIRE_RC \
    CHAN_HOLD_MARGIN)
	$(call run_stage,$(CHAN_OPENROAD) flow/hbe_chan/scan_hold.tcl)

$(CHAN)/grt.odb: $(CHAN)/scan_hold.odb flow/hbe_chan/route.tcl flow/hbe_chan/lane_nets.tcl $(CHAN_SUMMARY) $(CHAN_COMMON) $(CHAN_SDC) \
  $(call settings,$(CHAN)/settings/grt,CHAN_MIN_LAYER CHAN_MAX_LAYER CHAN_DONT_USE CHAN_ROUTE_ADJUSTMENT \
    CHAN_SETUP_MARGIN CHAN_HOLD_MARGIN)
	$(call run_stage,HBE_STEP=global $(CHAN_OPENROAD) flow/hbe_chan/route.tcl)

$(CHAN)/grt_shift.odb: $(CHAN)/grt.odb flow/hbe_chan/route.tcl flow/hbe_chan/lane_nets.tcl $(CHAN_SUMMARY) $(CHAN_COMMON) $(CHAN_SDC) \
  $(call settings,$(CHAN)/settings/grt_shift,CHAN_MIN_LAYER CHAN_MAX_LAYER CHAN_DONT_USE CHAN_ROUTE_ADJUSTMENT \
    CHAN_SHIFT_HOLD_MARGIN)
	$(call run_stage,HBE_STEP=shift $(CHAN_OPENROAD) flow/hbe_chan/route.tcl)

$(CHAN)/route.odb: $(CHAN)/grt_shift.odb flow/hbe_chan/route.tcl $(CHAN_COMMON) \
  $(call settings,$(CHAN)/settings/route,CHAN_MIN_LAYER CHAN_MAX_LAYER CHAN_ROUTE_ITERATIONS)
	$(call run_stage,HBE_STEP=detail $(CHAN_OPENROAD) flow/hbe_chan/route.tcl)

# final.def, final.v and final.spef are written with final.odb.
$(CHAN)/final.odb: $(CHAN)/route.odb flow/hbe_chan/final.tcl $(CHAN_SUMMARY) $(CHAN_COMMON) $(CHAN_SDC) \
  $(call settings,$(CHAN)/settings/final,CHAN_FILL_CELLS)
	$(call run_stage,$(CHAN_OPENROAD) flow/hbe_chan/final.tcl)

$(CHAN)/final.def $(CHAN)/final.spef $(CHAN)/final.v: $(CHAN)/final.odb
	@test -s $@

$(CHAN)/final.png: export HBE_HIGHLIGHT = $(CHAN_HIGHLIGHT)
$(CHAN)/final.png: $(CHAN)/final.odb flow/common/picture.tcl \
  $(call settings,$(CHAN)/settings/picture,CHAN_HIGHLIGHT)
	$(call run_stage,QT_QPA_PLATFORM=offscreen HBE_STAGE=final openroad -no_init -no_splash \
	  -threads $(CHAN_THREADS) -gui flow/common/picture.tcl && test -s $@)

# GDS by the ORFS KLayout merge. The register file has a LEF and no GDS, so its cell stays empty.
CHAN_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeregfile_64x64.lef
CHAN_CELL_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(CHAN)/final.gds: $(CHAN)/final.def
	$(call run_stage,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(KIT)/KLayout/asap7.lyt --output $(CHAN)/klayout.lyt \
	    --lef-files $(CHAN_LEFS) --reference-dir $(CHAN) && \
	  GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=hbe_chan -rd in_def=$(CHAN)/final.def \
	    -rd in_files="$(CHAN_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(CHAN)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py && \
	  test -s $@)

# Views for the top, from the routed database, one corner a session
CHAN_VIEWS := $(CHAN)/views/hbe_chan.lef $(foreach corner,SS TT FF,$(CHAN)/views/hbe_chan_$(corner).lib)

$(CHAN)/views/hbe_chan.lef: $(CHAN)/final.odb flow/hbe_chan/views.tcl $(CHAN_COMMON)
	$(call run_stage,HBE_VIEW=lef $(OPENROAD) flow/hbe_chan/views.tcl)

$(CHAN)/views/hbe_chan_%.lib: $(CHAN)/final.odb $(CHAN)/final.spef flow/hbe_chan/views.tcl $(CHAN_COMMON) $(CHAN_SDC)
	$(call run_stage,HBE_VIEW=$* HBE_CORNERS=$* $(OPENROAD) flow/hbe_chan/views.tcl)

.PHONY: chan-synth chan-floorplan chan-place chan-cts chan-route chan-final chan-gds chan-views chan-clocks \
  chan-check ci-flow
chan-synth: $(CHAN)/synth.v
chan-floorplan: $(CHAN)/pdn.odb
chan-place: $(CHAN)/placed.odb $(CHAN)/placed.png
chan-cts: $(CHAN)/scan_hold.odb
chan-route: $(CHAN)/route.odb
chan-final: $(CHAN)/final.odb $(CHAN)/final.png
chan-gds: $(CHAN)/final.gds
chan-views: $(CHAN_VIEWS)

# Clock and capture report on the routed partition with its extracted parasitics
chan-clocks: export HBE_DESIGN = hbe_chan
chan-clocks: export HBE_BUILD = $(CHAN)
chan-clocks: export HBE_MACRO_LEFS = $(KIT)/lef/fakeregfile_64x64.lef
chan-clocks: export HBE_MACRO_LIBS_SS = $(KIT)/lib/NLDM/fakeregfile_64x64.lib
chan-clocks: export HBE_MACRO_LIBS_FF = $(KIT)/lib/NLDM/fakeregfile_64x64.lib
# The partition's share of the rx_clk window (see the plan's rx_clk insertion section)
chan-clocks: $(CHAN)/final.odb $(CHAN)/final.spef
	CLOCK_REPORT_DB=$(CHAN)/final.odb CLOCK_REPORT_SPEF=$(CHAN)/final.spef CLOCK_REPORT_RX_WINDOW="120 214" \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl > $(CHAN)/reports/clock_report.txt; \
	  status=$$?; cat $(CHAN)/reports/clock_report.txt; exit $$status

# CHECK_ARGS="--set NAME=VALUE" gives the check another setting, for example a wrong one.
chan-check: $(CHAN)/placed.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(CHAN)/floorplan.odb --db $< --legal $(CHECK_ARGS)

# Continuous integration: the partition through global placement and its stitched chains
CHAN_SIGNOFF ?= signoff/hbe_chan.toml

ci-flow: $(CHAN)/stitched.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(CHAN)/floorplan.odb --db $<
	signoff run $(CHAN_SIGNOFF) --early $< --out $(BUILD)/signoff/hbe_chan.early

# Top level (olearia_hbe)
-include flow/olearia_hbe/rules.mk
include flow/handoff.mk

# Project checks of what signoff does not measure
include scripts/checks.mk

# Continuous integration
# Model tests, both benches with their mutants, the four-state reset run, the partition through
# global placement with its floorplan check and early sign-off, and the top's early sign-off on
# its synthesized netlist.
TOP_SIGNOFF ?= signoff/olearia_hbe.toml
CI_CORES := 8

.PHONY: ci ci-model map-rate ci-bench ci-top-early
ci-model:
	python3 -m pytest -q model

# The haze map alone, at one update per core cycle over every order of up to four words of one macro
map-rate:
	$(PYTHON_EXE) scripts/map_rate.py --out $(BUILD)/map_rate --jobs $(CI_CORES)

ci-bench:
	signoff run $(CHAN_SIGNOFF) -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/hbe_chan.ci
	signoff run $(TOP_SIGNOFF) -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/olearia_hbe.ci

ci-top-early: $(BUILD)/olearia_hbe/synth.v
	signoff run $(TOP_SIGNOFF) --early $< --out $(BUILD)/signoff/olearia_hbe.early

ci: ci-model map-rate ci-bench check-four-state ci-flow ci-top-early

# Sign-off of both levels from a clean checkout
# Both levels are built to GDS and views, the signoff command runs on the partition (whose report
# the top's levels check reads) and on the top, and the hand-off and the project's own checks run
# after the top is built. Independent steps run side by side, each on a fixed thread count, so
# that at most about 14 of the machine's 15 cores are busy:
#   lane 1: the partition to GDS and views (8), then its sign-off (6), clock report and floorplan check
#   lane 2: the top's synthesis (4), then the top to GDS (8) once the partition's views exist
#   lane 3: the four-state reset runs (1)
#   then, once the top is built: the top's sign-off (8) beside the hand-off, flat timing, capture
#   report, scan shift, VT share and channel checks (4 or fewer), one after another.
# Every step runs even when an earlier one fails, and the summary lists each step in a fixed
# order. A signoff step is listed by the verdict line that the command printed, because SIGNOFF
# OPEN exits 0 and would otherwise read as a pass. Only SIGNOFF PASS counts as one.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_STEP_DIR := $(SIGNOFF_DIR)/steps
SUBMAKE := $(MAKE) -j 1 --no-print-directory
SIGNOFF_CHAN_JOBS := 6
SIGNOFF_COMMAND := signoff
SIGNOFF_TOP_JOBS := 8

# $(call signoff_step,NAME,COMMAND,PREREQUISITE STEPS): the step's log and exit status go to the
# step folder, and the recipe itself always succeeds, so that later steps still run.
define signoff_step
$(SIGNOFF_STEP_DIR)/$(1).rc: $(foreach step,$(3),$(SIGNOFF_STEP_DIR)/$(step).rc)
	@mkdir -p $$(@D)
	@echo "== $(1) started $$$$(date -u +%H:%M:%S): $(2)"
	@( $(2) ) > $$(@D)/$(1).log 2>&1; echo $$$$? > $$@.tmp; mv $$@.tmp $$@
	@echo "== $(1) ended $$$$(date -u +%H:%M:%S), exit status $$$$(cat $$@)"
SIGNOFF_STEP_NAMES += $(1)
endef

$(eval $(call signoff_step,chan-build,$(SUBMAKE) chan-gds chan-views,))
$(eval $(call signoff_step,top-synth,$(SUBMAKE) synth-top,))
$(eval $(call signoff_step,four-state,$(SUBMAKE) check-four-state,))
$(eval $(call signoff_step,chan-signoff,$(SIGNOFF_COMMAND) run $(CHAN_SIGNOFF) -j $(SIGNOFF_CHAN_JOBS) --record,chan-build))
$(eval $(call signoff_step,chan-clocks,$(SUBMAKE) chan-clocks,chan-signoff))
$(eval $(call signoff_step,chan-check,$(SUBMAKE) chan-check,chan-clocks))
$(eval $(call signoff_step,top-build,$(SUBMAKE) gds-top,chan-build top-synth))
$(eval $(call signoff_step,top-signoff,$(SIGNOFF_COMMAND) run $(TOP_SIGNOFF) -j $(SIGNOFF_TOP_JOBS) --record,top-build chan-signoff))
$(eval $(call signoff_step,handoff,$(SUBMAKE) handoff,top-build chan-check))
$(eval $(call signoff_step,flat-timing,$(SUBMAKE) flat-timing,handoff))
$(eval $(call signoff_step,capture-report,$(SUBMAKE) capture-report,flat-timing))
$(eval $(call signoff_step,check-scan,$(SUBMAKE) check-scan,capture-report))
$(eval $(call signoff_step,check-vt,$(SUBMAKE) check-vt-chan check-vt-top CHECK_DB_STAGE=final,check-scan))
$(eval $(call signoff_step,check-channels,$(SUBMAKE) check-channels,check-vt))
$(eval $(call signoff_step,top-picture,$(SUBMAKE) final-top,check-channels))

.PHONY: signoff signoff-steps
signoff-steps: $(foreach step,$(SIGNOFF_STEP_NAMES),$(SIGNOFF_STEP_DIR)/$(step).rc)

signoff:
	@rm -rf $(SIGNOFF_STEP_DIR) && mkdir -p $(SIGNOFF_STEP_DIR)
	@start=$$(date +%s); $(MAKE) --no-print-directory -j 4 signoff-steps; \
	status=0; : > $(SIGNOFF_DIR)/summary.txt; \
	for step in $(SIGNOFF_STEP_NAMES); do \
	  rc=$$(cat $(SIGNOFF_STEP_DIR)/$$step.rc 2>/dev/null || echo missing); \
	  if [ "$$rc" = 0 ]; then result=PASS; else result=FAIL; status=1; fi; \
	  case "$$step" in *-signoff) \
	    verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_STEP_DIR)/$$step.log 2>/dev/null | tail -n 1); \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) result=FAIL; status=1 ;; esac; \
	    echo "$$result  $$step" >> $(SIGNOFF_DIR)/summary.txt; \
	    echo "      $${verdict:-no verdict line}" >> $(SIGNOFF_DIR)/summary.txt ;; \
	  *) echo "$$result  $$step (exit status $$rc)" >> $(SIGNOFF_DIR)/summary.txt ;; \
	  esac; \
	done; \
	echo "wall time $$(( ($$(date +%s) - start) / 60 )) min" >> $(SIGNOFF_DIR)/summary.txt; \
	cat $(SIGNOFF_DIR)/summary.txt; exit $$status
