Flat skew, channel clock buffers (trials T22 and T23)
=====================================================

Release 1.1 (run R11, the same design as T15) misses the flat core_clk skew limit: 127.7 ps at SS against 100 ps,
from the partitions' registers at 392.9 ps to the east pin channel's pending copy at 520.6 ps. Both trials below
took T15's placement (``-o`` on the placement stages, so that it was not placed again) through the tree stage and
on, on 4 threads, beside the release run. Neither change is in the flow; the patch of T23 is kept in
``patches/T23_channel_clock_buffers.patch``.

Cause, read on T15's routed database
------------------------------------

One-off OpenROAD probes, run outside the repository on T15's final database with its extraction at SS (top alone,
the partitions as their timing views), traced the clock path of the latest register and listed every channel
clock buffer. The latest register, ``u_map/g_port[4].pending_source[61]``, is clocked through::

    clkbuf_0_clk_core          235.5 ps   (214.3, 128.2)
    clkbuf_1_0_0_clk_core      268.2 ps   (175.8, 115.6)
    clkbuf_2_1_0_clk_core      299.7 ps   (214.3, 88.3)
    map_channel_clock_buffer4  325.6 ps   (221.8, 63.7)    channel buffer 25 um from its driver
    clkbuf_3_3_0_clk_core      348.5 ps   (223.3, 65.1)
    clkbuf_4_7_0_clk_core      385.5 ps   (229.3, 98.8)
    clkbuf_6_30_0_clk_core     431.1 ps   (229.3, 126.1)
    map_channel_clock_buffer11 488.4 ps   (302.8, 95.3)    75 um east, across the SRAM columns
    clkbuf_leaf_674_clk_core   519.3 ps   (302.0, 92.6)
    register                   520.6 ps

The tree stage puts a channel buffer on every tree net whose driver stands outside a channel and which has two or
more loads in it. Of T15's fifteen, ten had their driver at the channel's edge (0 to 9 um outside it once placed),
four of them on the upper levels, where each added one buffer (about 25 ps) to its branch alone. The other five
carry the tree into the east channel from level 6 drivers in the west channel: the east leaves sit one level and a
75 um wire behind the west leaves of the same level, about 50 ps. The east copy's 256 registers averaged 493.6 ps.

The late clock also serves setup: the pending data's load enable launches from M1's compare registers at about
440 ps (418 to 450 ps, 72 registers) and ends at 451.7 ps on the west copy (+15.1 ps, the design's worst) and at
486.8 ps on the east copy (+18.8 ps). An earlier east copy costs that path the same amount.

What-if on T15's global-route database
--------------------------------------

The same probe removed the ten edge buffers from T15's global-route database, hung each of the five east
buffers on its source's input net (one level up), routed the changed nets incrementally and estimated with the
fitted layer RC. The top's latest register went from 564.7 to 524.5 ps estimated (T15's global-route estimate
lies 30 to 63 ps above its extraction, 53.9 ps on average), and the east copy's load enable from +20.5 to -4.3
ps before repair.

T22: edge rule, lift, and select registers earlier (stopped after global route)
-------------------------------------------------------------------------------

The tree stage got both steps (``map_channel_clock_buffers`` skips a driver within ``TOP_CTS_CHANNEL_REACH`` = 20 um
of the channel; ``lift_channel_clock_buffers`` hangs each remaining channel buffer on its source's input net), and
``TOP_SELECT_CLOCK_LEAD`` went from 20 to 45 ps, because T15's extraction put the select registers at 439.5 ps mean
against a register mean of 427 ps (12 ps behind, not 20 ahead), with 46.9 ps of setup into them and 39.8 ps of
hold out of them.

- Tree stage: 5 channel buffers (T15: 15), all 5 lifted; select registers at 379.8 to 415.7 ps estimated (T15:
  429.5 to 445.8 ps).
- Global route: setup -29.9 ps before repair, -1.1 ps after (T15: -32.4 and +1.3 ps); hold at FF +1.8 ps.
- A prediction of the extracted arrivals, each register's global-route estimate less T15's error on the same
  register, put the top's registers at 374.3 to 484.0 ps: the select registers became the earliest, and the skew
  came to 109.6 ps predicted. The lead was set back to 20 ps and the run stopped.

T23: edge rule and lift (routed)
--------------------------------

- Tree stage: 5 channel buffers, all lifted; select registers at 407.1 to 458.0 ps estimated.
- Global route: setup -32.5 ps before repair, +3.4 ps after; hold at FF +1.2 ps; 58,956 cells.
- Predicted as above: top registers 407.8 to 491.3 ps, skew 98.3 ps.
- Detailed route and extraction, before the ECO: setup -18.8 ps at SS (TNS -39 ps; T15 -24.5 ps, -225 ps), hold at
  FF -30.5 ps (TNS -1,284 ps on 213 endpoints; T15 -10.3 ps). The func ECO inserted 267 hold buffers; the shift
  ECO repaired shift hold to +24.4 ps at SS and +5.5 ps at FF. End of flow: setup +16.2 ps at SS, hold +2.1 ps at
  FF (stage summary), 59,296 cells, 8,078.5 um2.
- Flat timing (``flat/T23_report.txt``): core_clk registers 392.1 to 528.7 ps at SS, skew 136.6 ps (R11: 127.7 ps),
  and 100.4 ps at FF (R11: 77.8 ps); flat hold at FF -0.2 ps on one endpoint. Rejected.

Why the lift failed: ``clkbuf_4_7_0`` took three of the lifted buffers, and with them three wires of 77 to 106 um to the
east channel, 10 loads in all. Its stage to the east channel buffer extracted at 109 ps (379.3 to 488.2 ps)
against 77 ps estimated at T22's global route (the same tree), and the east leaves' own stage slowed from 31 to 39 ps on the worse slew. In T15 the
same registers came through two stages of 45.6 and 57.3 ps. The edge rule alone gained about 6 ps at
``clkbuf_4_7_0`` (385.5 to 379.3 ps), since the driver above the removed buffer took its loads and came 7.3 ps
later. The
global-route estimate, with the per-register correction from T15, missed the latest register by 37 ps here,
because the correction assumes T15's tree.

Where this leaves the class
---------------------------

With T18, T19 (routed as T21) and T23, three different attempts at the late east branch have missed, and the skew
stays in ``signoff/pending`` with release 1.1's figure (127.7 ps at SS). What limits it: the east channel's
registers hang behind a level-6 driver in the west channel and a 75 um crossing, and every change so far either
added a stage or loaded a level-4 driver with the crossing wires. Not tried: a dedicated driver for each crossing
wire beside its level-4 source, with no other load, and the partitions' pins later by a trunk delay (they hold the
earliest registers, 392.9 ps, while the top's earliest stand at 412.1 ps).

The same probe read the partitions' interface on T15's (and so R11's) routed database at SS, func mode, top
alone: from the partitions to top registers setup +444.5 ps and hold +53.2 ps; into the partitions setup +693.1
ps and hold +179.9 ps. A trunk delay of about 30 ps would cost the interface little, but alone it leaves the top's
own span, 412.1 to 520.6 ps (108.5 ps), over the limit: 2,484 of the top's registers arrive before 425 ps, most
of them the map queue's entries (729) and the aligner's words (458). An earlier east branch, on the other hand,
gives back the pending enables' useful skew (+18.8 ps on the east copy), and at the east SRAMs, two of which are clocked at
505.6 and 506.3 ps, the data from the pending copy would arrive earlier against the same clock, at a 50 ps hold.
