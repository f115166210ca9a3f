Olearia-HBE design review
=========================

The plan was reviewed against the statement of work before design work by readers who had no part in it, and a
second reading of the plan gave DR-17 to DR-22. Each finding below is a case that fails under the plan as it stood.
The fixes are now part of the design plan and the interface specification. DR-17 to DR-22 are all rated high,
because each one gives wrong data, a missed target or a hung bus in ordinary use.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - A window reset to zero gives a baseline of 0. With ``cfg_threshold`` = 200 and haze near 1,000 counts each
       sample is then a defect, nothing enters the window and ``bl_data`` stays 0. A haze step larger than the
       threshold locks the filter the same way, and a ``cfg_rank`` of ``RANK_DEPTH`` or more selects no entry.
     - high
     - Reset, enable and re-acquire load full scale (16,383). A defect run longer than ``cfg_max_defect`` words
       re-acquires the window. ``cfg_rank`` is clamped to ``RANK_DEPTH``-1.
     - hbe_chan_tb test=startup, hbe_chan_tb test=haze_step
   * - DR-02
     - During ``core_rst_n`` no word is valid, so the clock gates of the pixel filters and the guard line stay shut
       and the synchronous reset never reaches the window, the ranks or the ring pointer.
     - high
     - Every gate enable includes the level's synchronous reset.
     - hbe_chan_tb test=resets
   * - DR-03
     - With ``cfg_guard`` = 7, the last seven words before a pause in ``rx_valid`` wait for seven later words, so their
       baselines arrive thousands of cycles late or never, and the throughput figure drops below 1.
     - high
     - Each word leaves at a fixed depth with a baseline defined by word count. Only the window update waits for the
       guard words, and ``cfg_guard`` is one value for all lanes.
     - hbe_chan_tb test=guard_gap
   * - DR-04
     - The baseline seen by the defect gate depended on when the words reached it. With ``cfg_guard`` = 0 and a
       threshold of 10, a sample of 125 after a baseline rise from 100 to 120 was kept at one clock phase and dropped
       at another, so no model could predict the output.
     - high
     - Word w is compared with the baseline after word w-``cfg_guard``-4 and leaves with the one after word
       w-``cfg_guard``-1, both from a per-word history. The interface specification states the lags.
     - hbe_chan_tb test=guard_gap
   * - DR-05
     - With macro = ``sector[2:0]``, a revolution of 8, 16 or 32 sets and radius dither across a zone boundary all
       stay in one single-port macro, which serves 0.5 updates per cycle against 0.59 arriving. The 16-entry queue
       then overflows after about 180 cycles.
     - high
     - The macro is (``sector[2:0]`` + ``sector[5:3]`` + ``sector[7:6]``) modulo 8. M1 skips the read for a word in
       M2, M3, M4 or the pending write. The remaining slow case (five or more words in turn in one macro) is stated
       with the queue depth, and overflow is counted.
     - olearia_hbe_tb test=merge
   * - DR-06
     - Per-macro write buffers had no answer when M4 and a waiting entry both needed a macro that M1 was reading.
       Eight 256-bit buffers also cost about 2,100 flops and some 2,100 SRAM inputs, each needing several hold
       buffers for the views' 50 ps hold.
     - high
     - One shared pending-write register that M1 searches, and a one-cycle stall of M1 on a second conflict. The map
       SRAM clock pins are about 60 ps ahead of their driving registers, so the hold is met by skew.
     - olearia_hbe_tb test=merge, first full layout pass, runs/
   * - DR-07
     - The rx_clk path holds at least four cells, about 178 ps at SS and 94 ps at FF in LVT. Any SS value up to
       220 ps leaves the flop next to the tap at about 117 ps at FF, below the 120 ps floor.
     - high
     - SLVT cells on the path, about 60 ps of shared wire ahead of the spine driver and a spine fed at its middle,
       for about 195 ps at SS and 134 ps at FF nominal.
     - first full layout pass, runs/
   * - DR-08
     - A map read during a long ``core_rst_n`` held ``hreadyout`` low for the whole reset, and for good with core_clk
       stopped, although no port may accept a transfer while the logic behind it is in reset.
     - high
     - Each access that needs the core side gets an ERROR response while the core side is in reset.
     - olearia_hbe_tb test=resets
   * - DR-09
     - A map read cut off by ``hresetn`` is answered late by the core side, and that answer is taken for the next
       read of another cell. An apply cut off the same way completes without its copy.
     - high
     - Each request carries a sequence bit, and an answer whose bit does not match the open request is discarded.
     - olearia_hbe_tb test=handshake
   * - DR-10
     - A 24-bit sum spans two 32-bit bus words. Read word by word while the cell is updated, 0x0000FF becoming
       0x000222 reads back as 0x0002FF.
     - high
     - A read of the cell's first word takes a snapshot of the whole cell, and the other words are served from it.
     - olearia_hbe_tb test=readout
   * - DR-11
     - At about 152,600 updates per cell per second, a 24-bit sum of 1,000-count values saturates after 16,777
       updates (0.11 s) while the count runs on, so sum over count is silently wrong.
     - high
     - The map takes one set in 2^``cfg_map_decimate``, and a cell freezes as a whole with a sticky status when any
       sum would saturate.
     - olearia_hbe_tb test=saturate
   * - DR-12
     - With a lane 8 words behind the others and 8-word buffers, its head is always the oldest and dropped, the other
       lanes stay full and drop their oldest, and no set ever forms.
     - medium
     - The largest lane skew at the pins is stated as 4 words, which the 8-word buffer covers with 2 words of
       synchronizer jitter. A lane that keeps dropping sets a sticky misalignment bit.
     - olearia_hbe_tb test=align
   * - DR-13
     - With a lane mask of zero, the rule that every enabled lane's head holds the same tag is met in each cycle, so
       ``bl_valid`` and the map run at 1.06 G sets per second.
     - low
     - A set needs at least one enabled lane.
     - olearia_hbe_tb test=align
   * - DR-14
     - A map clear writes for 256 cycles while about 151 sets arrive, and queuing them would take about 10,600 flops.
     - low
     - Sets that arrive during a clear are discarded and counted, and the run in M3 is dropped.
     - olearia_hbe_tb test=map_clear
   * - DR-15
     - If an idle cycle ended a run, a sector run at 0.59 sets per cycle would cost 0.59 reads and 0.41 writes per
       cycle on one macro.
     - low
     - Idle cycles do not end a run.
     - olearia_hbe_tb test=merge
   * - DR-16
     - The plan misstated the size check (1.5 times the ``cells`` setting), the top's size (near 20,000 cells from
       its register list), the stream runs (150 to 260 um, not 110) and the utilization of its outlines (50.8%
       and 50.0%, not 54% and 52%).
     - low
     - The plan states the corrected figures. The first synthesis sets the outlines at 54% and 52% and corrects the
       cell estimates, with no padding or cutting.
     - first synthesis, runs/
   * - DR-17
     - After reset or a re-acquire the window's full-scale preload was reported as the baseline on ``ch_baseline``
       and added into the map.
     - high
     - The reported baseline R(k) follows the window only once a pixel is settled, and ``ch_settled`` keeps
       unsettled sets out of the map.
     - hbe_chan_tb test=startup, olearia_hbe_tb test=startup
   * - DR-18
     - A pending write waiting for its macro could be written after a newer value of the same word had passed
       through M4, which overwrote the newer value with the old one.
     - high
     - The M1 search takes the youngest copy, and a pending write is cancelled when a newer value of its word
       reaches M4.
     - olearia_hbe_tb test=merge
   * - DR-19
     - A map clear left pre-clear data in M2 and in the pending write, which was then written back over the cleared
       words.
     - high
     - A clear invalidates the queue, M1 to M4 and the pending write.
     - olearia_hbe_tb test=map_clear
   * - DR-20
     - Clocking the FIFO SRAM early, as for the map SRAMs, pulled the write clock pin out of the 120 to 220 ps
       rx_clk insertion window.
     - high
     - The FIFO write clock pin stays inside the window, and its 50 ps hold is met with delay on the rx-side SRAM
       inputs. Early SRAM clocks are used only on core_clk ports.
     - first full layout pass, runs/
   * - DR-21
     - An AHB access in the first cycles after ``hresetn`` rose was lost while the slave's synchronized reset
       was still asserted.
     - high
     - The slave inserts wait states until its own reset has ended and then performs the transfer.
     - olearia_hbe_tb test=resets
   * - DR-22
     - With core_clk stopped and no reset, a map read held ``hreadyout`` low for good and hung the bus.
     - high
     - An access that needs the core side ends with ERROR after 1,024 hclk cycles, and the request is marked
       abandoned until it is answered or the core side is reset.
     - olearia_hbe_tb test=clock_stop

