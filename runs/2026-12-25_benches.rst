Testbenches, coverage and mutants
=================================

Both benches run under ``signoff run CONFIG --only lock,design,bench,mutants``, which CI repeats on every landing.
The run counts, times and mutant figures below are from ``.ci/run`` in a clean clone, and the coverage figures from
a separate ``--only coverage`` run of each bench (the top's before the directed DR-18 block was added to its merge
run).

============  ====================  ==========================  ==========================  =====================
level         runs                  coverage (lines, branches)  mutants (all, control)      throughput figure
============  ====================  ==========================  ==========================  =====================
hbe_chan      10, 13 s              100%, 100%                  28 of 30, 20 of 20          1.0 word per rx cycle
olearia_hbe   11, 22 s              99.5%, 99.4%                30 of 30, 18 of 20          1.0 word per rx cycle
============  ====================  ==========================  ==========================  =====================

The partition's coverage is 253 of 253 lines and 75 of 75 branches at ``RANK_DEPTH`` 20. The top's set latency
from the rx pins to ``bl_valid`` is 13.87 ns in the workload run.

Surviving mutants
-----------------

Each survivor was looked at from the ports. None has a port-level test yet, for these reasons. The reasons were reviewed
again in the bench record of 2026-12-26, which finds that none of the four changes a port.

=============================================  ===================================================================
mutant                                         why no port test catches it
=============================================  ===================================================================
``hbe_rank_filter.sv:43``, filter_reset_n      The epoch that starts when the core reset ends loads every window,
stuck at 1                                     so the lost reset is covered by that load at every port.
``hbe_defect_gate.sv:87``, gate_reset_n        The same epoch load restarts the guard line and the run counts.
stuck at 1
``hbe_defect_gate.sv:255``, guard_update       No case separating it was found; it is still open and may need a
stuck at 1                                     test with a gap in rx_valid right at an epoch start.
``hbe_rx_capture.sv:12``, capture_enable       It only lets through words in the first 4 rx_clk cycles after
stuck at 1                                     rx_rst_n rises, which the specification allows either way.
=============================================  ===================================================================

The first two survivors mean that the synchronous reset of those registers and the epoch load do the same work. The
reset stays, because the clock gates need it to reach the gated registers (DR-02) and the four-state run relies on it,
but it is not separately observable.
