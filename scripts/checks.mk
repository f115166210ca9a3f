# Project checks of what signoff does not measure

CHECKS := $(BUILD)/checks
CHECK_THREADS := 3
CHECK_OPENROAD_PYTHON := openroad -python -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: check-four-state check-scan-chan check-scan check-vt-chan check-vt-top check-channels checks

# CHECK_ARGS passes an option to the script, for example CHECK_ARGS="--max-slvt-pct 20".
checks: check-four-state check-scan-chan check-scan check-vt-chan check-vt-top check-channels

# Both levels run even when the first fails.
check-four-state:
	@status=0; \
	$(PYTHON_EXE) scripts/four_state_sim.py hbe_chan --out $(CHECKS) $(CHECK_ARGS) || status=1; \
	$(PYTHON_EXE) scripts/four_state_sim.py olearia_hbe --out $(CHECKS) $(CHECK_ARGS) || status=1; \
	exit $$status

check-scan-chan: $(BUILD)/hbe_chan/placed.odb
	$(PYTHON_EXE) scripts/scan_shift_sim.py --db $< --chains $(BUILD)/hbe_chan/scan_chains.txt \
	  --out $(CHECKS) --threads $(CHECK_THREADS) $(CHECK_ARGS)

# Shift through all 24 chains of the block
# The netlists are not prerequisites, so the check never starts a back-end run, and a missing one
# fails it. SCAN_TOP_NETLIST=$(BUILD)/olearia_hbe/placed.v simulates the top before it is routed.
SCAN_TOP_NETLIST ?= $(BUILD)/olearia_hbe/final.v
SCAN_CHAN_NETLIST ?= $(BUILD)/hbe_chan/final.v
SCAN_CHAN_CHAINS ?= $(BUILD)/hbe_chan/scan_chains.txt

check-scan:
	$(PYTHON_EXE) scripts/scan_shift_sim.py --top $(SCAN_TOP_NETLIST) --chan $(SCAN_CHAN_NETLIST) \
	  --chan-chains $(SCAN_CHAN_CHAINS) --out $(CHECKS) $(CHECK_ARGS)

CHECK_DB_STAGE ?= placed
check-vt-chan: $(BUILD)/hbe_chan/$(CHECK_DB_STAGE).odb
	$(CHECK_OPENROAD_PYTHON) scripts/vt_share.py --db $< $(CHECK_ARGS)

check-vt-top: $(BUILD)/olearia_hbe/$(CHECK_DB_STAGE).odb
	$(CHECK_OPENROAD_PYTHON) scripts/vt_share.py --db $< $(CHECK_ARGS)

check-channels: $(BUILD)/olearia_hbe/floorplan.odb
	$(CHECK_OPENROAD_PYTHON) scripts/channel_width.py --db $< $(CHECK_ARGS)

# Flat timing and clock report of the top with its four partitions, in sta
# The inputs are the routed netlists and parasitics of both levels. FLAT_TOP_SPEF can name
# signoff's per-corner SPEF as build/signoff/olearia_hbe/parasitics/CORNER.spef, and
# FLAT_TOP_SPEF= times the top without wires, before it is routed. The netlists are not
# prerequisites, so neither target starts a back-end run, and a missing input fails it.
FLAT_TOP_NETLIST ?= $(BUILD)/olearia_hbe/final.v
FLAT_TOP_SPEF ?= $(BUILD)/olearia_hbe/final.spef
FLAT_CHAN_NETLIST ?= $(BUILD)/hbe_chan/final.v
FLAT_CHAN_SPEF ?= $(BUILD)/hbe_chan/final.spef
FLAT_STA := FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_CHAN_NETLIST=$(FLAT_CHAN_NETLIST) FLAT_CHAN_SPEF=$(FLAT_CHAN_SPEF) \
  sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

.PHONY: flat-timing capture-report
flat-timing:
	FLAT_OUTPUT=$(BUILD)/flat $(FLAT_STA)

# Per-lane capture report at SS and FF, in $(CHECKS)/capture_report_SS.txt and _FF.txt
capture-report:
	FLAT_REPORT=capture FLAT_OUTPUT=$(CHECKS) $(FLAT_STA)
