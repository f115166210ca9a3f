Run R13: both levels with the two-register map pending write and the new rx_clk leaves
======================================================================================

R13 is ``make signoff`` in a clone of main at commit a1a48e3, started at 09:29 and ended at 14:00 UTC (271
minutes). The partition's stages came from run P10's build folder, made from the same files and settings on the
same 8 threads, so the stage runner found them unchanged and ran only the partition's sign-off and checks. The top
ran from synthesis. It carries two changes: the map's second pending-write register (design review DR-27 and
DR-32) and the partition's rx_clk branch leaves grouped by side (record *Partition rx_clk tree after the release
1.2 RTL*, P10).

Result
------

The partition signs off and the rx_clk window is met in every lane. The top does not sign off::

    SIGNOFF PASS hbe_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL olearia_hbe (not signed off): 27 passed; failed: size, electrical; ...
            fail cells: 50191 cells (at most 48000), buffers and ties aside; 32000 planned
            fail slew/func/SS: 20 pins over; worst u_map/_62237_/B 0.3407 ns (at most 0.32), ...
            fail slew/func/FF: 22 pins over; worst u_map/_62237_/B 0.3718 ns (at most 0.32), ...

=========================================  ===================  ===================
figure                                     R12 (release 1.2)    R13
=========================================  ===================  ===================
top synthesized cells (sign-off)           50,508               58,595
top cell area, routed                      8,043.7 um2          9,041.2 um2
map module area in synthesis               3,393 um2            4,153 um2
top setup, func, SS (sign-off)             +21.0 ps             +6.5 ps
top hold, func, FF (sign-off)              +4.9 ps              +5.2 ps
worst slew, SS                             0.255 ns             0.341 ns
top back end, floorplan to GDS             123 min (from        194 min
                                           placement)
rx_clk from the block pin, SS (flat)       168.3 to 220.9 ps    172.0 to 212.9 ps
rx_clk from the block pin, FF (flat)       116.7 to 167.6 ps    124.1 to 160.5 ps
core_clk skew, SS (flat)                   115.4 ps             121.9 ps
IR drop VDD / VSS                          0.91% / 1.56%        0.91% / 1.58%
power (TT, workload)                       157.8 mW             159.7 mW
=========================================  ===================  ===================

Of the project's checks, the partition's clock report, its floorplan check, the hand-off, the capture report
(all four lanes, spread 27.8 to 28.3 ps at SS), scan shift (24 chains, 1,240 cycles), four-state reset runs, SLVT
share (15.78% partition, 5.98% top) and channel widths (8.10 um) pass. Flat timing fails on core_clk skew alone.

Cause
-----

The second register is 256 data flops and 256 east-copy flops, two more sources in each copy of M2's mux, a third
input on the forward mux, and a third term in each macro's write-data AND-OR (8 times 256 bits). Synthesis took the
map from 3,393 to 4,153 um2 and the top from 50,508 to 58,595 cells, and sign-off's size check, which counts the
top's cells without buffers and ties, went over its 48,000. The new worst setup path runs from
``u_map/pending_word[0][10]`` through the free rule into the 256-bit load enable of ``pending_data[0]`` (+6.5 ps);
the compare of M1 no longer reaches it. The slew misses are inside the map. The flow's slew repair left 20 pins at
SS over the limit after the ECO stage.

Next
----

The map's area has to come back under the size limit with the full rate kept. Candidates that the rate sweep
(``make map-rate``) can judge before any layout: one pending source per SRAM column instead of per macro (a second
drain to one column waits a cycle), and the second register without an east copy. The slew pins need the ECO
stage's slew repair to reach them or a buffer on the load enables. Neither was tried in R13.
