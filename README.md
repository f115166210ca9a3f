# Olearia-HBE

Olearia-HBE is the haze background estimator of an unpatterned-wafer scatter inspection processor, in ASAP7 at a
1.06 GHz core clock. Four hardened channel partitions (`hbe_chan`) take one 64-bit word per 625 MHz rx_clk cycle from
their detector PHYs, move it into the core domain through a two-clock FIFO, drop defect pulses with their guard
samples and run every pixel through a 20-entry sliding rank filter. The top level (`olearia_hbe`) aligns the four
channels by sample tag, drives the 4x56-bit baseline stream to the defect classifier and accumulates a polar haze map
of 4,096 cells in eight 256x256 SRAMs, read over AHB-Lite.

![Top level routed](runs/img/olearia_hbe_final_R14.png)

*Top level routed (run R14, release 1.3): the four partitions on the west edge, the SRAM array under the notch with
the map logic in its pin channels, and the M5 to M7 wiring over the SRAMs.*

**Release 1.3 is signed off at both levels.** It is run R14, `make signoff` on the files of commit b988ee7 (239
minutes, record *Release 1.3*). The partition `hbe_chan` ends `SIGNOFF PASS` (28 checks) and the top `olearia_hbe`
ends `SIGNOFF PASS` (29 checks), and its hand-off views are the ones to integrate. Against release 1.2 it carries the
map's two pending-write registers with one write bus per SRAM column, so that every order of up to four words of one
macro runs at one update per core cycle, and the partition's rx_clk leaves grouped by side, which put every rx_clk
register of every lane inside the window. The per-lane capture report, the
partition's clock report, scan shift, the four-state reset runs, the SLVT share and the channel widths pass. Flat
timing misses one target, the core_clk skew, at 102.0 ps at SS against 100 ps, which stands in `signoff/pending`.
`runs/signoff.csv` holds R14's figures. The records of release 1.2 (run R12) are in `runs/release_1_2/` and those of
release 1.1 (run R11) in `runs/release_1_1/`.

## Targets and results

Every figure in this table comes from run R14 (release 1.3), except the latency by construction, which that run does
not measure. The partition's stages of R14 are those of run P10.

