Olearia-HBE interface specification
===================================

Olearia-HBE estimates the haze baseline under four detector channels of a scatter inspection processor. Each channel
delivers one 64-bit word per rx_clk cycle. A channel partition (``hbe_chan``, four copies) carries the words into the
core clock domain, drops defect pulses with their guard samples, and runs each of the four pixels of a word through a
sliding rank filter. The top level (``olearia_hbe``) aligns the four channels by sample tag, drives the baseline
stream to the defect classifier and accumulates a polar haze map in eight SRAMs. Configuration and map readout use an
AHB-Lite slave on hclk.

This document states what is seen at the ports and in the registers. Every figure that a testbench needs is given here
once. The reference model (model/) follows this text, and where the two differ this text is right.

Words and tags
--------------

A receive word carries four 14-bit samples and an 8-bit tag.

========================  =========================================================
bits                      content
========================  =========================================================
``rx_data[14p+13:14p]``   sample of pixel p (p = 0 to 3), unsigned counts
``rx_data[63:56]``        sample tag, advanced by one (modulo 256) per word
========================  =========================================================

All four lanes carry the same tag for the same sample instant. Tag a is older than tag b when (b - a) modulo 256 lies
in 1 to 127.

Top-level ports
---------------

========================  ====  ===========  ==============================================================
port                      dir   clock        function
========================  ====  ===========  ==============================================================
``rx_clk[3:0]``           in    own          forwarded receive clock of lane i, 625 MHz
``rx_rst_n[3:0]``         in    async        reset of lane i's receive side, active low
``rx_valid[3:0]``         in    rx_clk[i]    word valid on lane i
``rx_data[255:0]``        in    rx_clk[i]    lane i in bits ``64i+63:64i``
``core_clk``              in    own          1.06 GHz core clock
``core_rst_n``            in    async        core reset, active low
``hclk``                  in    own          250 MHz AHB clock
``hresetn``               in    async        AHB reset, active low
``hsel``                  in    hclk         slave select
``haddr[16:0]``           in    hclk         byte address
``htrans[1:0]``           in    hclk         transfer type (IDLE, BUSY, NONSEQ, SEQ)
``hwrite``                in    hclk         write
``hsize[2:0]``            in    hclk         transfer size; only 3'b010 (word) is legal
``hwdata[31:0]``          in    hclk         write data, in the data phase
``hready``                in    hclk         previous transfer complete
``hreadyout``             out   hclk         this slave's transfer complete
``hresp``                 out   hclk         0 OKAY, 1 ERROR
``hrdata[31:0]``          out   hclk         read data
``enc_angle[17:0]``       in    core_clk     stage angle, one full turn over 2^18
``enc_radius[17:0]``      in    core_clk     stage radius
``bl_valid``              out   core_clk     one aligned set on ``bl_tag`` and ``bl_data``
``bl_tag[7:0]``           out   core_clk     tag of the set
``bl_data[223:0]``        out   core_clk     baseline of channel c, pixel p in bits ``56c+14p+13:56c+14p``
``test_clk``              in    own          100 MHz scan shift clock
``test_mode``             in    static       0 in functional mode, 1 in shift mode
``scan_en``               in    test_clk     scan shift enable
``scan_in[23:0]``         in    test_clk     chain inputs; ``4i+3:4i`` feed partition i, ``23:16`` the top
``scan_out[23:0]``        out   test_clk     chain outputs, same order
========================  ====  ===========  ==============================================================

rx_clk and hclk run at or below their rated 625 and 250 MHz. core_clk runs at least 1.7 times as fast as every
rx_clk, and may stop only while no reset is held.

In functional mode ``test_mode`` and ``scan_en`` are 0. The scan outputs are driven low in the RTL, and the chains are
stitched in the layout.

Partition ports
---------------

Every ``cfg_*``, ``ch_*`` and ``st_*`` port is on core_clk and registered on both sides of the boundary.

