Partition rx_clk tree after the release 1.2 RTL (runs P6 to P10, T24)
======================================================================

The release 1.2 RTL adds 16 flops to the partition (each word's guard and the filters' copy of the rank) and
changes nothing on the rx_clk side. Global placement still moved the lane's other rx_clk registers (FIFO pointers,
synchronizers, drop counters), and the rx_clk tree, whose leaves are sized on placement estimates, came out later
than in release 1.1. All runs below start from the same placement and differ from the tree stage on.

P6: the release 1.1 settings
----------------------------

The first build stopped in the shift-mode hold pass at global route::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1369 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The pass needs about 1,350 buffers on SI paths at its 35 ps margin (release 1.1: 1,327), and its cap was 5% of the
cells, so it now has the 20% of the other hold passes. It then added 1,450 buffers. The rest of P6 closed (setup
+39.7 ps at SS, hold +11.2 ps at FF), but sign-off failed on slack, and the clock report missed the partition's
share of the rx_clk window (120 to 214 ps from the partition pin)::

    fail hold/shift/FF: -0.003355 ns (at least 0), rx_data[19] to u_capture/capture_data[19]$_DFF_P_/D; 43 of 6561 endpoints miss
    SS: missed rx_clk_insertion_max 216.3 ps, limit <= 214
    SS: missed rx_clk_register_insertion_max 223.1 ps, limit <= 214
    FF: missed rx_clk_register_insertion_min 118.7 ps, limit >= 120

Per leaf (extracted, SS late and FF early): the three capture-column leaves 210.4 to 216.3 ps, ``u_rx_branch_2``
(BUFx16f, the largest size, with the write-flush synchronizer) up to 223.1 ps, and ``u_rx_branch_1`` (BUFx8, FIFO
drop counters near the return driver) from 118.7 ps at FF, with 13.5 ps of spread inside its own group. The whole
tree sat 7 to 9 ps later than in release 1.1, so the shared wire had to be shorter, and the early group needed a
slower leaf.

Trials
------

Two tree-stage trials with six branch groups (to lighten the far leaves), one of them with a BUFx24 return driver,
made the estimated leaf target later (284.6 and 289.2 ps against 280.3 ps), because the return net carried more
leaves or a larger load, and were stopped there. Three tree-stage runs with the return driver lower (y 60, 50, and
x 68 y 62, in place of y 70) lowered the estimated target by 18 to 35 ps. Two of those positions were routed:

=====  =======================  ===============  ===============  ==============  ==========================
run    return driver, leaves    capture column   all rx_clk       shift hold FF   sign-off
                                SS max           registers        (sign-off)
=====  =======================  ===============  ===============  ==============  ==========================
P6     y 70, BUFx4f to x16f     216.3 ps         118.7 to         -3.4 ps         fail (slack)
                                                 223.1 ps
P7     y 64, BUFx2 to x24       213.6 ps         123.1 to         +2.9 ps         slack passes, clocks not
                                                 239.1 ps                         run
P8     y 61, BUFx2 to x24       213.1 ps         122.0 to         +1.8 ps         fail (clocks: slew
                                                 236.3 ps                         102.8 ps on 12 pins)
P9     y 61, BUFx4f to x24      212.7 ps         114.9 to         +2.4 ps         slack and clocks pass
                                                 219.3 ps
=====  =======================  ===============  ===============  ==============  ==========================

The estimate misjudged the extracted result in both directions: moving the return driver from y 64 to y 61 lowered
the estimated target by 5 ps and the extracted leaves by less than 1 ps, and the BUFx2 leaf that the estimate put
10 ps ahead of the target came out 20 to 25 ps behind it, with 102.8 ps of clock slew against sign-off's 60 ps. P9
keeps y 61 and leaves out BUFx2 and BUFx3. It passes sign-off's slack and clock checks and places the capture
column inside the window, but two leaves still miss the window: ``u_rx_branch_1`` (BUFx8, 114.9 ps at FF against
120 ps) and ``u_rx_branch_2`` (BUFx16f, 219.3 ps at SS against 214 ps). P9 is the release 1.2 partition, and the
miss stands in ``signoff/pending`` under ``hbe_chan_clocks``.

Next: the estimate cannot place a leaf within a few ps, so the leaves should be sized on the routed database from
extracted arrivals (an ECO stage that swaps leaf sizes and routes the changed nets again), and the group of FIFO
registers next to the return driver should be split by position, not by height.

P10: branch registers grouped by side
-------------------------------------

The leaf sweep of P9's tree stage showed why the sizes could not close the window: a leaf's size moves its sinks'
arrival by only 6 to 12 ps (BUFx8 is slower than BUFx6f and BUFx12f), while the FIFO drop counters at x 67 to 74 um
sit 70 um from the pointer synchronizers at x 1 to 6 um, and grouping by height alone put both on one leaf.
``u_rx_branch_1`` (at x 60 um) reached the drop counters at 114.9 ps at FF, and ``u_rx_branch_0`` (at x 32 um)
reached the same kind of register at 129.5 ps. P10 splits the branch registers at the widest gap in x (46.5 um),
groups each side by height (34 registers in three groups, 15 in one), and keeps every leaf at x 32 um or further
west, so that the near side's own net makes up its shorter run. The placement is P9's::

    hbe_chan cts: rx_clk branch registers split at a 46.5 um gap in x, 34 and 15 registers in 3 and 1 groups

Per leaf, from the partition pin (extracted, SS late and FF early):

==================  =====  ===============  ===============
leaf                sinks  SS               FF
==================  =====  ===============  ===============
u_rx_spine_0        21     208.1-209.6 ps   133.1-134.4 ps
u_rx_spine_1        22     207.4-209.1 ps   132.4-133.8 ps
u_rx_spine_2        22     202.0-203.6 ps   127.9-129.2 ps
u_rx_branch_0       11     203.2-204.1 ps   129.9-130.7 ps
u_rx_branch_1       11     204.6-211.4 ps   130.2-135.9 ps
u_rx_branch_2       12     201.6-202.6 ps   128.5-129.3 ps
u_rx_branch_3       15     197.8-199.1 ps   122.2-123.3 ps
==================  =====  ===============  ===============

The partition's clock report passes (every rx_clk register 169.5 to 211.4 ps at SS and 122.2 to 159.7 ps at FF
against 120 to 214 ps) and so does sign-off::

    SIGNOFF PASS hbe_chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.040727 hold_slack_ns=0.007934 ...

The margins are small at both ends: 2.6 ps under the partition's ceiling at SS (``u_rx_branch_1``, whose group
holds the write-flush synchronizer 15 um east of its pointer synchronizers) and 2.2 ps over its floor at FF (the
drop counters on ``u_rx_branch_3``). P10 is the partition of runs R13 and R14.

T24: the top on P6
------------------

The top level's back end ran on P6's views up to global route, to judge the new map before the partition was
settled (stopped there, since every change to the partition reruns the top from placement)::

    grt SS setup WNS -8.7 ps TNS -19.5 ps, hold WNS 34.7 ps TNS 0.0 ps
    grt FF setup WNS 235.2 ps TNS 0.0 ps, hold WNS 14.0 ps TNS 0.0 ps
    grt cells 59612, cell area 8035.2 um2

Global routing had no overflow. The worst paths end at ``u_align.drop_count`` and ``u_baseline_out.set_count``,
from one register with 56 loads, and none runs through the map's new write selects. M4's one-hot macro register
joined the early-clocked select registers (five groups of 16, 80 registers in all).
