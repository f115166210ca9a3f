Release 1.3: run R14
====================

R14 is ``make signoff`` in a clone of main, started at 16:02 and ended at 20:01 UTC (239 minutes). Both levels end
``SIGNOFF PASS``, so R14 is release 1.3. It carries three changes on top of run R13:

- the map's column write bus (design review DR-33 to DR-35): each SRAM column takes at most one pending write a
  cycle from one 256-bit bus, and a word that stays pending reaches M2 through the forward register;
- the top's clock-tree stage legalizes before the map channel rule, and moves a tree driver whose loads all stand in
  one channel into that channel instead of adding a buffer after it;
- the ECO stages split every net that is still over the slew limit on the routed extraction after slew repair.

The clone started at commit d89dbde. The clock-tree commit b988ee7 was pulled into it during global placement, before
the tree stage read its scripts, so every stage ran on the files of b988ee7. The stages before the tree source
``map_channels.tcl`` only for ``map_channel_buffers``, which that commit leaves as it was. The partition's stages were
copied from R13's build folder, which run P10 had made from the same files and settings, and the stage runner found
them unchanged. The top ran from synthesis.

Result
------

::

    SIGNOFF PASS hbe_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS olearia_hbe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
            pass cells: 46204 cells (at most 48000), buffers and ties aside; 32000 planned
            pass slew/func/SS: 0 pins over; worst u_map/_49457_/B 0.2604 ns (at most 0.32)
            pass slew/func/FF: 0 pins over; worst u_map/_49457_/B 0.269 ns (at most 0.32)

=========================================  ===================  ===================  ===================
figure                                     R12 (release 1.2)    R13                  R14 (release 1.3)
=========================================  ===================  ===================  ===================
top cells without buffers and ties         43,380               50,191               46,204
top synthesized cells (sign-off)           50,508               58,595               53,541
top cell area, routed                      8,043.7 um2          9,041.2 um2          8,544.1 um2
map module area in synthesis               3,393 um2            4,153 um2            3,739 um2
top setup, func, SS (sign-off)             +21.0 ps             +6.5 ps              +6.1 ps
top hold, FF (sign-off)                    +4.9 ps              +5.2 ps              +5.7 ps
worst slew, SS / FF                        0.255 / 0.272 ns     0.341 / 0.372 ns     0.260 / 0.269 ns
core_clk skew, SS (flat)                   115.4 ps             121.9 ps             102.0 ps
core_clk registers, SS (flat)              388.5 to 503.9 ps    389.7 to 511.6 ps    388.6 to 490.6 ps
core_clk skew, FF (flat)                   75.7 ps              77.5 ps              82.9 ps
rx_clk from the block pin, SS (flat)       168.3 to 220.9 ps    172.0 to 212.9 ps    172.0 to 212.9 ps
rx_clk from the block pin, FF (flat)       116.7 to 167.6 ps    124.1 to 160.5 ps    124.1 to 160.5 ps
IR drop VDD / VSS                          0.91% / 1.56%        0.91% / 1.58%        0.91% / 1.57%
power (TT, workload)                       157.8 mW             159.7 mW             158.8 mW
top back end, floorplan to GDS             123 min (from        194 min              162 min
                                           placement)
=========================================  ===================  ===================  ===================

Of the project's checks, the partition's clock report, its floorplan check, the hand-off, the capture report (all four
lanes, spread 28.6 to 29.2 ps at SS), scan shift (24 chains, 1,238 cycles), four-state reset runs, SLVT share (4.26% top;
the partition's is R13's 15.78%) and channel widths (8.10 um) pass. Flat timing fails on core_clk skew alone, by 2.0 ps
at SS, so ``make signoff`` exits with an error.

Stages
------

The flow's own summaries, SS setup and FF hold unless named:

======================  =================  =================
stage                   R13                R14
======================  =================  =================
placement (SS setup)    -6.7 ps            +1.0 ps
after the tree          +10.2 ps, +14.8    +6.3 ps, +14.8
global route            -12.9 ps, +12.4    -2.4 ps, +12.9
routed, before ECO      -32.0 ps, +5.3     -28.8 ps, -12.3
final                   +6.5 ps, +5.3      +6.1 ps, +5.8
======================  =================  =================

The ECO's slew repair inserted 20 buffers in 21 nets and left no pin over the limit, so its split found nothing to do.
The shift pass at FF found 18 pins over the limit on the extraction of the SS pass's routes and split one net. The
worst path at sign-off runs from ``u_map/m4_word[10]`` into the load of ``pending_data[0][335]`` (+6.1 ps at SS).

Cause and fix
-------------

Size. With both pending registers at every macro, each bit of a macro's write data was a three-term AND-OR. Synthesis
built it from five or six cells. With one bus per column, each bit is a two-term gate again (two cells), and the column
muxes cost 512 bits. Dropping the M2 pending sources saved 727 more cells. Cells without buffers and ties, measured by
synthesis alone before layout: R13's RTL 50,191, without the pending sources 49,464, with the column bus 46,204.

Slew. In R13 one net, 74 enable pins of the map's pending data behind a BUFx24, read 0.341 ns at SS on the extraction
while ``repair_design`` on the routed database, which sizes by its own wire estimate (EST-0027), did not list it. On a
copy of R13's routed database the new split took that net, and both shift passes then found no pin over the limit
(R13: 20 at SS, 22 at FF).

Skew. In R13 the latest registers, 128 of them above 504.7 ps at SS, all stood in the east pin channel behind two
channel buffers. Their branch had a channel buffer after a level-3 driver that legalization had already moved into
the west channel (27.6 ps), and a channel buffer after each level-6 driver whose only load it was. In R14 the tree
stage reported 10 channel buffers and 5 tree drivers moved into the channels (R13: 14 buffers). The latest register
came to 490.6 ps and the skew to 102.0 ps at SS.

A per-register dump of R14's flat SS timing (the flat script's netlists and extraction, each register's arrival and
tree path) puts the latest 70 registers, above 488.6 ps, in the east copy of the first pending register (one
``m2_select`` among them), on leaves under ``clkbuf_6_30``. That driver now stands in the east channel, and its input
wire from ``clkbuf_5_15_0`` in the west takes 55 ps (346.6 ps at the driver's output, 402.0 ps at ``clkbuf_6_30``'s
input); the driver itself, with its heavy load, takes 49 ps more. The 30 registers below 390.6 ps are partition
registers (18) and map select registers (12).

Not checked
-----------

The ECO split has run on R13's and R14's routed databases only. The SS shift pass does not see the FF pass's new routes, so
slew after the last pass rests on sign-off's electrical check, which passes.