=========================  ====  ==========  =================================================================
port                       dir   clock       function
=========================  ====  ==========  =================================================================
``rx_clk``                 in    own         receive clock of this lane
``rx_rst_n``               in    async       receive-side reset, active low
``rx_valid``               in    rx_clk      word valid
``rx_data[63:0]``          in    rx_clk      word
``core_clk``               in    own         core clock
``core_rst_n``             in    async       core reset, active low
``test_clk``               in    own         scan shift clock
``test_mode``              in    static      shift mode select
``scan_en``                in    test_clk    scan shift enable
``scan_in[3:0]``           in    test_clk    chain inputs, chains 0 to 2 on core_clk, chain 3 on rx_clk
``scan_out[3:0]``          out   test_clk    chain outputs
``cfg_enable``             in    core_clk    lane enabled
``cfg_reacquire``          in    core_clk    one-cycle pulse: re-acquire the windows
``cfg_threshold[13:0]``    in    core_clk    defect threshold above the baseline
``cfg_guard[2:0]``         in    core_clk    guard words on each side of a defect (0 to 7)
``cfg_max_defect[7:0]``    in    core_clk    longest run of dropped samples that is still a defect
``cfg_rank[4:0]``          in    core_clk    rank of the baseline in the window, clamped to ``RANK_DEPTH``-1
``ch_valid``               out   core_clk    one word's baseline on ``ch_tag``, ``ch_baseline``, ``ch_settled``
``ch_tag[7:0]``            out   core_clk    tag of the word
``ch_baseline[55:0]``      out   core_clk    reported baseline of pixel p in bits ``14p+13:14p``
``ch_settled``             out   core_clk    every pixel's reported baseline comes from real samples
``st_fifo_drops[7:0]``     out   core_clk    words dropped at a full FIFO, modulo 256
``st_haze_step``           out   core_clk    one-cycle pulse for each haze step (any pixel)
=========================  ====  ==========  =================================================================

``ch_tag``, ``ch_baseline`` and ``ch_settled`` keep their values while ``ch_valid`` is 0, and are 0 after a core
reset. ``st_haze_step`` pulses in the cycle in which word k+G leaves on ``ch_*``, for a haze step at word k.
``st_fifo_drops`` reads 0 while the core side is in reset or the read side is flushed, and otherwise shows the lane's
drop count, which only ``rx_rst_n`` clears. The parameter ``RANK_DEPTH`` (12 to 20) sets the window length.

Receive lane and FIFO
---------------------

The capture flops register ``rx_data`` and ``rx_valid`` at every rising rx_clk edge, and a valid word is written into
the 64-word FIFO in the next rx_clk cycle. The core side reads one word whenever the FIFO is not empty, at most one
per core cycle. A word that arrives while the FIFO is full as its write side sees it is dropped and counted in
``st_fifo_drops``. The write side sees the read pointer through a two-flop synchronizer, so its view is two to three
rx_clk cycles old. The lane delivers 625/1060 = 0.59 words per core cycle at most, so in normal running the FIFO holds
one or two words. After a stop of core_clk, a word can be dropped between two words that are taken.

The core side reads no word in the cycle in which an epoch starts, so that every window update that the old epoch
makes comes before the windows are loaded. The last G words of an epoch make no window update. While ``cfg_enable``
is 0 the core side still reads the FIFO, so that it never fills, and discards every word it reads. Such words do not
appear on ``ch_*``.

Defect gate and rank filter
---------------------------

Words that the core side reads while the lane is enabled are numbered w = 0, 1, 2 and so on from the start of an
epoch. An epoch starts when the core reset ends, when ``cfg_enable`` rises, and at each ``cfg_reacquire`` pulse. Each
pixel p is filtered on its own. In the rules below N is ``RANK_DEPTH``, G is ``cfg_guard``, T is ``cfg_threshold``,
M is ``cfg_max_defect``, r is the smaller of ``cfg_rank`` and N-1, and F is full scale (16,383). x(w) is pixel p's
sample in word w.

