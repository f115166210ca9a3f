Release 1.2 (run R12)
=====================

Run R12 is release 1.2: ``make signoff`` in a clone of main at commit 53e3b92, with ``build`` a link to a folder
that already held run P9's partition (same files and settings, 8 threads), started at 03:45:47 UTC and ended at
07:14 UTC. The stage runner found the partition's stages and the top's synthesis, floorplan and grid unchanged, so
the run rebuilt the top from global placement and ran both sign-offs and every check. Thread counts were those of
release 1.1: the top's back end on 8, the partition's sign-off with ``-j 6``, the top's with ``-j 8``, the checks
on 4 or fewer. Nothing else ran on the machine after 03:50.

The release carries the six RTL fixes listed in the README (section *RTL freeze*). Two earlier starts in the same
clone were stopped when the partition under them changed: T24 (on P6, to global route, record *Partition rx_clk tree
after the release 1.2 RTL*) and one on P8, stopped at the tree stage when P8's sign-off failed on clock slew.

Result
------

The summary (``release_1_2/summary.txt``, as ``make signoff`` wrote it)::

    PASS  chan-build (exit status 0)
    PASS  top-synth (exit status 0)
    PASS  four-state (exit status 0)
    PASS  chan-signoff
          SIGNOFF PASS hbe_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  chan-clocks (exit status 2)
    PASS  chan-check (exit status 0)
    PASS  top-build (exit status 0)
    PASS  top-signoff
          SIGNOFF PASS olearia_hbe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  handoff (exit status 0)
    FAIL  flat-timing (exit status 2)
    FAIL  capture-report (exit status 2)
    PASS  check-scan (exit status 0)
    PASS  check-vt (exit status 0)
    PASS  check-channels (exit status 0)
    PASS  top-picture (exit status 0)
    wall time 208 min

Both levels are signed off, and both sign-off runs compared the lock. Full sign-off logs:
``signoff/hbe_chan_R12.txt`` and ``signoff/olearia_hbe_R12.txt``; worst paths of each mode, corner and check in
``release_1_2/`` (``scripts/worst_paths.py``).

Three project checks fail. Flat timing (``flat/R12_report.txt``)::

    func SS: core_clk insertion over 19622 registers min 388.5 max 503.9 mean 409.1 skew 115.4 ps (early min 329.9)
    func SS: missed core_clk_skew 115.4 ps, limit <= 100.0
    func SS: missed rx_clk0_insertion_max 220.9 ps, limit <= 220.0
    func FF: core_clk insertion over 19622 registers min 240.4 max 316.2 mean 256.9 skew 75.7 ps (early min 210.5)
    func FF: missed rx_clk0_insertion_min 116.7 ps, limit >= 120.0

(the rx_clk lines repeat for every lane). The capture report (``capture/R12_capture_report.txt``) fails on the same
rx_clk window and passes spread (28.3 to 28.7 ps at SS, 14.6 to 14.8 ps at FF) and slack (at least 645.0 ps setup,
453.9 ps hold). The partition's clock report (``release_1_2/hbe_chan_clock_report.txt``) misses the partition's
share of the window on the same two leaves, 219.3 ps at SS and 114.9 ps at FF. The skew is 12.3 ps smaller than in
release 1.1 and still over the limit. Its latest register is now 503.9 ps, against 520.6 ps in R11; the earliest is
388.5 ps.

Figures
-------

================================  ==================================================================
top func setup, SS / FF           +21.0 ps / +287.1 ps
top func hold, SS / FF            +25.6 ps / +4.9 ps
top shift hold, SS / FF           +18.6 ps / +4.9 ps
worst slew, SS / FF               0.255 ns at SS and 0.272 ns at FF (limit 0.32 ns)
top cells, cell area              50,508 synthesized, 59,642 routed, 8,043.7 um2
top power                         157.8 mW (estimate; SRAM views typical only)
top IR drop                       VDD 0.91% (6.4 mV), VSS 1.56% (10.9 mV)
partition setup / hold            +39.5 ps / +2.4 ps, power 15.3 mW, IR drop 0.79% VDD, 0.81% VSS
routing                           0 overflow; 0 violations after detailed route, func ECO and shift ECO
scan shift                        24 chains, 1,193 cycles, 0 mismatches
SLVT share                        15.73% partition, 4.55% top
================================  ==================================================================

The top's flow summaries, against release 1.1's:

=================================  ====================  ====================
stage                              R11                   R12
=================================  ====================  ====================
global route, setup SS             +1.3 ps               -1.1 ps
detailed route, setup SS           -24.5 ps              -15.3 ps
end of flow, setup SS / hold FF    +15.1 ps / +3.2 ps    +21.0 ps / +5.0 ps
=================================  ====================  ====================

The func ECO changed 80 cells and routed 165 nets again; the shift ECO repaired shift hold at SS from -3.7 ps to
+18.6 ps with two nets routed again, and left +5.5 ps at FF.

Step times
----------

=====================================  ==============  ==========
step                                   start (UTC)     minutes
=====================================  ==============  ==========
partition sign-off                     03:45:47        8.5
top global placement to placement      03:45:48        15.3
top tree stage to global route         04:01:07        30.1
top detailed route                     04:31:11        27.0
top func and shift ECO                 04:58:12        45.3
top fill, final and GDS                05:43:30        5.3
top sign-off                           05:48:46        85.7
hand-off                               05:48:46        23.1
flat timing                            06:11:54        20.1
capture report                         06:32:02        14.1
scan shift, SLVT, channels, picture    06:46:06        4.5
=====================================  ==============  ==========

The partition's P9 build (tree stage to views, 27 minutes) and its placement from P6 are not in these times.
