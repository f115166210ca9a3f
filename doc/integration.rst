Olearia-HBE integration notes
=============================

Olearia-HBE is delivered to chip integration as one hard macro, ``olearia_hbe``. It takes one 64-bit word per rx_clk
cycle from each of four detector receive PHYs on its west edge, drives the 4x56-bit baseline stream to the defect
classifier across the two inner faces of its notch, and keeps a polar haze map that software reads over AHB-Lite on the
south edge. Inside, four copies of the hardened channel partition ``hbe_chan`` are stacked in the west leg and eight map
SRAMs fill the foot under the notch. Behaviour at the ports and the register map are given in the *Olearia-HBE interface
specification*, and the structure in the *Olearia-HBE design plan*.

These notes describe release 1.3, and its hand-off views are the ones to integrate. Against release 1.2 the map
has two pending-write registers, so every order of up to four words of one macro runs at one update per core cycle,
and the partition's rx_clk leaves are grouped by side, which brings every rx_clk register of every lane inside the
window from the block pin.

Every figure here names the run that produced it. Release 1.3 is run R14, one ``make signoff`` on the design and flow
of commit b988ee7. The partition's stages were found up to date from run P10 and reused, and the top was built from
synthesis to GDS. Both levels were then signed off, and the hand-off and the project's own checks ran on the result
(partition clock report and floorplan check, flat timing, capture report, scan shift, four-state reset runs, SLVT share
and channel widths). The kit's SRAM and register-file models have a typical view only, so every figure that rests on
them (power, IR drop, and timing through the map SRAMs) is an estimate and is marked as one.

The partition is signed off in run R14, with ``SIGNOFF PASS`` on 28 checks (``runs/signoff/hbe_chan_R14.txt``). The
top level is signed off in the same run, with ``SIGNOFF PASS`` on 29 checks (``runs/signoff/olearia_hbe_R14.txt``).
All four lanes meet the capture limits (``runs/capture/R14_capture_report.txt``).

Of the project's own checks, only flat timing fails, on the core_clk skew through the hierarchy (102.0 ps at SS
against 100 ps). This miss is described under "Known misses" at the end.

Outline and layers
------------------

The outline is an L. Its bounding box is 354.24 by 356.40 um with the origin at the south-west corner, and the notch
takes the north-east corner from (212.544, 196.56) um to the die corner at (354.24, 356.40) um, an area of 141.696 by
159.84 um that the die plan gives to the defect classifier. Nothing of the macro lies in the notch on any layer, and it
is free for the classifier's cells and wiring.

The LEF states the L twice. Two ``OVERLAP`` rectangles give the foot, (0, 0) to (354.24, 196.56), and the leg,
(0, 196.56) to (212.544, 356.40). The obstructions cover the same two rectangles on every layer that the block uses (the
implant layers LVTN to SLVTP and M1 to M9) and nothing in the notch. Note that the kit's technology LEF has the
``OVERLAP`` layer commented out. OpenROAD then drops the two rectangles with warning ODB-0176 and sees the L only in the
obstructions. ``SIZE`` is the bounding box, and a tool that reads only ``SIZE`` will not see the notch.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layers
     - Use
   * - M1 to M5
     - signals inside the partitions
   * - M1 to M7
     - signals at the top level
   * - M8, M9
     - power mesh only, with the ``VDD`` and ``VSS`` pins on M9
   * - M4
     - signal pins on the west edge and on the notch's west face
   * - M5
     - signal pins on the south edge and on the notch's south face

Chip routing must go around the block, because the obstructions span M1 to M9 over the whole L.

Pins
----

The 683 signal pins sit on the west and south edges and on the two faces of the notch, as the floorplan stage places
them (``flow/olearia_hbe/floorplan.tcl``). Each is 0.024 um wide and reaches 0.192 um into the block from its edge. The
coordinates below are pin centres in um, as the hand-off LEF of run R14 gives them. The hand-off read that LEF back
against the routed database's 685 ports.