The window of a pixel holds N entries, each a 14-bit value with a rank, and a ring pointer to the oldest entry. Ranks
are always a permutation of 0 to N-1, rank 0 being the smallest value. S(k) is the window after the update for word
k, and S(-1) is the window at the start of the epoch: every value F, entry e with rank e, ring pointer 0. The raw
baseline B(k) is the value of the entry with rank r in S(k). For every k < 0, B(k) = F.

1. Defect. Word w is a defect when x(w) > B(w-G-4) + T, with the sum taken in 15 bits, so it never wraps.
2. Keep. Sample x(k) is kept when none of the words k-G to k+G (those with a number of 0 or more) is a defect. The
   update for word k is made once word k+G has been read.
3. Update for a kept sample. The entry at the ring pointer is evicted and the new sample takes its slot. The new
   sample gets the rank equal to the number of other entries whose value is at most x(k), so that on a tie the newer
   sample ranks above the older. Every other entry e changes its rank by minus one if it ranked above the evicted
   entry, and by plus one if its value is greater than x(k). The ring pointer advances modulo N, and the fill count
   (the number of real samples in the window) rises by one, to at most N.
4. Dropped sample. The window is left unchanged, and the pixel's run count (consecutive dropped samples) rises by
   one. A kept sample sets the run count to 0. When the run count reaches or passes M+1 (M may have been lowered)
   the drop is a haze step, not a defect:
   the window is loaded as S(-1), the fill count and run count return to 0, and ``st_haze_step`` pulses once for the
   word.
5. Settled. Pixel p is settled after word k when its fill count is at least r+1, so that the entry at rank r is a
   real sample.
6. Reported baseline. R(k) = B(k) when the pixel is settled after word k, else R(k-1). At an epoch start R keeps its
   last value, and after a core reset it is 0. The full-scale values of a re-acquired window are therefore used only
   in the defect test and never reported.
7. Output. Word w leaves on ``ch_*`` with ``ch_tag`` = its tag, pixel p's field of ``ch_baseline`` = R(w-G-1), and
   ``ch_settled`` = 1 when all four pixels are settled after word w-G-1.

Every word leaves at a fixed depth, 6 core cycles after its FIFO read, whatever G is and however long the gap to the
next word. Only the window update waits for the guard words. Because every lag is counted in words, the output does
not depend on the phase of rx_clk against core_clk, and the reference model predicts every ``ch_*`` word from the
input words and the configuration.

Example with G = 2, T = 200, r = 3 and settled windows near 1,000 counts. Word 40 holds 1,350 in pixel 0, against
B(34) = 1,004, so it is a defect. Samples of words 38 to 42 in pixel 0 are dropped. Word 43 is compared with B(37),
which is unaffected, and words 41 to 43 all leave with baselines made before the defect.

A configuration change reaches the four partitions in one core cycle. Words inside a partition's pipeline at that
moment (at most 6) may be processed with either value. Each field may switch at a different word. After a guard
change, which of the old epoch's last window updates are made is free. To change ``cfg_guard`` or ``cfg_rank`` with a
defined result, apply it together with a re-acquire, or while the lane is disabled.

Top-level stream
----------------

Each partition's ``ch_*`` stream passes two register stages on its way to the aligner, which holds an 8-word buffer
for each lane. In every core cycle the aligner does one of the following, in this order of priority.

1. Set. When at least one lane is enabled and the head of every enabled lane's buffer holds the same tag, all those
   heads are popped into the ``bl_*`` registers. ``bl_valid`` is 1 for one cycle, ``bl_tag`` is the tag, and the field
   of each channel that is not enabled is 0.
2. Late heads. Otherwise, each enabled lane whose head is older than the head of any other enabled, non-empty lane
   drops its head.
3. Overflow. A lane whose buffer is full when a word arrives, and which pops or drops nothing in that cycle, drops its
   oldest word.