| target (statement of work) | limit | measured in R14 |
|---|---|---|
| throughput per lane | 1 word per rx_clk cycle | 1.0 in both benches' workload runs (sign-off bench check, both levels) |
| outline | 6,474 um2 partition, 126,252 um2 top (fixed at the RTL freeze) | 6,473.8 um2 (80.46 by 80.46 um) and 126,251 um2 (354.24 by 356.40 um box of the L), from sign-off and the hand-off's outline |
| partition cells | about 24,000 | 24,685 synthesized, 27,509 routed with clock tree, hold and port buffers |
| top-level cells | about 16,000 planned | 53,541 synthesized (46,204 without buffers and ties, against sign-off's 48,000), 63,187 routed (8,544.1 um2 of cells) |
| partition sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 28 checks: setup +40.7 ps, hold +7.9 ps, DRC, LVS, IR drop 0.79% VDD and 0.81% VSS, power 15.2 mW |
| top sign-off, both modes, SS/TT/FF | SIGNOFF PASS | PASS, 29 checks, among them size, slack, electrical, DRC, LVS, clocks, sdc, crossings, equivalence, gate simulation, coverage, mutants, grid, IR drop, routing; power 158.8 mW (estimate) |
| top setup and hold, func, routed and extracted | met | setup +6.1 ps SS, +260.7 ps FF; hold +22.2 ps SS, +5.7 ps FF (`runs/release_1_3/olearia_hbe_worst_paths.txt`) |
| top hold, shift, sign-off | met | +19.8 ps SS, +5.7 ps FF |
| slew, capacitance, fanout | kit and SDC limits | worst slew 0.260 ns at SS and 0.269 ns at FF against 0.32 ns; electrical check PASS |
| top routing | no overflow, no violation | 0 overflow; 0 detailed-routing violations after routing, the func ECO and the shift ECO |
| starting utilization | 54% partition, 52% top | 54.1% partition (floorplan check, run P10); **top 53.0% of the L** at the floorplan stage, 1.0 point over, since the outline is fixed at the RTL freeze and the top's cells grew (release 1.2: 52.6%) |
| channels between partitions | at most 12 um | 8.10 um (PASS) |
| SLVT share | at most 35% | 15.78% partition, 4.26% top (routed; PASS) |
| latency, FIFO read to pins | 14 cycles beyond guard and slowest lane | 10 cycles by construction; 13.87 ns from the rx pins to `bl_valid` in the top bench |
| core_clk insertion, skew (flat) | 600 ps, 100 ps | registers from 388.6 to 490.6 ps at SS: insertion met, **skew 102.0 ps at SS missed** (82.9 ps at FF, registers from 235.7 to 318.6 ps) |
| rx_clk insertion from the block pin (flat) | 120 to 220 ps | met in every lane: 172.0 to 212.9 ps at SS, 124.1 to 160.5 ps at FF |
| capture spread per lane (flat, `make capture-report`) | at most 50 ps | 28.6 to 29.2 ps at SS, 12.9 to 13.2 ps at FF; capture slack at least 645.8 ps setup and 451.7 ps hold; PASS in every lane (`runs/capture/R14_capture_report.txt`) |
| flat timing, func and shift | met | func setup +6.1 ps SS, hold +5.7 ps FF; shift hold +24.5 ps SS, +5.0 ps FF; FAIL on the skew above (`runs/flat/R14_report.txt`) |
| scan shift, all 24 chains, routed netlists | every chain shifts | PASS (1,238 cycles, 0 mismatches) |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | top: VDD 0.91% (6.4 mV), VSS 1.57% (11.0 mV), fed at its bump sites on M9 |
| hand-off views, read back (`make handoff`) | every view reads back | PASS: LEF of the L, Liberty SS/TT/FF, stand-alone SDC per mode and level, GDS against the outline, scan description |
| four-state reset run | no control output unknown after reset | PASS at both levels |

The runs are described in [runs/](runs/runs.rst). Flat figures come from `scripts/flat_timing.tcl` (both netlists, the
partition's extracted parasitics on each copy and the top's, in sta), on run R14 (`runs/flat/R14_report.txt`). Timing
and power figures that involve the map SRAMs or the FIFO register file rest on the kit's typical-only abstract models,
and are estimates.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, both testbenches with their coverage and mutants under `signoff`, the four-state reset
simulation, the partition's flow through global placement with the floorplan check and an early sign-off, and the
top's early sign-off on its synthesized netlist. In a clean clone with an empty HOME on this 15-core machine it
took 974 s at commit a36b4c9 (release 1.3 documents).

`make signoff` builds both levels from a clean checkout to GDS and views, runs `signoff run --record` on the
partition and on the top, and runs the hand-off and the project's own checks (partition clock report, flat timing
through the hierarchy, the per-lane capture report, scan shift through all 24 chains, four-state reset run, SLVT
share, channel widths, floorplan check). The independent steps run side by side, each on a fixed thread count, so
that at most 14 of the 15 cores are busy: the partition's build (8 threads in its back end), the top's synthesis (4)
and the four-state runs start together; the partition's sign-off (`-j 6`) runs beside the top's back end (8); the
top's sign-off (`-j 8`) runs beside the hand-off and the other checks, which follow one another on 4 threads or
fewer. Every step runs even when one fails, `build/signoff/steps/` keeps each step's log and exit status, and
`build/signoff/summary.txt` lists each result in a fixed order with the wall time. A stand-in run (every command
replaced by a short script, one of them failing and one printing SIGNOFF OPEN) listed both as FAIL and exited
non-zero.

Run R14 (release 1.3) took 239 minutes: the partition's stages were found built, the top's back end took 162
minutes from synthesis to GDS and its sign-off 76 minutes (record *Release 1.3*).

`make handoff` collects the hand-off views in
`build/handoff/` and reads each one back: GDS, LEF of the L, Liberty for SS, TT and FF, netlists, SPEF, a stand-alone
SDC per mode and level, and the scan description. `make capture-report` writes the flat per-lane capture tables at
SS and FF.