.. list-table::
   :header-rows: 1
   :widths: 17 45 8 30

   * - Edge
     - Ports, in order
     - Layer
     - Position
   * - West (x = 0)
     - lane 0, south to north: ``rx_data[0]`` to ``rx_data[31]``, ``rx_valid[0]``, ``rx_clk[0]``, ``rx_rst_n[0]``,
       ``rx_data[32]`` to ``rx_data[63]``
     - M4
     - y = 9.036 to 84.348 (``rx_clk[0]`` at 46.716)
   * - West
     - lane 1 in the same order, ``rx_data[64]`` to ``rx_data[127]``
     - M4
     - y = 97.596 to 172.908 (``rx_clk[1]`` at 135.276)
   * - West
     - lane 2, ``rx_data[128]`` to ``rx_data[191]``
     - M4
     - y = 186.156 to 261.468 (``rx_clk[2]`` at 223.836)
   * - West
     - lane 3, ``rx_data[192]`` to ``rx_data[255]``
     - M4
     - y = 274.716 to 350.028 (``rx_clk[3]`` at 312.396)
   * - South (y = 0)
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[23]``, ``scan_out[0]`` to ``scan_out[23]``
     - M5
     - x = 88.236 to 109.836
   * - South
     - ``core_rst_n``, ``core_clk``
     - M5
     - x = 112.428, 112.860
   * - South
     - ``enc_angle[0]`` to ``enc_angle[17]``, ``enc_radius[0]`` to ``enc_radius[17]``
     - M5
     - x = 115.452 to 130.572
   * - South
     - ``hclk``, ``hresetn``, ``hsel``, ``hwrite``, ``hready``, ``hreadyout``, ``hresp``, ``haddr[0]`` to ``haddr[16]``,
       ``htrans[1:0]``, ``hsize[2:0]``, ``hwdata[0]`` to ``hwdata[31]``, ``hrdata[0]`` to ``hrdata[31]``
     - M5
     - x = 133.164 to 172.908
   * - Notch west face (x = 212.544)
     - south to north: ``bl_valid``, ``bl_tag[0]`` to ``bl_tag[7]``, ``bl_data[0]`` to ``bl_data[111]``
     - M4
     - y = 198.732 to 348.492
   * - Notch south face (y = 196.56)
     - west to east: ``bl_data[112]`` to ``bl_data[223]``
     - M5
     - x = 214.716 to 347.916

Each lane's pins stand level with the partition pins that they drive, at a pitch of about 1.15 um, and a lane repeats
every 88.56 um. The south edge has a pitch of 0.432 um, and neighbouring interfaces are 2.592 um apart. The baseline
pins are 1.248 um apart on the west face of the notch and 1.2 um apart on its south face. The classifier therefore sees
channels 0 and 1 on the west face and channels 2 and 3 on the south face.

``VDD`` and ``VSS`` are vertical M9 straps 1.6 um wide, one of each rail every 10 um (``VDD`` centred at x = 8.08,
18.08, 28.08 um and so on, ``VSS`` at x = 3.08, 13.08, 23.08 um and so on). West of x = 212 um they run from y = 1.07 to
355.33 um, and further east they stop at y = 195.56 um, below the notch.

Clocks and port budgets
-----------------------