Every dropped word is counted in ``ALIGN_DROPS``. A lane that drops 8 words without taking part in a set between them
sets its bit in ``STATUS.misaligned``. A status clear does not restart a lane's count of drops. Words of a lane that
is not enabled are discarded without counting.

The aligner loses nothing while the skew between lanes at the pins is at most 4 words. The buffer depth of 8 covers
that skew and the synchronizers' jitter of up to 2 words on either lane.

A set leaves on ``bl_*`` 10 core cycles after the FIFO read of the word of the slowest lane. The statement's bound is
14 cycles beyond the guard delay and the wait for the slowest channel.

``bl_tag`` and ``bl_data`` keep their values while ``bl_valid`` is 0, and are 0 after a core reset.

Haze map
--------

The map has 4,096 cells, 16 radial zones by 256 sectors. For each set, the position is the value of ``enc_angle`` and
``enc_radius`` sampled at the same rising edge that loads the set into the ``bl_*`` registers.

=============  ===================================================================================
item           rule
=============  ===================================================================================
sector         ``enc_angle[17:10]``
zone           the number of the 15 boundaries ``ZONE0`` to ``ZONE14`` that are at or below ``enc_radius``
macro          (``sector[2:0]`` + ``sector[5:3]`` + ``sector[7:6]``) modulo 8
address        {``sector[7:3]``, ``zone[3:1]``}
half           ``zone[0]``; half 0 is SRAM bits 127:0, half 1 bits 255:128
=============  ===================================================================================

A cell is 128 bits.

============  =====================================================
bits          content
============  =====================================================
23:0          sum of channel 0
47:24         sum of channel 1
71:48         sum of channel 2
95:72         sum of channel 3
126:96        count of updates
127           frozen
============  =====================================================

A set is eligible for the map when ``CTRL.map_enable`` is 1, no map clear is running, and every enabled lane's word in
it is settled. Eligible sets are counted from 0 after a core reset and after each map clear, and the map takes the
eligible sets whose count is a multiple of 2^``DECIMATE``. Each taken set is one update of its cell: for each enabled
channel c the mean of its four reported baselines (their sum divided by four, rounded down, 14 bits) is added to sum
c, and the count rises by one. An update of a frozen cell changes nothing and sets no status bit. If any sum would
pass 16,777,215 or the count would pass 2^31-1, the update is not made, the cell's frozen bit is set, and
``STATUS.saturated`` is set. Sum over count therefore stays a true mean for every cell.

The map takes one update per core cycle, with one exception. Five or more different words of one macro that follow
one another among the updates (for example a sector stride of 7 within one zone pair, which visits eight words of one
macro) are served at less than one update per cycle, and at one update per two cycles in the worst case. Updates of
one word in a row, and up to four different words of one macro in any order, with or without updates of other macros
between them, are served at the full rate. Updates wait in a 16-entry queue. A taken set that finds 16 entries in the queue is lost, counted in
``MAP_DROPS.queue`` and flagged in ``STATUS.queue_overflow``. At the lanes' full rate (0.59 sets per cycle) the worst
case grows the queue by 0.09 entries per cycle and fills it after about 180 cycles, or about 105 sets.

A map clear is started by an apply with ``CTRL.map_clear`` set. It discards every queued and unfinished update and
writes zero to every word of the eight SRAMs, which takes about 260 core cycles. ``STATUS.clear_busy`` is 1 meanwhile.
An apply with map_clear while a clear runs starts the clear again. Sets that become eligible during the clear are
discarded and counted in ``MAP_DROPS.clear``. A map read that arrives during a clear is answered after it. After a
core reset the map contents are undefined until a clear.

AHB-Lite slave
--------------

The slave takes 32-bit transfers only. A transfer with ``hsize`` other than word, or with ``haddr[1:0]`` not 0, gets an
ERROR response (two cycles, ``hresp`` = 1 with ``hreadyout`` = 0 and then 1). Register reads and writes complete with
no wait state. Bit 16 of ``haddr`` selects the map window.