Stage targets: `make chan-place`, `chan-cts`, `chan-route`, `chan-final`, `chan-gds`, `chan-views` and
`chan-clocks` (partition), `make place-top`, `cts-top`, `route-top`, `final-top` and `gds-top` (top level, which
needs the routed partition's views), `make checks`. Results go to `build/`, which is best made a link to a large
disk. Every stage reruns only when the content of its inputs changes.

## Required tools

- `signoff` (installed command; it is the project's sign-off, and only SIGNOFF PASS counts as signed off)
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), with the ASAP7 platform
- Yosys with read_slang, Verilator, Icarus Verilog, KLayout
- Python 3.11 with pytest (installed by `.ci/run` from PyPI)

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbenches, macro simulation models, generated vectors (`tests/cases/`) and small check benches |
| `model/` | Python reference model and vector generators |
| `constraints/` | SDC of each level, both modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | project checks of what `signoff` does not measure |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan, design review, integration notes |
| `runs/` | run table and records |

## RTL freeze

The RTL is frozen at commit `1bdf390` (the map pipeline timing fix), the last change under `rtl/`. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit. At the freeze the benches cover
253 of 253 lines and 75 of 75 branches of the partition, and 777 of 781 lines and 335 of 337 branches of the top
(coverage check of the CI run). CI runs that check on every change from the freeze on.

One change came after the freeze, in four commits: each map SRAM takes its write data from registered state, M4's
data or the pending data, instead of one bus chosen by M1's in-flight compare, the east pin channel's SRAMs take
the pending data from a copy of their own, and M2's mux sums the east SRAMs' read data on their own. Its reasons are release 1.0's sign-off report (setup -21.9 ps at SS on
43 SRAM write-data inputs) and the global-route overflow of the first trial (run T12). It has design reviews DR-23
to DR-25, a new directed block in the top bench's `merge` case that a mutant dropping the macro compare fails,
and the map proof redone with the data checked at each macro where it is written.

A second change came after release 1.1, for six faults against the interface specification, each with a bench
check that fails on release 1.1 and passes now (commits `6c10d17`, `1784d33`, `cfefb2e`, with the checks in
`a9eddb3`, `c61bfe2` and `87f5476`):

| fault in release 1.1 | fix | check |
|---|---|---|
| a rank change with words in flight reported a full-scale baseline (16,383) for up to twelve words | the filters select with a copy of the rank two cycles behind the settled test, and each word carries its guard from the unpack to the compare stage | `hbe_chan_tb` `config_in_traffic` |
| M lowered below a running count delayed the haze step by 256 drops | a drop with a run count of M or more is a haze step | `hbe_chan_tb` `max_defect_lower` |
| four words of one macro taking turns with other macros lost sets (about 0.62 updates per cycle) | a write address per macro, so the pending write drains beside M4's write (design reviews DR-26 to DR-31) | `olearia_hbe_tb` `merge`, map proof |
| status registers kept pre-reset values through a core reset | the hclk side acknowledges every status toggle and drops copies while either side is in reset | `olearia_hbe_tb` `resets` |
| STATUS.clear_busy read 0 for four hclk cycles after hresetn while a clear ran | the clear_busy synchronizer is not reset by hresetn | `olearia_hbe_tb` `resets` |
| the first status copy after hresetn was one taken before it | the status toggle and acknowledge keep running through hresetn | `olearia_hbe_tb` `resets` |

The guard blocks of `config_in_traffic` use constant samples, to keep the outcomes that the specification allows
within the bench's limit, so on their own they do not catch a guard read at two stages of one word.

A third change came after release 1.2 (commit `dc95e15`, with its check in `d07d2b2`): the map has two
pending-write registers, so that every order of up to four different words of one macro runs at one update per
core cycle, as the interface specification's *Haze map* requires (design reviews DR-27 and DR-32). The registers
load M4's word and data from registered state, and only their valid flags depend on M1's compare.

| fault in release 1.2 | fix | check |
|---|---|---|
| orders such as `a b a c d b d`, `a b x y c d` and `x a b d c` of four words of one macro ran at 0.7 to 0.92 updates per cycle and lost sets in bursts after a core_clk stop | two pending-write registers | `olearia_hbe_tb` `merge` (nine orders in bursts after a 55 rx-cycle core_clk stop; release 1.2 loses 19 to 54 sets per block), `make map-rate` |

A fourth change came after run R13 (commit `ab0a69e`), for the top's size check (50,191 cells against 48,000 in R13):
each SRAM column takes its pending write data from one bus muxed from the two registers, so at most one pending write
drains into a column a cycle, and a word that stays pending reaches M2 through the forward register. Synthesis gives
46,204 cells. Design reviews DR-33 to DR-35 cover it, and the rate sweep, the top bench's `merge` run, the mutants
and the map proof pass on it.

`make map-rate` (in `make ci`) runs the map alone under Verilator: every order of up to four words of one macro of
up to eight updates, every order of up to five with up to two words of other macros after each, 1,000 random mixes
of two or three macros and 1,006 mixes of two to four macros of one SRAM column must run at one update per cycle
with the right sums. It fails on the release 1.2 map, and the column group fails on two faulty column buses (the bus
select on the first register's valid flag, and the second register written with the first one's data).