The four clock families are asynchronous to one another and every crossing is handled inside the block, so the chip
needs no clock groups or exceptions between them. The block was timed with the following clock uncertainty, and the
chip's jitter and its own skew at each interface must fit inside it. Timing also carries 5% early and late derates on
every cell and net, and 10% on the map SRAMs, whose kit view is typical only.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - ``core_clk``
     - 943.4 ps
     - 30 ps
     - 10 ps
     - func
   * - ``rx_clk[3:0]``
     - 1,600 ps
     - 50 ps
     - 10 ps
     - func, one clock per lane
   * - ``hclk``
     - 4,000 ps
     - 120 ps
     - 10 ps
     - func
   * - ``test_clk``
     - 10,000 ps
     - 30 ps
     - 10 ps
     - shift, held low in func

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` beside the pin, and the chip must drive each input at least as
strongly, with a transition no slower than that buffer gives. Every output is timed into 4 fF. The chip's wire and pin
load on an output must stay within that, or start with a buffer next to the pin. The hand-off Liberty models are written
without the driving cell, and chip timing adds its own drivers to them.

In func mode the block's constraints budget the ports as follows. A budget is the share of the period taken outside the
block. On core_clk and hclk it refers to the clock at the register nearest the mean arrival of the top level's own
registers (the ``-reference_pin`` of the stand-alone SDC), and on the receive lanes to rx_clk at the block pin.

.. list-table::
   :header-rows: 1
   :widths: 36 13 29 22

   * - Ports
     - Clock
     - Outside the block, max and min
     - Referred to
   * - ``rx_data[64i+63:64i]``, ``rx_valid[i]``
     - ``rx_clk[i]``
     - input 880 ps and 560 ps
     - rx_clk[i] at the pin
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - input 1,600 ps and 0
     - mean hclk arrival
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - output 1,800 ps and 0
     - mean hclk arrival
   * - ``enc_angle``, ``enc_radius``
     - ``core_clk``
     - input 425 ps and 0
     - mean core_clk arrival
   * - ``bl_valid``, ``bl_tag``, ``bl_data``
     - ``core_clk``
     - output 330 ps and 0
     - mean core_clk arrival
   * - ``scan_out`` of a core_clk chain
     - ``core_clk``
     - output 377.4 ps and 0
     - mean core_clk arrival
   * - ``scan_out[4i+3]`` (rx_clk chain of lane i)
     - ``rx_clk[i]``
     - output 640 ps and 0
     - rx_clk[i] at the pin
   * - ``scan_out[18]`` (the hclk chain in run R14)
     - ``hclk``
     - output 1,600 ps and 0
     - mean hclk arrival
   * - ``core_rst_n``, ``hresetn``, ``rx_rst_n[i]``
     - ``core_clk``, ``hclk``, ``rx_clk[i]``
     - input 0, and at most one period (943.4, 4,000 and 1,600 ps) from the pin to the synchronizer, no hold check
     - clock edge
   * - ``test_mode``, ``scan_en``, ``test_clk``
     - none
     - held at 0, which the chip must drive in func mode
     -
   * - ``scan_in``
     - none
     - not timed, because ``scan_en`` = 0 deselects every scan input
     -

Each ``scan_out`` is driven by the last flop of its chain, which toggles in func mode as well. It therefore gets 40% of
the period of that flop's clock outside, as the partitions' own scan outputs do. The scan table below gives each chain's
clock.

In shift mode every input except ``test_clk`` has an input delay of 4,000 ps and every output an output delay of
4,000 ps (40% of the test_clk period) against the mean test_clk arrival, with 0 as the minimum.

core_clk insertion
------------------

The chip's core_clk tree ends at the block's ``core_clk`` pin, and the block's own tree (a top trunk, the top's clusters
and one tree in each partition) adds its insertion behind it. The port budgets on core_clk refer to the mean arrival of
the top level's own registers, midway between early and late (the stand-alone SDC names the register nearest that mean
as ``-reference_pin``). The chip must therefore balance the ``core_clk`` pin as a sink whose insertion is that mean
arrival. ``hclk`` is handled the same way, and its tree stays at the top level.

Run R14's reports do not give the mean over the top level's own registers, for either clock. Its stand-alone SDC
(``build/handoff/olearia_hbe_func.sdc``, not committed) names the reference registers,
``u_align.g_lane[2].words[7][2]`` on core_clk and ``u_regs.zone[3][9]`` on hclk, but no report of the run gives
their arrival. The nearest figure for chip balancing is the flat mean over all core_clk registers of both levels in
the table below, 405.5 ps at SS and 254.7 ps at FF (``runs/flat/R14_report.txt``). It includes the partitions' 12,524
registers, so it is not the reference of the port budgets. No R14 report gives an hclk mean.

The flat figures below come from timing both levels' routed netlists of run R14 with their extracted parasitics
(``scripts/flat_timing.tcl``, ``runs/flat/R14_report.txt``). They are rising-edge arrivals after the pin. The map SRAM
and FIFO register-file clock pins run ahead of the registers on purpose and are not counted.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Arrival after the pin, run R14
     - SS
     - FF
   * - ``core_clk``, all 20,138 registers of both levels, late, from min to max (mean)
     - 388.6 to 490.6 ps (405.5)
     - 235.7 to 318.6 ps (254.7)
   * - ``core_clk``, earliest register, early
     - 331.3 ps
     - 206.4 ps
   * - ``core_clk``, the 12 SRAM and register-file clock pins, not counted
     - 319.3 to 459.4 ps
     - 203.9 to 293.7 ps

TT was not timed flat. The specification limits the core_clk insertion to 600 ps and its skew to 100 ps, measured
flat over the hierarchy. In run R14 the latest register sees the edge 490.6 ps after the pin at SS, 109.4 ps under the
insertion limit, but the skew is 102.0 ps at SS and misses its limit by 2.0 ps. At FF it is 82.9 ps. The flat report
gives the range only, not which registers are earliest and latest. The hclk tree holds nine delay buffers (run R14,
tree stage), so that in shift its registers see ``test_clk`` close to the core_clk registers' mean.

rx_clk at the pins
------------------

Each PHY forwards its own rx_clk with its data. The receive data must be valid at the block pins from 720 ps before to
560 ps after each rising rx_clk edge at the same pins, which the constraints state as input delays of 880 ps (max) and
560 ps (min). The chip must route each lane's rx_clk, rx_valid and 64 data pins as one matched group, because the
block's budget starts at its pins. Each ``rx_clk`` pin drives its partition's pin with no top-level buffer, and the
specification asks the block's own tree to reach every rx_clk register of the lane 120 to 220 ps after the pin, at SS
and at FF.

The per-lane figures below come from the capture report of run R14 (``make capture-report``,
``runs/capture/R14_capture_report.txt``), which flat timing of the same run repeats (``runs/flat/R14_report.txt``).
The data-to-clock spread is taken over each lane's 65 capture flops (``rx_data`` and ``rx_valid``), and the slack is
timed against the window at the pins with the block's uncertainty and derates. The four lanes share one partition
netlist and each top pin drives its partition's pin directly, so they differ by less than 1 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lanes 0 to 3, run R14
     - Limit
     - SS
     - FF
   * - rx_clk insertion, pin to every rx_clk register (114 per lane)
     - 120 to 220 ps
     - 172.0 to 212.9 ps
     - 124.1 to 160.5 ps
   * - rx_clk insertion, pin to the FIFO write clock
     - 120 to 220 ps
     - 173.6 to 200.1 ps
     - 125.4 to 144.5 ps
   * - data-to-clock spread over the capture flops
     - at most 50 ps
     - 28.6 to 29.2 ps
     - 12.9 to 13.2 ps
   * - capture setup slack against the window
     - at least 0
     - 645.8 to 645.9 ps
     - 706.9 to 707.1 ps
   * - capture hold slack against the window
     - at least 0
     - 468.0 to 468.3 ps
     - 451.7 to 451.9 ps

Every rx_clk register of every lane is inside the window, with 7.1 ps to spare under the ceiling at SS and 4.1 ps
above the floor at FF. The partition's own clock report of run R14 (``runs/release_1_3/hbe_chan_clock_report.txt``)
times the same registers against the partition's share of the window, 120 to 214 ps from its pin, and finds them at
169.5 to 211.4 ps at SS and 122.2 to 159.7 ps at FF.

Resets
------

The resets are active low. Each is asserted asynchronously and released through a synchronizer in every clock domain
that it clears, so the chip can drive them from any clock or none, and no order between them is required. Every clock
must run while a reset is held, because functional flops take the reset synchronously from the synchronizer. Outputs
reach their reset values within 5 cycles of their own clock after the reset pin falls.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Minimum low
     - Effect of this reset alone
   * - ``rx_rst_n[i]``
     - 64 ns
     - lane i only. Words in its FIFO are lost, and words offered during the reset and in the first 4 rx_clk cycles
       after it may be dropped.
   * - ``core_rst_n``
     - 128 ns
     - every core-side stage, the shadow configuration (every lane disabled), the aligner and the map pipeline. Map
       contents are undefined afterwards. Words offered during it and in the first 8 rx_clk cycles after it may be
       dropped.
   * - ``hresetn``
     - 128 ns
     - AHB registers only. The core-side configuration is kept.

Any combination of the resets held together for 128 ns returns the block to its reset state. For power-up we therefore
hold all six low together for at least 128 ns with every clock running and release them in any order. While the core
side is in reset, and for up to 4 hclk cycles after, AHB accesses that need it (an apply, or a map read that takes a
snapshot) get an ERROR response. Software should therefore wait until ``STATUS.core_in_reset`` reads 0, and 4 hclk
cycles more, before its first apply. After every core reset, software must apply its configuration again and clear the
map. An AHB access in the first hclk cycle after ``hresetn`` rises completes correctly when ``hresetn`` is released in
step with hclk, as the master's own reset is. The effect of each reset in detail is given in the interface
specification, section "Resets".

Scan
----

The block has 24 chains, each on one functional clock and all shifted on test_clk with ``test_mode`` = 1 and
``scan_en`` = 1. In func mode both are held at 0. The chains are stitched in the layout (the RTL drives ``scan_out``
low), so only the routed netlists have them. The reset synchronizers' flops are left off the chains. Only shift is a
constrained mode of the block, and scan capture timing is not part of the hand-off.

Every chain stays on one clock tree, so no chain needs a lockup latch. The third core_clk chain of each partition
comes out inverted at ``scan_out``, and a pattern must expect the complement of what it shifted in there.

The lengths and polarities in the table are those of the scan description that ``make handoff`` traced through both
routed databases of run R14 (``scripts/handoff_scan.py``, ``build/handoff/olearia_hbe_scan.txt``, not committed),
21,268 scan flops in all. That file is the one to use with the release 1.3 views. The stitch takes each top chain's
clock from the netlist, so the index of the hclk chain can move from one run to the next. In run R14 it is chain 18.

=====  ===============  ================  ===========  ================  =======  =======  ========
chain  scan in          scan out          level        functional clock  length   lockup   scan_out
                                                                         in R14   latches  polarity
=====  ===============  ================  ===========  ================  =======  =======  ========
0      ``scan_in[0]``   ``scan_out[0]``   ``u_chan0``  core_clk          1,042    0        same
1      ``scan_in[1]``   ``scan_out[1]``   ``u_chan0``  core_clk          1,042    0        same
2      ``scan_in[2]``   ``scan_out[2]``   ``u_chan0``  core_clk          1,043    0        inverted
3      ``scan_in[3]``   ``scan_out[3]``   ``u_chan0``  rx_clk[0]         110      0        same
4      ``scan_in[4]``   ``scan_out[4]``   ``u_chan1``  core_clk          1,042    0        same
5      ``scan_in[5]``   ``scan_out[5]``   ``u_chan1``  core_clk          1,042    0        same
6      ``scan_in[6]``   ``scan_out[6]``   ``u_chan1``  core_clk          1,043    0        inverted
7      ``scan_in[7]``   ``scan_out[7]``   ``u_chan1``  rx_clk[1]         110      0        same
8      ``scan_in[8]``   ``scan_out[8]``   ``u_chan2``  core_clk          1,042    0        same
9      ``scan_in[9]``   ``scan_out[9]``   ``u_chan2``  core_clk          1,042    0        same
10     ``scan_in[10]``  ``scan_out[10]``  ``u_chan2``  core_clk          1,043    0        inverted
11     ``scan_in[11]``  ``scan_out[11]``  ``u_chan2``  rx_clk[2]         110      0        same
12     ``scan_in[12]``  ``scan_out[12]``  ``u_chan3``  core_clk          1,042    0        same
13     ``scan_in[13]``  ``scan_out[13]``  ``u_chan3``  core_clk          1,042    0        same
14     ``scan_in[14]``  ``scan_out[14]``  ``u_chan3``  core_clk          1,043    0        inverted
15     ``scan_in[15]``  ``scan_out[15]``  ``u_chan3``  rx_clk[3]         110      0        same
16     ``scan_in[16]``  ``scan_out[16]``  top level    core_clk          1,088    0        same
17     ``scan_in[17]``  ``scan_out[17]``  top level    core_clk          1,088    0        same
18     ``scan_in[18]``  ``scan_out[18]``  top level    hclk              708      0        same
19     ``scan_in[19]``  ``scan_out[19]``  top level    core_clk          1,088    0        same
20     ``scan_in[20]``  ``scan_out[20]``  top level    core_clk          1,088    0        same
21     ``scan_in[21]``  ``scan_out[21]``  top level    core_clk          1,088    0        same
22     ``scan_in[22]``  ``scan_out[22]``  top level    core_clk          1,088    0        same
23     ``scan_in[23]``  ``scan_out[23]``  top level    core_clk          1,084    0        same
=====  ===============  ================  ===========  ================  =======  =======  ========

Power
-----

The supply nets are ``VDD`` and ``VSS``, nominally 0.7 V. The chip feeds each rail from bumps on a 50 um pitch with
16 um pads, landing on the block's M9 straps. ``VDD`` pads are centred at (25 + 50i, 25 + 50j) um and ``VSS`` pads at
(50 + 50i, 50 + 50j) um for whole i and j from 0, which gives 40 ``VDD`` and 30 ``VSS`` sites with no pad over the
notch. The static drop analysis assumes exactly these sites, each feeding the M9 straps of its rail under the pad at
spots 4 um apart (400 points for ``VDD`` and 300 for ``VSS``). Below the bumps the top level
has its mesh on M8 and M9 and straps on M5 to M7, and each partition has M5 straps over M1 and M2 followpins.

The specification's 3% static drop per rail is measured from the bump sites and shared as 2.0% at the top and 1.0% in
each partition, because the drops of the two levels add. The partition's figure is taken from its own M5 supply pins as
ideal sources. The chip's own drop up to the bumps is outside these figures.

The static drop of each level, as ``signoff`` measures it, is an estimate, because the SRAMs' power is an assumed figure
(6 mW for each 256x256 map SRAM and 2 mW for each 64x64 FIFO register file).

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 15 15

   * - Level
     - Rail
     - Static drop (estimate)
     - Share
     - Run
   * - top level
     - ``VDD``
     - 0.91% (6.35 mV)
     - 2.0%
     - R14
   * - top level
     - ``VSS``
     - 1.57% (11.0 mV)
     - 2.0%
     - R14
   * - ``hbe_chan``
     - ``VDD``
     - 0.79% (5.5 mV)
     - 1.0%
     - R14
   * - ``hbe_chan``
     - ``VSS``
     - 0.81% (5.7 mV)
     - 1.0%
     - R14

In the partition the worst point of both rails lies at the FIFO register file (13.252, 39.84 um), as the partition's
sign-off of run R14 reports it. At the top the worst VDD point is at ``u_chan0`` (44.988, 46.71 um) and the worst VSS
point at SRAM ``u_map_ram6`` (335.887, 46.224 um). Summed over both levels the drop is about 1.7% on VDD and 2.4% on
VSS, within the 3% per rail.

The power figure comes from the top testbench's workload run, which streams all four lanes at one word per rx_clk cycle
with the map enabled, with activity counted from 632.5 to 4,759.1 ns and applied at TT in func mode. It is an estimate,
for the same reason as the drop, and it leaves out glitch power, because the activity comes from a simulation without
cell delays.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Power, workload run (estimate)
     - Figure
     - Run
   * - whole block, each partition counted with its own run's figure
     - 158.8 mW
     - R14
   * - each ``hbe_chan``, in its own workload run
     - 15.2 mW
     - R14

Hand-off views
--------------

``make handoff`` writes the views from the routed databases of both levels, collects them in ``build/handoff/``, reads
every one back from there, and writes ``SHA256SUMS`` only when every read-back passes. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``olearia_hbe.gds``
     - layout of the top level with the four partitions merged in
   * - ``olearia_hbe.lef``
     - outline (``OVERLAP``), obstructions over the L, and the 685 pins with ``VDD`` and ``VSS``
   * - ``olearia_hbe_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the top level, one file per corner, written without a driving cell (an estimate for paths through
       the map SRAMs)
   * - ``hbe_chan.lef``, ``hbe_chan_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - abstract and timing models of the partition
   * - ``olearia_hbe.v``, ``hbe_chan.v``
     - routed netlist of each level, with the scan chains stitched
   * - ``olearia_hbe.spef``, ``hbe_chan.spef``
     - parasitics of each level, one file that serves SS, TT and FF, because the kit has one set of extraction rules and
       sign-off extracts every corner with it
   * - ``olearia_hbe_func.sdc``, ``olearia_hbe_shift.sdc``, ``hbe_chan_func.sdc``, ``hbe_chan_shift.sdc``
     - stand-alone constraints of each level and mode, in ps and fF with propagated clocks, which need neither the
       project's SDC nor the sign-off procedures
   * - ``olearia_hbe_scan.txt``, ``olearia_hbe_scan_order.txt``
     - scan description (the table above) and every flop of every chain in shift order
   * - ``readback.txt``
     - result lines of the read-back

The read-back links the LEF and Liberty in a wrapper against the routed database, times each SDC with its netlist and
SPEF to a clean ``check_setup``, checks the GDS against the LEF outline, and traces the scan chains through both routed
databases.

Some findings go with the views:

- The GDS carries two layers that are not mask layers of the kit. 235/0 holds the die box. 31/0 holds the placement
  blockage over the notch and each partition's FIFO halo blockage, which KLayout's DEF reader writes on a layer of its
  own. Chip assembly should strip 31/0. Nothing of a kit mask layer lies in the notch.
- The SRAM cells (``fakeram7_256x256`` and ``fakeregfile_64x64``) are empty in the GDS, because the kit has no layout of
  them.
- ``write_timing_model`` gives ``VDD`` and ``VSS`` plain input pins without arcs in each Liberty file.
- Each port budget in the stand-alone SDC refers to the register nearest the mean clock arrival at SS, TT and FF
  together, while sign-off picks that register for each corner alone.

On run R14 every view of both levels read back (``build/handoff/readback.txt``). Each SDC came back with a clean
``check_setup`` and the following worst slack at SS, which the read-back records but does not judge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Read-back at SS, run R14
     - Mode
     - Setup
     - Hold
   * - ``olearia_hbe_func.sdc``
     - func
     - +6.1 ps
     - +22.2 ps
   * - ``olearia_hbe_shift.sdc``
     - shift
     - +5,014.9 ps
     - +19.3 ps
   * - ``hbe_chan_func.sdc``
     - func
     - +40.7 ps
     - +37.2 ps
   * - ``hbe_chan_shift.sdc``
     - shift
     - +5,700.0 ps
     - +9.6 ps

The SDC files were read back at SS only, not on the flat netlist of both levels, and the Liberty models were not
compared with the layout's timing.

Known misses
------------

The partition passes sign-off in run R14 (``runs/signoff/hbe_chan_R14.txt``) with +40.7 ps of setup at SS, +12.4 ps
of func hold at FF and +7.9 ps of shift hold at FF. The top level passes in the same run
(``runs/signoff/olearia_hbe_R14.txt``) with +6.1 ps of setup at SS and +5.7 ps of hold at FF, in func and in shift.
Flat timing of run R14 meets setup and hold across the hierarchy in both modes (func setup +6.1 ps at SS and hold
+5.7 ps at FF, shift hold +24.5 ps at SS and +5.0 ps at FF). One target of the specification is missed, and it stands
in the project's pending list.

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - Check
     - Miss
     - Run
   * - flat timing
     - core_clk skew through the hierarchy 102.0 ps at SS against 100 ps (82.9 ps at FF), registers from 388.6 to
       490.6 ps after the pin at SS (``runs/flat/R14_report.txt``). The insertion limit is met.
     - R14

The miss is inside the block, and flat setup and hold are met with it.

In run R14 the scan shift simulation passes through all 24 chains (1,238 cycles, 0 mismatches), the four-state reset
runs pass at both levels, the SLVT share is 15.78% in the partition and 4.26% at the top, and the widest channel
between partitions is 8.10 um.

The README lists some further open points. The top level has 63,187 cells placed in run R14, and the whole block
173,223 (four partitions of 27,509), against the statement's total of about 112,000 placed cells. Four mutants survive
sign-off's mutation check in R14 (``guard_update`` and ``filter_reset_n`` stuck at 1 in the partition,
``gate_reset_n`` and ``capture_enable`` stuck at 1 in ``u_chan1`` at the top). Each is proved equivalent at the ports
under the harnesses' stated constraints by ``tb/proofs/run_proofs.sh``, which was run on the release 1.2 RTL. The
partition modules that hold them are the same in release 1.3. The top level's stitch writes no chain list, so the
scan description traces the top's eight chains from the netlist and compares only the partition's chains with a list.
