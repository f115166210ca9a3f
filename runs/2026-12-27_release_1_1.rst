Release 1.1 (run R11)
=====================

Run R11 is release 1.1: one ``make signoff`` in a fresh clone of main at commit 78dfbac, with ``build`` a link to an
empty folder, started at 12:27:59 UTC and ended at 16:21 UTC, with no step run by hand. The partition's back end
ran on 8 threads and its sign-off with ``-j 6``; the top's synthesis on 4, its back end on 8 and its sign-off with
``-j 8``; the checks after the top's build on 4 threads or fewer. Another trial (T22, then T23, below in the record
*Flat skew, channel clock buffers*) ran beside it on 4 threads from 13:05 on, so the machine held up to about 18
busy threads for parts of the run.

Result
------

The summary (``runs/release_1_1/summary.txt``, as ``make signoff`` wrote it)::

    PASS  chan-build (exit status 0)
    PASS  top-synth (exit status 0)
    PASS  four-state (exit status 0)
    PASS  chan-signoff
          SIGNOFF PASS hbe_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  chan-clocks (exit status 0)
    PASS  chan-check (exit status 0)
    PASS  top-build (exit status 0)
    PASS  top-signoff
          SIGNOFF PASS olearia_hbe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  handoff (exit status 0)
    FAIL  flat-timing (exit status 2)
    PASS  capture-report (exit status 0)
    PASS  check-scan (exit status 0)
    PASS  check-vt (exit status 0)
    PASS  check-channels (exit status 0)
    PASS  top-picture (exit status 0)
    wall time 234 min

Both levels are signed off, and both sign-off runs compared the lock (``lock: 2 of 2 items passed``). The record
check is not applicable in a run with ``--record``; the run wrote both levels' figures into ``runs/signoff.csv``,
which is committed from the clone as it came out. Full sign-off logs: ``signoff/hbe_chan_R11.txt`` and
``signoff/olearia_hbe_R11.txt``.

Flat timing fails on one limit (``flat/R11_report.txt``)::

    func SS: core_clk insertion over 19550 registers min 392.9 max 520.6 mean 413.9 skew 127.7 ps (early min 335.0)
    func SS: missed core_clk_skew 127.7 ps, limit <= 100.0
    func SS: FAIL
    func FF: core_clk insertion over 19550 registers min 248.6 max 326.4 mean 259.9 skew 77.8 ps (early min 214.2)
    func FF: PASS
    shift SS: PASS
    shift FF: PASS

Setup, hold, core_clk insertion, rx_clk insertion and the lanes' capture limits pass there. The release therefore
does not meet the statement's acceptance yet, and the flat-timing row stays in ``signoff/pending``.

Figures
-------

================================  ==================================================================
top func setup, SS / FF           +15.1 ps / +276.3 ps
top func hold, SS / FF            +20.3 ps / +5.6 ps
top shift hold, SS / FF           +26.8 ps / +5.6 ps
worst slew, SS / FF               0.280 ns / 0.292 ns (limit 0.32 ns)
top cells, cell area              46,338 synthesized, 58,786 routed, 8,044 um2
top power                         157.6 mW (estimate; SRAM views typical only)
top IR drop                       VDD 0.91% (6.4 mV), VSS 1.56% (11.0 mV)
partition setup / hold            +34.8 ps / +6.4 ps, power 15.3 mW, IR drop 0.79% VDD, 0.81% VSS
routing                           0 overflow; 0 violations after detailed route, func ECO and shift ECO
capture spread per lane           30.2 to 30.4 ps at SS, 10.0 to 10.4 ps at FF (limit 50 ps)
scan shift                        24 chains, 1,187 cycles, 0 mismatches
SLVT share                        15.54% partition, 4.66% top
================================  ==================================================================

The worst path of each mode, corner and check, as sign-off reported them, is in
``release_1_1/olearia_hbe_worst_paths.txt`` and ``release_1_1/hbe_chan_worst_paths.txt`` (written by
``scripts/worst_paths.py`` from sign-off's timing reports; the script fails on a missing report or on a path
without a slack line, and did so on a hand-made bad report). The top's worst setup path at SS runs from M1's compare
register ``u_map/m1_word[8]`` through the pending data's load enable to the west pending copy
(``u_map/g_port[0].pending_source[126]``), as in T15. Its worst hold path at FF, the same in both modes at +5.6 ps,
runs from ``u_map/m2_forward_data[196]`` into the east pending copy (``u_map/g_port[4].pending_source[195]``).

Reproduction
------------

The top's synthesized netlist and its routed netlist are byte for byte those of trial T15 (the same MD5), and the
stage summaries read the same figures: global route +1.3 ps at SS, -24.5 ps at SS after detailed routing, +15.1 ps
at SS and +3.2 ps of hold at FF at the end of the flow. The partition's sign-off figures are those of P5.

Step times
----------

=====================================  ==============  ==========
step                                   start (UTC)     minutes
=====================================  ==============  ==========
partition, synthesis to views          12:27:59        38.7
top synthesis                          12:27:59        1.4
four-state runs                        12:27:59        0.1
partition sign-off                     13:06:43        9.0
top floorplan to placement             13:06:43        16.0
top tree stage to global route         13:22:43        40.4
top detailed route                     14:03:09        30.1
top func and shift ECO                 14:33:17        46.2
top fill, final and GDS                15:18:59        4.2
top sign-off                           15:23:13        58.8
hand-off                               15:23:13        18.5
flat timing                            15:41:42        16.2
capture report                         15:57:52        10.9
scan shift, SLVT, channels, picture    16:08:45        2.9
=====================================  ==============  ==========

The top's back end is the longest lane (137 minutes after the partition's views), and the top's sign-off is
the last step to end.
