Routed trial T15: the T14 design through detailed route, ECO, shift ECO and sign-off
=====================================================================================

T15 takes run T14's global-route database (commit 97c82de, the design of 58aa5ea) through the rest of the committed
top flow: detailed route, the func ECO, the two passes of the shift ECO, fill and GDS, then ``signoff run`` on the
top with an output folder of its own. It ran on 8 threads, from the partition of P5 (unchanged since release 1.0,
whose sign-off report it reused), in a copy of the repository outside the checkout, so the lock check had nothing
to compare (N/A). It is the first run to measure the flow changes since release 1.0 after routing.

Stages
------

======================  ==================================================================  =========
stage                   result                                                              time
======================  ==================================================================  =========
detailed route          0 violations after the optimization iterations                      32 min
routed, extracted       setup -24.5 ps at SS (TNS -225.4 ps), func hold -10.3 ps at FF,     -
                        4 slew misses
func ECO                128 new or resized cells, 267 nets routed again, 0 violations       24 min
shift ECO, SS pass      shift hold +4.4 ps at SS, one hold buffer, +26.8 ps, 12 nets again  38 min
shift ECO, FF pass      shift hold +3.2 ps at FF, +5.6 ps after repair, 4 nets again        (both)
fill, GDS               58,786 cells, 8,044.1 um2                                           6 min
sign-off (top)          26 checks pass, 3 fail on records only (below)                      83 min
======================  ==================================================================  =========

The routed worst path was a new one. M1's compare decides ``m4_to_pending``, the load enable of the pending data
and of the east SRAMs' copy, 512 registers in both pin channels. Its buffer tree has a 96 um net on M2 and M3
whose extracted resistance is 19% above the estimate (7,189 against 6,018 ohm, 105 um routed against 96 um of
guide), and the path lost 36 ps of data time against the global-route estimate. The func ECO repaired it.

Sign-off
--------