Register map (``haddr[16]`` = 0; unlisted addresses, and bits that a register does not list, read 0 and ignore
writes):

=========  ===============  ====  ===============  ==============================================================
offset     name             type  reset            content
=========  ===============  ====  ===============  ==============================================================
0x000      ``ID``           RO    0x48424501       identification
0x004      ``CTRL``         RW    0                [3:0] lane_enable, [4] map_enable, [8] reacquire,
                                                   [9] map_clear, [10] status_clear
0x008      ``APPLY``        RW    0                write: start an apply; read: [0] apply pending
0x00C      ``GUARD``        RW    2                [2:0] cfg_guard
0x010      ``MAX_DEFECT``   RW    32               [7:0] cfg_max_defect
0x014      ``RANK``         RW    3                [4:0] cfg_rank
0x018      ``DECIMATE``     RW    8                [3:0] map decimation
0x020+4i   ``THRESHOLDi``   RW    256              [13:0] threshold of lane i (i = 0 to 3)
0x040+4k   ``ZONEk``        RW    16384*(k+1)      [17:0] radius boundary k (k = 0 to 14)
0x080      ``STATUS``       RO    0                [3:0] misaligned, [7:4] haze_step per lane, [8] saturated,
                                                   [9] queue_overflow, [10] clear_busy, [11] core_in_reset,
                                                   [12] abandoned
0x084      ``ALIGN_DROPS``  RO    0                [15:0] aligner drops, all lanes, saturating
0x088      ``FIFO_DROPS``   RO    0                [8i+7:8i] ``st_fifo_drops`` of lane i
0x08C      ``MAP_DROPS``    RO    0                [15:0] queue, [31:16] clear, each saturating
0x090      ``SET_COUNT``    RO    0                [31:0] sets on ``bl_*``, wrapping
0x094      ``MAP_UPDATES``  RO    0                [31:0] map updates made, wrapping
=========  ===============  ====  ===============  ==============================================================

Configuration registers (``CTRL`` to ``ZONE14``) are held on hclk and reach the core side only by an apply. A write to
``APPLY`` copies them, in one transfer, into the core-side shadow registers, and the action bits ``CTRL[10:8]`` act once
with that copy: reacquire pulses ``cfg_reacquire`` in every partition, map_clear starts a clear, status_clear zeroes the
sticky bits and counters of ``STATUS[9:0]``, ``ALIGN_DROPS``, ``MAP_DROPS``, ``SET_COUNT`` and ``MAP_UPDATES``
(``FIFO_DROPS`` follows the partitions and is not cleared). The action bits read back as written until the apply
completes and then read 0. ``APPLY[0]`` reads 1 from the write until the core side has taken the copy, normally within
about 10 hclk cycles. The held values do not change while an apply is pending, because a write to any configuration
register or to ``APPLY`` while one is pending gets an ERROR response.

``SET_COUNT`` counts every set popped by the aligner. ``MAP_UPDATES`` counts updates that changed a cell, so
snapshot reads and updates of frozen cells are not counted, nor is the update that froze a cell. ``MAP_DROPS.clear``
counts sets that would have been eligible during a clear, before decimation. Writes to read-only registers are
ignored and get OKAY.

The status registers are a copy of core-side values that the core side sends continuously. A read returns values at
most 20 hclk cycles old. ``STATUS[11:10]`` and ``STATUS[12]`` are live hclk-side values, from the first cycle after
``hresetn``. After ``hresetn`` the status registers read their reset values until the first copy arrives, and that
copy is at most 20 hclk cycles old.