## Open items

- Top level margins in release 1.3 (R14) are thin: func setup +6.1 ps at SS and hold +5.7 ps at FF. The detailed
  router's result was -28.8 ps of setup at SS and -12.3 ps of hold at FF, which the func ECO repaired. The worst
  setup path runs from `u_map/m4_word[10]` into the load of the map's first pending register.
- The global-route estimate is optimistic by 25.8 ps in WNS on T15 with the layer RC fitted to T10 (16.7 ps with
  the kit's RC), and single paths scatter from -25 to +56 ps. The fit does not carry over from one design to
  another, so global-route margins are judged with that error in mind.
- M3's merge loop is short of margin at global route (+1.8 ps in T14's database, re-routed). An RTL change that
  runs the cell adder on both sources brought it to +7.7 ps without raising the design's worst (T17), and was not
  applied. What limits the loop now is clock skew within the datapath column. The trial patches in `runs/patches/`
  are outside the build and CI: T18, T19 and T23 (flow) apply at commit 0451aea, T17 (RTL) at commit 1a8926a,
  before the map's write change.
- Flat core_clk skew: 102.0 ps at SS in release 1.3 (R14) against the 100 ps limit (82.9 ps at FF), with the
  registers from 388.6 to 490.6 ps after the pin. It stays in `signoff/pending`. Three attempts at the east pin
  channel's branch missed before (run record *Flat skew, channel clock buffers*: T18, T19 routed as T21, and T23, at
  up to 136.6 ps). R14's tree stage moves a driver whose loads all stand in one channel into it instead of adding a
  buffer after it, which took the latest register from 511.6 ps (R13) to 490.6 ps. The latest registers are still
  the east copy of the first pending register, behind a 55 ps crossing wire into the moved driver (record *Release
  1.3*). Not tried yet: a repeater on that crossing wire, and the partitions' pins later by a trunk delay.
- The ECO stage routes its new buffers' nets with the incremental router, whose layer assignment is not
  resistance-aware. Its first version routed every net on a changed cell again and made setup worse (T8 copy: -53.9
  to -106.7 ps; T10: -58.0 to -71.3 ps).
- The top's global-route repair cannot use the incremental router on this design (GRT-0228 and GRT-0229, an edge
  usage of 65535, in the first timing move). It repairs on the routes as they stand and routes again.
- The top's cell count is 3.5 times the plan's estimate, so the statement's total of about 112,000 cells placed is
  exceeded (about 165,000 with the partitions' clock trees and hold buffers). The plan records the corrected figure.
- Four mutants survive signoff's mutation check: in release 1.3 the top's check lists two of them (`capture_enable`
  and `gate_reset_n`) and the partition's two (`guard_update` and `filter_reset_n`). All four (`guard_update`, `gate_reset_n` and `filter_reset_n`
  stuck at 1, and `capture_enable` stuck at 1 in `rx_valid & capture_enable`) are proved equivalent at the ports by
  k-induction in `tb/proofs/`, under the harnesses' stated constraints (run record *Mutant proofs*). Signoff does not
  read these proofs, so its mutation figures still list them as survivors.
- The map pipeline is proved equivalent by 2-induction on Yices (640 s) to its version before the M1 source
  decision given the current write rule (both pending registers, one pending write per column), with the
  reference's own port and ordering assertions. On a fault copy (the column test on word[9]) the proof ends
  undecided, which `run_proofs.sh` counts as a failure, and the bounded task `deep` of `tb/proofs/map.sby` finds the
  counterexample (88 s). The proof is not run in CI.
- Under the column write bus, some mixes with five or more words of one macro run slower than before (one mix of
  600 sets went from 1.000 to 0.952 updates per cycle, design review DR-35). The interface specification allows it.
- The ECO's last pass (FF, shift) splits and routes nets that the SS pass before it has already checked, so slew at
  SS after the last pass rests on sign-off's electrical check alone (it passes in R14).
- The top's starting utilization is 53.0% of the L in R14 against the statement's 52%. The outline has been fixed
  since the RTL freeze, and the map's pending registers added top cells. No check of the project holds the top to a
  band around 52%.
- The top's stitch writes no chain list, so the hand-off's scan description traces the top's 8 chains from the
  netlist and compares only the partition's with a list.
- The merged GDS carries the KLayout placement-blockage marker (31/0) over the notch and the partitions' FIFO halos;
  chip assembly should strip it.