``signoff run`` passed 26 checks and failed three, none on a measured miss. Slack and electrical failed only because
their pending rows had nothing left under them, and record because the run was not made with ``--record``, so
``runs/signoff.csv`` has no row for the top::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row olearia_hbe:electrical: remove the row
   FAIL  slack        45 of 46 items passed
           fail pending/*: nothing fails under the pending row olearia_hbe:slack: remove the row
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for olearia_hbe: run once with --record, and commit it
   SIGNOFF FAIL olearia_hbe (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock,
   frozen, antenna, rebuilt, faults

Both rows are therefore removed from ``signoff/pending``. Power is 157.6 mW (T10: 157.9 mW), IR drop 1.56%, and
DRC, LVS, the grid, clocks, sdc, crossings, equivalence, gate simulation, coverage and mutants pass. The worst slack in each mode and corner, from
sign-off's own timing on its extraction:

======  ===========  ===========  ===========  ===========
mode    setup SS     hold SS      hold TT      hold FF
======  ===========  ===========  ===========  ===========
func    +15.1 ps     +20.3 ps     +14.8 ps     +5.6 ps
shift   +5,132 ps    +26.8 ps     +16.4 ps     +5.6 ps
======  ===========  ===========  ===========  ===========

The worst slew is 0.280 ns at SS and 0.292 ns at FF, on ``u_map/_39075_/A2``, against the 0.32 ns limit.

================================  ==================  ==================
figure                            T10 (release 1.0)   T15
================================  ==================  ==================
func setup at SS                  -21.9 ps            +15.1 ps
func hold at FF                   +5.5 ps             +5.6 ps
shift hold at SS                  -26.9 ps            +26.8 ps
pins over 0.32 ns slew, SS / FF   17 / 25             0 / 0
worst slew, SS / FF               0.432 / 0.355 ns    0.280 / 0.292 ns
cells (top, without fill)         not recorded        58,786
================================  ==================  ==================

Estimate against extraction
---------------------------

The layer RC that the global-route stage uses was fitted to T10's extraction. T15 is the first design it was not
fitted on. ``scripts/correlation/run.sh`` timed the 200 worst routed paths of T15 (before its ECO) on T14's
global-route database with the kit's RC, with the flow's RC, and with an RC fitted afresh to T15:

=================================  ====================  ====================  ====================
figure                             kit RC                flow RC               T15 fit
=================================  ====================  ====================  ====================
estimated WNS (extracted -24.5)    -7.8 ps               +1.3 ps               -20.4 ps
WNS error                          +16.7 ps              +25.8 ps              +4.1 ps
mean slack error, 200 paths        +15.9 ps              +12.5 ps              +35.9 ps
worst 10 paths, mean error         +32.8 ps              +47.6 ps              +79.3 ps
paths within 10 ps                 77                    102                   39
error range, per path              -24.8 to +89.3 ps     -25.0 to +56.0 ps     -29.5 to +83.9 ps
=================================  ====================  ====================  ====================

The flow's RC did not carry over. It is best of the three path by path (102 of 200 within 10 ps), but its WNS
error grew from 10 ps on T10 to 25.8 ps, because T15's worst paths are resistive enable nets on M2 and M3, while
the fit was driven by the coupled write-data bundles. Refitting to T15 matches T15's WNS and scatters its
paths more, so a layer fit is not the remedy. The 25.8 ps is taken as T15's error in the routing bar for later
trials (global-route setup plus 25.8 ps must leave 5 ps).

The project's own checks
------------------------

The steps that ``make signoff`` runs after the top's sign-off ran on T15's databases, one after another:

=====================================  ======  ===========================================================
step                                   result  note
=====================================  ======  ===========================================================
``make handoff``                       pass    views, SDC, scan description and read-back (25 min)
``make chan-clocks``                   pass    the partition's clock report
``make flat-timing``                   FAIL    core_clk skew 127.7 ps at SS against 100 ps (77.8 ps at FF)
``make capture-report``                pass    per-lane capture at SS and FF
``make check-scan``                    pass    all 24 chains shifted, 0 mismatches
``make check-four-state``              pass    no control output unknown after reset
``make check-vt-chan check-vt-top``    pass    SLVT share
``make check-channels``                pass    channel widths
``make chan-check``                    pass    the partition's floorplan
=====================================  ======  ===========================================================

Flat timing (``runs/flat/T15_report.txt``) meets setup and hold in both modes at SS and FF (func setup +15.1 ps at
SS, hold +5.6 ps at FF, the same as sign-off), the insertion limit and the lanes' capture limits, and misses only
the skew. The partitions' registers arrive from 392.9 to 419 ps at SS, the top's from 412.1 ps, and the top's late
tail is the map's channel registers, up to 520.6 ps on the east SRAMs' pending copy (its 256 registers average
493.6 ps, the west pending data 459.8 ps). That copy did not exist in T10, whose skew was 82.7 ps. The late tail
also carries useful skew: M1's select registers launch at about 422 ps into the pending enables.

Flat skew (trials T18, T19 and T21)
-----------------------------------

Two trials took T14's placement through the tree stage with the partitions' trunk target 15 ps later
(``TOP_TRUNK_LAG``) and a step for the late leaves: every clock driver whose latest register came more than 45 ps
after the register mean (estimated). 19 drivers qualified, the east channel's leaves among them, with inputs at 471
to 482 ps and registers up to 514.1 ps. Each step checks the latest register afterwards and undoes itself if it
did not come earlier. Both patches are kept and neither is applied.

- T18 (``runs/patches/T18_late_leaves.patch``) hung each late driver on an earlier net of the level above the
  leaves. That level stands at 413 to 435 ps, far from the targets of about 440 to 450 ps, and its nets are long.
  The latest register came at 517.0 ps, and the step undid its moves.
- T19 (``runs/patches/T19_late_clock_drivers.patch``) gave the late drivers drivers of their own, four each,
  beside them in the channel and hung on the level above. The unbuffered wire from that level to the channel made
  their inputs later (486 to 494 ps against targets of 459 to 463 ps), the latest register came at 557.0 ps, and
  the step undid itself. Run again with the partitions' trunk repeaters along each run, it gave the same figures,
  because every run was shorter than the 130 um repeater step and took none.

Both trials were stopped after the tree stage, because the tree stage's estimate said the step made things worse.
That estimate puts long clock wires far later than extraction does (T14 after the tree: the top's registers at 542
ps median estimated, T15 extracted: 427 ps), so trial T21 kept T19's step with repeaters (its undo switched off)
and took it through detailed routing. On the routed database, extracted and before the ECO, the top's registers
arrive from 413.2 to 535.4 ps at SS (T15: 412.1 to 520.6 ps), the latest now on ``m2_forward_data[22]``, so the
extraction agrees with the estimate and the step is rejected. T21 was stopped in its ECO. The trunk lag had no
effect in any of the three: the branch drivers' sizes come in steps, and the same size (BUFx12f) was nearest the
target with and without the lag, leaving the partitions' pins at 143 to 145 ps as in T15.

Not run in T15
--------------

The partition was not rerun and its sign-off was not repeated.