Map window (``haddr[16]`` = 1): ``haddr[15:13]`` macro, ``haddr[12:5]`` address, ``haddr[4]`` half, ``haddr[3:2]``
word k of the cell, which is cell bits ``32k+31:32k``. Writes get an ERROR response. A read of word 0, or of any word
of a cell other than the one last read, takes a snapshot (after ``hresetn`` no cell counts as last read). The
request crosses to the core side, enters the update queue as an update that adds nothing, and returns the whole cell
with every update that entered the queue before it. The slave holds ``hreadyout`` low meanwhile, for 8 to 20 hclk
cycles at the lanes' rate. A snapshot enters the queue only in a core cycle without a new update, so it waits longer
while updates arrive in every cycle. Reads of words 1 to 3 of the snapshot's cell return from the snapshot with no
wait state, so a cell is never read torn. A snapshot read that ends with ERROR makes no cell the one last read.

Accesses that need the core side are map reads that take a snapshot and writes to ``APPLY``. They get an ERROR
response while the core side is in reset (``STATUS.core_in_reset``), and also in the following case. When a snapshot
is not answered within 1,024 hclk cycles (core_clk stopped, for example), the read ends with ERROR and the request is
abandoned. An apply whose copy is not taken within 1,024 hclk cycles is abandoned in the same way. Its ``APPLY`` write
has already completed, so ``APPLY[0]`` stays 1 and configuration writes keep getting ERROR until it is answered or
either side is reset. A core reset cancels a pending apply, and ``APPLY[0]`` and the action bits then read 0. A map
read that arrives while an apply is pending waits for it and then takes its snapshot. While a request is abandoned
(``STATUS.abandoned``), every access that needs the core side gets ERROR, until the abandoned request is answered or
either side is reset. Each request carries a sequence bit, and an answer whose bit does not match the open request is
discarded, so a request cut off by a reset of either side never answers a later one.

An access that starts in the first cycle after ``hresetn`` rises completes correctly: the slave inserts wait states
until its own synchronized reset has ended and then performs the transfer. The flag that holds such an access is
cleared by ``hresetn`` itself, so this holds when ``hresetn`` is released in step with hclk, as the master's own reset
is; a release that falls within a flop's recovery time of an hclk edge may lose that one access.

Resets
------

Each reset is asserted asynchronously and released synchronously in every domain that it clears. Functional flops are
reset synchronously from the synchronizer's output through two pipeline stages, so every clock, core_clk included,
must run during every reset, hresetn as well. Outputs take their reset values within 5 cycles of their own clock after
the reset pin falls. No port accepts a transfer while the logic behind it is in reset.

================  ==============  =============================================================================
reset             minimum low     effect of this reset alone
================  ==============  =============================================================================
``rx_rst_n[i]``   64 ns           clears lane i's capture flops, FIFO write side and drop count, and flushes the
                                  FIFO's read side (words in the FIFO are lost). Words offered during the reset
                                  and in the first 4 rx_clk cycles after it may be dropped, and later words are
                                  accepted. Filter state, epoch and configuration are kept.
``core_rst_n``    128 ns          clears every core-side stage, the shadow configuration (to the register reset
                                  values, so every lane is disabled), the aligner, counters and map pipeline, and
                                  holds every FIFO's write side in flush. Words offered during it and in the first
                                  8 rx_clk cycles after it may be dropped. Map contents become undefined. The AHB
                                  side answers core-side accesses with ERROR while it lasts and for up to 4 hclk
                                  cycles after it ends.
``hresetn``       128 ns          returns the AHB registers to their reset values and abandons an open request
                                  without an ERROR. It ends an abandoned state (``STATUS.abandoned``). An apply
                                  that it cuts off takes effect whole or not at all. The core-side shadow
                                  configuration is kept.
================  ==============  =============================================================================

Any combination of the resets, asserted together for the longest of these lengths, returns the design to its reset
state. After a core reset, software applies its configuration again and clears the map.

Throughput
----------

Every lane sustains one word per rx_clk cycle without loss. The testbenches measure this as
``FIGURE lane_words_per_rx_cycle X``: for the lane with the fewest, the words that reached the output stream divided by
the rx_clk cycles in which a word was offered, over the whole run after draining.