Change after the RTL freeze
---------------------------

Release 1.0 (run T10) missed setup at SS on 43 SRAM write-data inputs, because M1's in-flight compare decided
``m4_write``, which chose the one write-data bus that fed all eight macros. The change gives each macro its own data
select, made from registered state alone (``m4_valid`` and M4's macro number choose M4's data, otherwise the
pending data). A reader with no part in the change read the statement of work, the plan and the changed map for
failing cases. It found none, and it noted that the top bench reached the one case the new select depends on in
two cycles of all its runs. DR-23 records it. The first trial with that change overflowed in global routing on M6
over SRAMs 2 and 3, where M4's and the pending data both crossed to the east channel with the east SRAMs' read
data, so the east SRAMs now take the pending data from a copy of their own (DR-24, read by another reader with no
part in it). The east SRAMs' read data crossed there as well, so M2's mux now sums their sources on their own
(DR-25).

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-23
     - A pending write drains to one macro in the same cycle that M4, blocked by M1's read of its own macro, moves
       into the pending register. If a macro's data select looked at ``m4_valid`` alone, the pending macro would be
       written with M4's data. No failing case was found in the changed design: a macro that M1 reads takes no
       write in that cycle, so M4's data is right wherever M4 targets the written macro.
     - high
     - No design fix needed. The bench gains a directed case for this cycle, because a mutant that drops the macro
       compare passed every run.
     - olearia_hbe_tb test=merge, map proof (tb/proofs)
   * - DR-24
     - The east pin channel's SRAMs (4 to 7) take the pending data from a copy that loads only words of those
       SRAMs. If the copy missed a load, or loaded on a direct M4 write, an east pending write would carry stale
       data. No failing case was found: the copy loads on the same event as the pending register, whenever the
       new pending word is an east one, so it holds the pending data whenever an east SRAM can take it.
     - high
     - No design fix needed. If the copy's load lost its macro condition, it would write the same data and
       synthesis would fold it back into the pending register, which undoes the routing gain without any test
       failing. The routed netlist is therefore checked for the copy's 256 registers.
     - map proof (tb/proofs, with the copy's invariant as a lemma), olearia_hbe_tb test=merge
   * - DR-25
     - M2's one-hot mux sums the east SRAMs' sources on their own before the other sources. A wrong bound of that
       partial sum would drop one SRAM half or count it twice, and M2 would load a wrong cell.
     - high
     - No design fix needed. The partial sum covers sources 8 to 15 exactly once and the rest covers the others,
       so the OR over all 26 sources is unchanged.
     - map proof (tb/proofs), every top bench run

Write address per macro
-----------------------

Release 1.1 let one write reach the macros per cycle, so four words of one macro taking turns with words of other
macros (DR-26) left the pending write no cycle to drain. Each macro now takes its write address from registered
state as it takes its write data, and the pending write drains beside M4's write to another macro. A reader with no
part in the change read the statement of work and the changed plan, worked the cases below through a cycle model of
the plan's text, and found no lost or stale write. DR-27 to DR-31 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-26
     - w0 of macro m, a word of m+1, w1 of m, a word of m+2, and so on, one set per core cycle. Every update needs an
       M4 write, so the pending write, which waited for a cycle without one, never drained, and the next conflict on
       m stalled M1. The map served about 0.62 updates per cycle and lost sets in bursts.
     - high
     - A write address per macro, and the pending write in any cycle in which M4 holds no word of its macro and M1
       does not read it.
     - olearia_hbe_tb test=merge, map proof (tb/proofs)
   * - DR-27
     - w0 w1, two words of other macros, then w2 w3 of one macro (a stride of 36 sectors within one zone pair). M1
       reads the macro in two cycles in a row while it owes two writes, and the one pending register holds only
       one, so M1 stalls once in every seven cycles. The worst order of four words found, a b a c d b d, runs at
       0.7 per cycle. The plan had claimed the full rate for every order of four words.
     - medium
     - Two pending-write registers, which take M4's word and data from registered state, so that
       M1's compare reaches only their valid flags (see below). Every order of up to four words of one macro now
       runs at one update per cycle.
     - olearia_hbe_tb test=merge (bursts after a core_clk stop of 55 rx cycles in nine orders, no loss and
       the full rate), map rate sweep (make map-rate), map proof (tb/proofs)
   * - DR-28
     - An AHB map read reaching a macro in the cycle in which the pending word drains to it would put a read and a
       write on one port, and a read from the SRAM would miss sums still in the run register or the pending write.
     - medium
     - No design fix needed. A snapshot enters the update queue as an update that adds nothing, so it goes through
       M1's search, forwarding and conflict rules. The plan now says so.
     - olearia_hbe_tb test=readout, map proof (tb/proofs)
   * - DR-29
     - A map clear that left the run register valid would write its pre-clear sums over a cleared word when the
       next run ends.
     - medium
     - No design fix needed. The clear invalidates the run register with M1 to M4, the pending write and the new
       one-hot register of M4's macro. The plan's clear sentence now names the run register.
     - olearia_hbe_tb test=map_clear, map proof (tb/proofs)
   * - DR-30
     - M1 stalls when the pending register holds a word of M4's macro, even when that entry is an older copy of
       M4's own word and is about to be cancelled. Some orders of four words then take up to 16% more cycles in
       the reader's model.
     - low
     - Not changed. With two pending registers M1 stalls only when neither is free, and the rate sweep finds no
       stall for any order of up to four words, so it costs rate only for five words or more.
     - olearia_hbe_tb test=merge, map rate sweep
   * - DR-31
     - The east SRAMs' copy of the pending data loads on ``m4_to_pending`` and an east macro, so the critical load
       enable drives about 256 more flop enables in the east pin channel, 87 um from the west channel.
     - low
     - Both east copies load from registered state with their pending registers, so the compare no
       longer reaches their enables.
     - sign-off slack check of the top, map proof (tb/proofs)

Two pending-write registers
---------------------------

The map has a second pending-write register (DR-27). A register is free when it is empty or sure to
be written in the same cycle, and M4's word goes to the first free one. The entry below was found by working
through the new rule.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-32
     - A register that holds a word of macro p is taken for M4's word of macro m in the cycle in which it drains.
       If M1 read macro p in that cycle, the old word would not drain and its data would be overwritten.
     - high
     - The free rule also requires that M1's word is not of macro p. A conflict needs M1 and M4 on one macro, so
       the rule costs no rate. The register then drains in that cycle whatever M1 decides.
     - map rate sweep (stored sums; the rule without that term gives wrong words), map proof (tb/proofs)

Column write bus
----------------

The map's pending writes now share one write-data bus per SRAM column, so each column takes at most one pending write
a cycle, and a word that stays pending reaches M2 through the forward register. The change was reviewed against the
interface specification's rate rule and the map's stored sums, by exhaustive sweeps of up to ten updates over two to
four macros of one column and by random mixes. No order of up to four words of one macro stalled, and no sum was
wrong. The entries below were found.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-33
     - The rate sweep's groups of up to four words never reach the cycle in which the second register waits for
       the first one's column. A map whose bus follows ``pending_valid[0]``, or which writes the second register
       with the first one's data, passes every one of them.
     - medium
     - The sweep has a group of 1,006 mixes of two to four macros of one column, with orders that hold the second
       register back. Both faulty maps fail it.
     - map rate sweep (make map-rate)
   * - DR-34
     - The map proof's reference kept the per-macro drain rule, so the proof failed its induction step on the
       ram_enable and ram_write outputs.
     - medium
     - The reference follows the column rule, and the miter asserts that it never drains both registers into one
       column.
     - map proof (tb/proofs)
   * - DR-35
     - Mixes with five or more words of one macro can run slower than before, because the first register holds
       its column even in a cycle in which M1 reads its macro. One such mix of 600 sets went from 1.000 to 0.952
       updates per cycle.
     - low
     - Not changed. The interface specification lets five or more words of one macro run below the full rate. The
       worst mix found runs at 0.727 before and after the change.
     - map rate sweep (five-word orders printed)
