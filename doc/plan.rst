Olearia-HBE design plan
=======================

Olearia-HBE tracks the haze (surface-roughness scatter) under the four collection channels of an unpatterned-wafer
scatter inspection processor, so that the defect classifier beside it can subtract it. Each channel delivers one
64-bit word per rx_clk cycle at 625 MHz. A channel partition, hardened once and placed four times, carries the words
into the 1.06 GHz core domain, drops defect pulses with their guard samples, and runs each of the four pixels of a
word through a sliding rank filter whose low percentile becomes the baseline. The top level lines the channels up by
sample tag, drives the 4x56-bit baseline stream to the classifier and accumulates a polar haze map of 4,096 cells in
eight SRAMs.

What is seen at the ports and in the registers is defined in the *Olearia-HBE interface specification*, and this
document does not restate it. Here we describe the structure behind that behaviour and derive the sizes and margins.

The sizes below are first estimates. The first synthesis resets the cell counts, the outlines and ``RANK_DEPTH``,
and the measured figures are recorded under runs/, not in this document.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level
     - ``olearia_hbe``
   * - Channel partition
     - ``hbe_chan``, hardened, placed as ``u_chan0`` to ``u_chan3``, all in orientation R0
   * - Modes
     - ``func`` and ``shift``
   * - Clocks (SDC names)
     - ``core_clk``, ``rx_clk0`` to ``rx_clk3`` on ports ``rx_clk[3:0]`` (``rx_clk`` inside the partition),
       ``hclk``, ``test_clk`` (shift only)
   * - Resets, active low
     - ``core_rst_n``, ``hresetn``, ``rx_rst_n[3:0]`` (``rx_rst_n`` inside the partition)
   * - Test controls
     - ``test_mode``, ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
   * - Map SRAM
     - ``fakeram7_256x256``, eight at the top, behind the wrapper ``hbe_map_ram``
   * - FIFO SRAM
     - ``fakeregfile_64x64``, one per partition, behind the wrapper ``hbe_fifo_ram``
   * - Cell wrappers
     - ``hbe_clock_gate``, ``hbe_sync``, ``hbe_reset_sync``, ``hbe_test_clock_mux``
   * - Sizing parameter
     - ``RANK_DEPTH`` of ``hbe_chan``, 16 planned, 12 to 20 allowed

Channel partition
-----------------

A word is captured on rx_clk by 65 flops (``rx_data`` and ``rx_valid``) in ``hbe_rx_capture``, which stand in one
column next to the lane's pins. In the next rx_clk cycle the word is written into the FIFO SRAM. The FIFO
(``hbe_fifo``) uses 7-bit Gray pointers that cross through two-flop synchronizers, and the core side reads whenever
it is not empty. We count core cycles from that read, and all words then take the same path.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``hbe_fifo``
     - SRAM read
   * - 1
     - ``hbe_fifo``
     - read data registered and unpacked into four samples and the tag
   * - 2
     - ``hbe_defect_gate``
     - defect test of each pixel against a baseline from the per-word history plus ``cfg_threshold``, in 15 bits
   * - 3
     - ``hbe_defect_gate``
     - guard line of ``cfg_guard`` words, which makes the keep decision final
   * - 4
     - ``hbe_rank_filter`` (four)
     - window update for the word whose keep decision has just become final
   * - 5
     - ``hbe_rank_filter``
     - percentile select, result written into the per-word baseline history
   * - 6
     - ``hbe_chan_out``
     - ``ch_*`` output registers with the word's tag and reported baseline

The partition never stalls. It can drain one word per core cycle and receives at most 625/1060 = 0.59, so the FIFO
runs nearly empty and its 64 words only fill after a reset or while core_clk is slow or stopped. Each word leaves at
cycle 6, whatever ``cfg_guard`` is and however long the gap in ``rx_valid``, because the classifier needs a baseline
for each sample at a fixed delay. Only the window update waits for the guard words. The lags of the defect test and of
the reported baseline are counted in words (see the interface specification, section "Defect gate and rank filter"),
which makes the output independent of the phase between rx_clk and core_clk.

Rank filter loop and fan-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pixel filter holds ``RANK_DEPTH`` entries of a 14-bit value and a rank, and a ring pointer to the oldest entry.
The update for a kept sample is a one-cycle loop. Each entry compares its value with the new sample and adjusts its
rank by that comparison and by whether it ranked above the evicted entry. The new sample takes the evicted slot with a
rank equal to the number of surviving entries at or below it, which is a population count over ``RANK_DEPTH``-1
compare bits. All of this feeds back into the same registers, so the compare, the count and the rank adder must
close in one core cycle.

The fan-out named in the statement of work sits at the front of that loop. The new sample goes to one 14-bit comparator per
entry, 16 per pixel and 64 per partition at the planned depth. We register the sample in one copy for each group of
four entries, so that no net drives more than four comparators (four copies at depth 16, five at depth 20).

``RANK_DEPTH`` moves the partition size more than anything else. At depth 16 a pixel window holds
16 x (14 + 4) = 288 bits, so a partition holds 1,152 window flops. At depth 20 the rank grows to 5 bits and the
window to 20 x 19 = 380 bits, or 1,520 flops per partition, with a wider population count in the loop.

Reset, a lane enable and a re-acquire load all values with full scale (16,383) and the ranks 0 to ``RANK_DEPTH``-1.
A full-scale window makes no sample look like a defect until real samples fill the low ranks, and the settled rule
keeps those full-scale values out of the reported baseline.

Clock gates
~~~~~~~~~~~

``hbe_clock_gate`` gates each pixel filter on its kept-sample enable and the guard line on word valid, with the test
enable taken from ``scan_en``. Every gate enable also includes the level's synchronous reset. Functional flops reset
synchronously, so a gated register would otherwise miss a reset that arrives while no word is valid.

Top-level stream
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Cycle
     - Unit
     - Work
   * - 7
     - ``hbe_stream_pipe``
     - first register of the partition's stream, beside the partition's east edge
   * - 8
     - ``hbe_stream_pipe``
     - second register, at the inner corner of the L
   * - 9
     - ``hbe_align``
     - write into the lane's 8-word buffer
   * - 10
     - ``hbe_align``, ``hbe_baseline_out``
     - when every enabled lane's head holds the same tag, pop the heads into the ``bl_*`` registers

Each lane gets the same two stream stages, so the four latencies are equal and the aligner only has to absorb
the PHY skew and the synchronizers' jitter. The buffer depth of 8 is the stated skew of 4 words plus 2 words of
jitter on each of the two lanes being compared.

Latency
~~~~~~~

A set reaches the ``bl_*`` pins 10 core cycles after the FIFO read of the slowest lane's word. The specification's bound is
14 cycles beyond the guard delay and the wait for the slowest channel, so we have 4 cycles in hand. Because words
leave the partition at a fixed depth, the guard adds nothing to the stream latency. The spare cycles are what an
extra stream or aligner stage would use if timing closure needs one.

Haze map
--------

``hbe_cell_index`` takes the encoder position sampled with the set, and each taken set becomes one update of a
128-bit cell. Cell contents, the index rule and the storage layout are given in the interface specification, section
"Haze map". The macros have no write mask, so each write carries both cells of a 256-bit word, and in-flight
tracking and forwarding work on whole words.

Map pipeline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Stage
     - Unit
     - Work
   * - M0
     - ``hbe_cell_index``
     - cell index from the sampled position, update enters the 16-entry queue
   * - M1
     - ``hbe_map``
     - in-flight search over M2, M3, M4 and the two pending writes, macro read for a word that is not in flight
   * - M2
     - ``hbe_map``
     - eight-macro 256-bit read mux, registered, or the forwarded word in place of the read data
   * - M3
     - ``hbe_map``
     - merge loop, which takes M3's own result when the previous word is the same and M2's data otherwise, then adds
       the 24-bit sums and the count
   * - M4
     - ``hbe_map``
     - macro write, or into a pending-write register on a conflict

Updates of one word in a row merge in M3 and are written once, when the run ends. Idle cycles between updates do not
end a run. Otherwise a sector run at 0.59 sets per cycle would cost 0.59 reads and 0.41 writes per cycle on one
macro.

A word that comes back while it is still in flight is not read from the SRAM, because the SRAM copy is stale. M1
finds it in M2, M3, M4 or a pending write and forwards that value into M2 instead. When a word is held in more than
one of these places, M1 takes the youngest copy. For example, when the spiral wraps back onto sector 17, zone pair 2
while the previous update of that word sits in M4, M1 skips the read and M3 adds onto the value from M4. The same
path covers the radius dithering across an odd-to-even zone boundary, which alternates two words of one macro.

Pending write and stall
~~~~~~~~~~~~~~~~~~~~~~~

Each macro is single-ported, so a read by M1 and a write by M4 to the same macro in one cycle conflict. The read
wins, and the write moves into one of two pending-write registers, which M1 searches like pipeline stages. Every
macro has its own address, so M4 and a pending register can write different macros in the same cycle. A pending
word is written in the first cycle in which M4 does not write its macro, M1 does not read it and the other register
does not hold its SRAM column. Each column takes at most one pending write a cycle, and the first register goes first.
A pending write is cancelled when a newer value of its word
reaches M4, so an old value cannot overwrite a newer one. A map clear invalidates the queue, M1 to M4, the run
register and both pending writes together. A snapshot read enters the queue as an update that adds nothing, so it
takes part in the search, conflict and stall rules like any update.

A register is free when it is empty, or when it is sure to be written in this cycle whatever M1 decides: its macro
is neither M4's nor that of M1's word, and it is not the second register while the first may be written in the same
column. On a conflict M4's word goes to the first free register. M1 stalls for one cycle only when neither is free,
which frees the port for M4's write. Both terms of the free rule come from registers, so the pending registers take
M4's word and data in every cycle in which they are free, and only their valid flags wait for M1's compare. The
256-bit load enables therefore stay off the compare path.

As an example, take words w0 to w3 of macro 3 taking turns with words of other macros, one update per cycle. Each
word of macro 3 reaches M4 in a cycle in which M1 reads another word of macro 3, so it moves to a pending register.
In the next cycle M1 and M4 work on other macros, and the pending word is written to macro 3 beside M4's write.
Macro 3 sees one access per cycle and M1 never stalls. In the order ``a b x y c d`` (a stride of 36 sectors within
one zone pair) M1 reads macro 3 in two cycles in a row while M4 brings two writes of it, and the second register
holds the second write until the port is free.

Each macro takes its write data and write address from registered state alone: M4's word when M4 holds a word of that
macro, otherwise its column's pending bus, and zero data during a clear. The bus carries the first register when it
may be written in that column and the second otherwise. This is right whenever the macro is written, because a pending
write never takes a macro that M4 holds a word of, and the second register is written only in a column that the first
leaves free. A one-hot register of M4's macro (``m4_target``) makes these selects, so they need no decode. The pending
words' macros are decoded from the pending registers. M1's compare reaches only the read selects and through them the
enables and addresses (64 address and 16 enable pins), and not the 2,048 data pins. The cost is a two-term 256-bit
AND-OR and an 8-bit address mux beside each macro, and a 256-bit mux for each column. With both registers at every
macro, each data bit needed a three-term gate, which synthesis built from five or six cells (about 6,000 cells more in
all). The east channel's SRAMs (4 to 7) take the pending data from a copy of each pending register that loads only
their words, so that only M4's data crosses the SRAM columns, as the one shared bus did before. With both buses
crossing, global routing overflowed on M6 over SRAMs 2 and 3 (2,058 of 2,810 overflowing edges after five rip-up
passes, run T12). One shared data bus chosen through M1's compare, as first built, missed setup by 21.9 ps at SS (run
T10, design reviews DR-23 and DR-24).

Sector interleave
~~~~~~~~~~~~~~~~~

The macro of a sector s is (``s[2:0]`` + ``s[5:3]`` + ``s[7:6]``) modulo 8. A plain ``s[2:0]`` would send sectors
8 apart to one macro, so a revolution of 32, 16 or 8 sets (sector strides of 8, 16 and 32) would land entirely in one
macro. Each update would then need a read and a write on one port, which gives 0.5 updates per cycle against 0.59
arriving. Adding the upper fields moves a stride of 8 or 64 on by one macro and a stride of 32 on by four, while each
macro still holds 32 sectors.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Sector stride
     - Sets per revolution
     - Macros of successive sets from sector 0
   * - 1
     - 256
     - 0, 1, 2, 3, 4, 5, 6, 7, 1, 2 and so on
   * - 8
     - 32
     - 0, 1, 2, 3, 4, 5, 6, 7, 1, 2 and so on
   * - 16
     - 16
     - 0, 2, 4, 6, 1, 3, 5, 7, 2, 4 and so on
   * - 32
     - 8
     - 0, 4, 1, 5, 2, 6, 3, 7
   * - 64
     - 4
     - 0, 1, 2, 3
   * - 128
     - 2
     - 0, 2
   * - 7
     - not whole
     - 0, 7, 7, 7, 7, 7, 7, 7, 7, 6

The sum does not separate strides that are multiples of 7. A step of 7 lowers ``s[2:0]`` by one and raises ``s[5:3]``
by one, so the macro stays put until a field wraps (sectors 7, 14 and so on up to 56 are all in macro 7). Working
through every stride from 1 to 255, the strides that keep four or more successive sets in one macro are 7, 14, 21,
28, 35, 42, 49, 56, 63 and 70, and the same strides backwards (186 to 249). Note also that the macro depends on the
sector alone, so all 16 zones of a sector share one macro.

No-loss condition and queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the in-flight search and the two pending writes, a spiral and every order of up to four different words of one
macro run at one update per core cycle, with or without words of other macros among them. Words that follow one
another closely are still in M2, M3, M4 or a pending write when they come round again and are forwarded without a
read. Words of one macro that alternate with words of other macros are read and written again, and the pending
writes drain beside M4's writes to other macros. Five or more different words in turn in one macro (a stride of 7
within one zone pair visits eight, for example) need a read and a write per update on one port, and run at down to
0.5 per cycle. The top testbench's merge run offers both kinds in bursts after a core_clk stop, and the map's rate
sweep runs every order of up to four words of one macro of up to eight updates.

Sets arrive at most at 625/1060 = 0.59 per core cycle. In the slow case the 16-entry queue therefore grows by
0.59 - 0.50 = 0.09 entries per cycle and is full after about 16 / 0.09 = 180 cycles, in which about 105 sets arrive.
Decimation helps here. With ``DECIMATE`` at 1 or more the map takes at most 0.29 sets per cycle, which the slow case
can serve, so queue overflow needs both the slow pattern and no decimation.

A map clear writes all 256 addresses of the eight macros in parallel and takes about 260 cycles with the pipeline.
About 0.59 x 256 = 151 sets arrive meanwhile. Queuing them would cost far more flops than the map pipeline itself, so
they are discarded and counted.

Saturation
~~~~~~~~~~

At the full set rate of 625 M sets per second spread over 4,096 cells, each cell gets about 152,600 updates per
second. A 24-bit sum of values near 1,000 counts reaches 16,777,215 after 16,777 updates, which is 0.11 s. The map
therefore takes one eligible set in 2^``DECIMATE``. At the reset value of 8 a cell gets about 600 updates per
second and lasts about 28 s, and at 15 it gets about 4.7 per second and lasts about an hour. A cell that would
saturate freezes as a whole, so its sums over its count remain true means.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 11 11 50

   * - Clock
     - Period
     - Setup unc.
     - Hold unc.
     - Tree and insertion target
   * - ``core_clk``
     - 943.4 ps (1.06 GHz)
     - 30 ps
     - 10 ps
     - enters on the south edge, top trunk plus one tree per partition, insertion at most 600 ps and skew at most
       100 ps, measured flat
   * - ``rx_clk0`` to ``rx_clk3``
     - 1,600 ps (625 MHz)
     - 50 ps
     - 10 ps
     - stays inside its partition, insertion 120 to 220 ps from the block pin at SS and FF with derates
   * - ``hclk``
     - 4,000 ps (250 MHz)
     - 120 ps
     - 10 ps
     - AHB slave, registers and the hclk side of the handshakes, near the south edge
   * - ``test_clk``
     - 10,000 ps (100 MHz)
     - 30 ps
     - 10 ps
     - shift mode only, reaches all flops through the test clock muxes

The domains cross only through the FIFO pointers, the configuration and status handshakes and the reset
synchronizers, each behind ``hbe_sync`` or ``hbe_reset_sync``. Each crossing gets a ``set_max_delay
-ignore_clock_latency`` of the shorter of its two periods and a ``set_false_path -hold``, and there are no clock
groups. The bound keeps a Gray pointer from moving more than one step before it is sampled (943.4 ps for the
rx_clk to core_clk pointers, for example).

rx_clk insertion
~~~~~~~~~~~~~~~~

Each rx_clk path was planned from the top pin through the top and partition port buffers and the test clock mux,
then through a shared stretch of routed wire to the spine driver, fed at its middle along the capture column. That is
at least four cells, and in this kit a cell's delay at FF is only about 0.5 to 0.6 of its delay at SS.

With LVT the four cells give about 178 ps at SS and 94 ps at FF. If all the delay is in cells, an SS value at the
220 ps ceiling leaves the flop nearest the tap about 0.53 x 220 = 117 ps at FF, below the 120 ps floor even before
the 5% early derate. Cells alone cannot meet the window, so we add delay that does not scale with the corner.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - rx_clk path
     - SS
     - FF
   * - four LVT cells, for comparison
     - 178 ps
     - 94 ps
   * - four SLVT cells
     - 128 ps
     - 74 ps
   * - shared wire ahead of the spine driver (about 120 um)
     - 60 ps
     - 60 ps
   * - whole path with the spine, nominal
     - 195 ps
     - 134 ps
   * - with the 5% late (SS) and early (FF) derates
     - 205 ps
     - 127 ps
   * - window
     - at most 220 ps
     - at least 120 ps

That leaves 15 ps at the top of the window and 7 ps at the bottom. The 65 capture flops must also see a data-to-clock
spread of at most 50 ps, which is why the spine is fed at its middle and the data pins are matched to it.

The FIFO SRAM's write clock pin hangs on the same spine and stays inside the 120 to 220 ps window. Clocking it early
would pull the spine out of the window, so the 50 ps hold on its rx-side inputs (write address, data, mask and enable)
is met with delay cells on those inputs instead. Early SRAM clocks are used only on core_clk ports.

As built, the shared wire runs from the port buffer beside the pin to the test clock mux in the south-east corner of
the partition, up the east edge to a return driver, and back west to one level of leaf drivers. Three leaves drive
thirds of the capture column from the middle of each third, four drive the other 49 rx_clk registers in groups by
height, and one drives the FIFO write clock alone. The leaves are sized by script to one arrival, so every rx_clk
register of the lane sees the same path. A buffer at the top costs about 17 ps at SS, which the window cannot spare,
so each top pin drives its partition's pin, and the partition's port buffer, 5.6 um away. The window is shared
between the levels as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - rx_clk window share
     - latest at SS
     - earliest at FF
   * - top, pin to partition pin (wire only)
     - 6 ps
     - 0 ps
   * - partition, pin to every rx_clk register
     - 214 ps
     - 120 ps
   * - whole path
     - 220 ps
     - 120 ps

core_clk insertion and SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top trunk runs north from the south edge through the west leg on M6 and M7 with a non-default rule, to each
partition's ``core_clk`` pin and to the top-level clusters. The pin sits at the same place on all partitions, so one
partition tree serves all four copies. The budget is about 350 ps for the trunk and about 200 ps for a partition
tree, 550 ps in all, which leaves 50 ps below the 600 ps limit. The top clusters are balanced to the same 550 ps so
that the flat skew stays within 100 ps.

The kit's SRAM views ask for 50 ps of hold on each input at all corners. The eight map SRAMs and the read port of
each FIFO SRAM are therefore clocked about 60 ps ahead of the registers that drive them, which meets the hold by skew
instead of with hold buffers on some 2,100 map SRAM inputs (about five each). The read paths gain those 60 ps and the SRAM input
paths lose them, which is acceptable because the inputs are driven from registers in the channels beside the
macros. Note that this 60 ps is intended skew. If the flat skew figure includes the SRAM clock pins, the rest of the
tree has only about 40 ps. The top's map SRAMs run 35 ps ahead instead, because at 60 ps the write data missed
setup while the read side had 63 ps to spare (run T8), and the flat skew figure leaves the SRAM clock pins out.

Resets
------

Each level synchronizes each raw reset pin in each domain that it clears (asynchronous assertion, synchronous
release) with ``hbe_reset_sync`` and distributes the result through pipelined registers. Functional flops reset
synchronously, because no scan flop of this kit has an asynchronous reset. Only the two ``DFFASRHQNx1`` cells of each
synchronizer use asynchronous pins, and they stay off the scan chains.

What each reset clears and its minimum length are given in the interface specification, section "Resets". Each length
covers at least 16 cycles of the slowest clock that the reset must clear, plus the handshake that tells the other
side. For example, the 128 ns of ``core_rst_n`` is 135 core cycles, 80 rx_clk cycles for the FIFO write sides that it
holds in flush, and 32 hclk cycles for the AHB side to see ``STATUS.core_in_reset``.

Test
----

The two modes are set by case analysis. In ``func`` both ``test_mode`` and ``scan_en`` are 0, and in ``shift`` both
are 1. Each level muxes its clock roots to test_clk with ``hbe_test_clock_mux``, built from an AO22 because the
kit has no clock mux cell. The partition muxes core_clk and rx_clk, and the top muxes core_clk and hclk.
``test_mode`` is static in both modes, so the mux does not switch under a running clock.

Chains do not cross levels. Each partition has four chains (three on core_clk, one on rx_clk) and the top has
eight, 24 in all on ``scan_in[23:0]`` and ``scan_out[23:0]``. A chain that passes from one clock tree to another gets a
lockup latch (``DLLx1``). Flops are swapped for ``SDFH`` cells after the floorplan, and the chains are stitched by
location after global placement, by the project's own odb script. With about 7,700 flops at the top, each top chain
holds about 960 flops, so one load at 100 MHz takes about 10 us.

Floorplan
---------

Partition
~~~~~~~~~

A partition of 24,000 cells at about 0.1 um2 per cell holds about 2,400 um2 of cells, plus the FIFO SRAM of
8.36 x 28 um = 234 um2. At 54% that needs 2,634 / 0.54 = 4,880 um2, about 70 by 70 um. We plan an outline of about
72 by 72 um (5,184 um2), which these estimates fill to 50.8%, and the first synthesis sets the outline for 54%.

The capture flops stand in one column along the west edge beside their pins, with the rx_clk spine next to them. The
FIFO SRAM sits just east of that column with its pin edge facing the core logic. The four pixel filters fill the
middle, and the ``ch_*`` registers and all core-side pins are on the east edge.

Top level
~~~~~~~~~

The top is an L with a bounding box of about 330 by 330 um. The notch for the classifier takes 40% of the width by
45% of the height at the northeast corner, 132 by 148.5 um, which leaves an L of about 89,300 um2.

Two things set the height. The four partitions in the west leg need 4 x 72 + 3 x 6 = 306 um with 6 um channels (the
limit is 12 um). The foot, 55% of 330 = 181.5 um high, must hold two rows of map SRAMs of 84 um each, 168 um.
``u_chan0`` is at the south end of the stack.

The eight map SRAMs (33.25 by 84 um each) form a 2 by 4 array in the east part of the foot, under the notch. Their
pin edges face two shared vertical channels of about 20 um, where the read mux, the merge loop and the write
registers sit, which makes the array about 4 x 33.25 + 2 x 20 = 173 um wide. Between the partition stack and the array
the foot holds the cell index, the update queue, the AHB slave and the registers, with the encoder and AHB pins on
the south edge below them.

The inner corner of the L, at about (198, 182), holds the aligner and the ``bl_*`` registers, which face both notch
edges. The corner lies about 126 um east of the partitions' east edges. Adding the vertical offset, the stream runs
are about 150 um (``u_chan2``, nearly level with the corner) to 260 um (``u_chan0``), each one buffered cycle on M6
and M7. Running on M6 and M7 keeps them off the SRAMs and leaves M4 and M5 at the notch faces for the ``bl_*`` pin
escapes.

At these sizes the L holds 20,736 um2 of partitions, 22,344 um2 of map SRAMs and about 1,600 to 2,000 um2 of top
cells, which is 50.0 to 50.5%. As with the partition, the first synthesis resets the outline for 52%.

Map read path
~~~~~~~~~~~~~

The four SRAM columns face two pin channels, 20.3 um wide: the west channel between columns 0 and 1 (SRAMs 0 to 3)
at x = 212 to 232 um and the east channel between columns 2 and 3 (SRAMs 4 to 7) at x = 299 to 319 um. Columns 1
and 2 stand back to back, so every signal between the channels crosses 66.5 um of SRAM on M5 to M7 (the SRAMs block
M1 to M4). The channel centres are 87 um apart.

Synthesis builds the 8:1 read mux as one AND-OR chain over all eight SRAMs, with each select bit in four one-hot
copies. Of the 12,400 gates that SRAM read data reaches before the next register, only 262 see one channel's data
alone (a trace of the T4 netlist), so the mux cannot be held in the channels by region. In run T4 the placer put most of it, with the M3 registers, in the west channel. The east
channel's read data then ran 80 to 120 um from the SRAM pins with no repeater (one ``rd_out`` pin drove 105 fF), and
the select and write-data trees spanned both channels, which gave 935 ps of slew and a setup miss of 249 ps at SS.

The east SRAMs' part of the mux (sources 8 to 15) is now a partial sum of its own, which synthesis keeps, so that
256 wires cross the columns in place of 1,024 read-data nets; the rest of the mux stays where the placer puts it.
We buffer the crossings as follows:

* every SRAM output that reaches a gate outside its own channel gets a buffer beside its pin, so a cell and not the
  SRAM pin drives the crossing;
* every other net whose driver stands outside a channel and which has two or more loads in it (SRAM inputs or gates)
  gets one buffer in that channel for those loads, so one wire crosses instead of a tree over both channels;
* electrical repair then sets a maximum wire length, which places repeaters on the long runs.

The repeater spacing follows from the layer RC of the kit's extraction table and the buffer that repair uses most,
BUFx6f (1.08 kohm output resistance, 19.3 ps intrinsic delay and 1.12 fF input at SS, read off its table). A
repeated line has its least delay per length at L = sqrt(2 (t + R C) / (r c)):

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 20

   * - Layer
     - r (ohm/um)
     - c (fF/um)
     - spacing L (um)
   * - M2
     - 46.2
     - 0.185
     - 69
   * - M3
     - 36.3
     - 0.154
     - 86
   * - M5
     - 19.3
     - 0.172
     - 111
   * - M6
     - 11.9
     - 0.176
     - 140

Repair takes one length for all layers, and the nets inside the channels run on M2 to M5, so we set 80 um, close to
the M3 figure. A crossing on M6 repeated at 80 um instead of 140 um loses less than 5 ps. The repair's own figure is
151 um (it warns with RSZ-0065 that a shorter length adds wire delay), which matches the upper layers. The length is
applied at placement and after the tree, on estimated lengths. On routed lengths at global routing it put 1,910
buffers on 1,554 nets in run T7, so that stage repairs slew, capacitance and timing only.

The core_clk trunk uses BUFx16f in SLVT on M6 and M7, where the same formula gives about 130 um (t + R C of about
16 ps against r c of 1.8e-3 ps/um2 on M7). Run T4 repeated it every 90 um, one stage more than needed on its 200 um
root run.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 20

   * - Edge
     - Ports
     - Pins
     - Edge length
   * - West
     - four lanes of ``rx_clk``, ``rx_rst_n``, ``rx_valid`` and 64 data bits, each lane in bit order level with its
       partition's capture column
     - 268
     - 306 um of stack
   * - South
     - clocks and resets, AHB-Lite, encoder position, test, grouped by interface
     - 182
     - 330 um
   * - Notch faces
     - ``bl_valid``, ``bl_tag``, ``bl_data`` in bit order
     - 233
     - 148.5 + 132 um

Power
-----

In the partition the M1 and M2 followpins are tied to M5 straps, and the partition's supply pins lie on those M5
straps. The FIFO SRAM's supply pins join the M5 straps through a macro grid. At the top the grid has straps on M5 to
M7 and a mesh on M8 and M9, and M6 straps over each partition connect to its M5 pins.

The static drop is fed from bump sites on M9 at a 50 um pitch per rail with 16 um pads, not from every strap. Over
the 89,300 um2 of the L that is about 36 sites per rail. The drops of the two levels add, so the specification's 3% per
rail is shared as 1.0% in the partition and 2.0% at the top. The analysis uses 6 mW for each 256x256 macro (48 mW for
the map) and 2 mW for each 64x64 macro (8 mW for the four FIFOs).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Budget
   * - Cells
     - 24,000 per partition was planned, and ``RANK_DEPTH`` 20 comes nearest (24,618 cells in synthesis, 23,005
       placed, runs/ record of the depth sweep). The top was estimated at 16,000 and synthesizes to well over 40,000,
       because nearly every register has an enable and a synchronous reset, each a cell of its own in this kit, and
       the map datapath is 256 bits wide. The statement of work's total of about 112,000 placed cells is therefore
       exceeded (the routed counts are under "As built"). The locked settings are 48,000 and 32,000, and sign-off's
       size check allows 1.5 times the setting, 72,000 and 48,000 logic cells. Neither level is padded or cut to
       meet a figure.
   * - SLVT share
     - at most 35% of cells at each level, LVT elsewhere, RVT allowed for hold and leakage
   * - Merge loop
     - one cycle at SS, 943.4 - 30 = 913 ps, or about 870 ps of data path after the 5% derate
   * - Rank filter loop
     - one cycle
   * - Partition to aligner
     - two stages of one cycle each
   * - core_clk insertion
     - about 200 ps in the partition and 350 ps in the top trunk, against 600 ps
   * - rx_clk insertion
     - about 195 ps at SS and 134 ps at FF nominal, against 120 to 220 ps with derates
   * - SRAM clock lead
     - about 60 ps ahead of the driving registers, on core_clk SRAM ports only
   * - Static IR drop
     - 1.0% in the partition and 2.0% at the top
   * - Latency
     - 10 core cycles plus the alignment wait, against 14 beyond the guard delay and the wait

Partition port budgets
----------------------

Every ``cfg_*``, ``ch_*`` and ``st_*`` port of ``hbe_chan`` is registered on both sides of the boundary, so each
crossing of the boundary is a register-to-register path of one core cycle. The budgets for the inside and outside of
each port are derived in the partition's constraints (constraints/hbe_chan.sdc, functional mode) from the wire
lengths of the top.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Outside the partition
     - Inside the partition
     - Reason
   * - ``cfg_*`` in
     - 600 ps
     - 313 ps
     - the nets run up to about 300 um from the top's registers in the foot, so the top takes most of the cycle
       (943.4 - 30 - 600 = 313 ps)
   * - ``ch_*`` out
     - 300 ps
     - 613 ps
     - the stream is caught beside the east edge by the first stream stage
   * - ``st_*`` out
     - 600 ps
     - 313 ps
     - the status registers sit in the foot, like the configuration
   * - hold, all of them
     - 30 ps
     - 30 ps
     - each side holds its data 30 ps past the mean clock edge, for the other side's hold and the offset between the
       two levels' trees

In shift mode every port gets 4,000 ps (40% of the test_clk period) outside.

As built
--------

The figures in this section come from run R14, release 1.3, where no other run is named. Both levels are signed off
in that run (``SIGNOFF PASS``, 28 checks for the partition and 29 for the top). The partition's layout is that of
run P10, whose stages R14 found up to date and reused, and the top was built from synthesis. Flat timing meets the
rx_clk window in every lane and misses the core_clk skew at SS by 2.0 ps, as given below. Timing through the SRAMs
rests on the kit's typical-only models, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``hbe_chan``
     - ``olearia_hbe``
   * - outline
     - 80.46 by 80.46 um (6,473.8 um2)
     - L in a 354.24 by 356.40 um box (126,251 um2), notch from (212.54, 196.56)
   * - starting utilization (floorplan stage)
     - 54.1% (P10)
     - 53.0% of the L
   * - cells synthesized, routed
     - 24,685, 27,509
     - 53,541, 63,187
   * - logic cells in sign-off's size check (buffers and ties aside), limit
     - 22,444, 72,000
     - 46,204, 48,000
   * - standard-cell area, routed
     - 3,590.5 um2
     - 8,544.1 um2
   * - SLVT share, routed
     - 15.78%
     - 4.26%
   * - setup WNS at SS, hold WNS at FF (func), sign-off
     - +40.7 ps, +12.4 ps
     - +6.1 ps, +5.7 ps
   * - setup WNS at SS, hold WNS at FF (func), flow's final report
     - +40.7 ps, +11.4 ps (P10)
     - +6.1 ps, +5.8 ps
   * - worst slew at SS and FF, sign-off (limit 0.32 ns)
     - 0.245 ns, 0.251 ns
     - 0.260 ns, 0.269 ns

The top's outline is fixed, so its starting utilization follows the synthesized area. The floorplan stage counts
6,627 um2 of top cells and 48,239 um2 of partitions and SRAMs in 103,602 um2 of L, which gives 53.0% against the
specification's 52%.

The clock trees as built:

* ``rx_clk`` in the partition: a port buffer at the pin, the test clock mux, a return driver (BUFx16f) on the east
  edge and eight SLVT leaf drivers, seven BUFx12f and one BUFx6f, sized by script on placement estimates. Three
  leaves drive thirds of the capture column and one the FIFO write clock. The other 49 rx_clk registers are split at
  the widest gap in x (46.5 um), the west side's 34 on three leaves grouped by height and the east side's 15 on one,
  and every leaf stands at x = 32 um or further west, so that the east side's own net makes up its shorter run (run
  P10). In flat timing the rx_clk registers see the edge 172.0 to 212.9 ps after the block pin at SS and 124.1 to
  160.5 ps at FF in every lane, inside the 120 to 220 ps window.
* ``core_clk`` at the top: the test clock mux held beside the ``core_clk`` and ``test_clk`` pins, two delay
  buffers, then the tree builder's tree for the top's registers. Where a tree net's driver stands outside an SRAM pin
  channel and two or more of its loads stand inside, the tree stage adds a channel buffer there for those loads. A
  driver whose loads all stand in one channel is moved into that channel instead, and the rule is judged after
  legalization. A buffer after such a driver put the east channel's registers a whole stage behind the west
  channel's (511.6 ps for the latest register in run R13). In R14 the stage added 10 channel buffers and moved 5
  drivers. The partitions hang on an SLVT trunk by script from the pin (root, one repeater, middle driver and branch
  drivers of BUFx12f), and a copy of that trunk from the ``test_clk`` pin feeds their ``test_clk`` pins. Flat over
  both levels the registers see the edge 388.6 to 490.6 ps after the pin at SS (skew 102.0 ps) and 235.7 to
  318.6 ps at FF (skew 82.9 ps), against 600 ps and 100 ps.
* M1's compare registers (word and valid of M1 to M4, the run and the pending writes) and M4's one-hot macro register
  hang on six select drivers of their own, at most 16 registers each, aimed 20 ps ahead of the register mean at the
  tree stage. The top's worst setup path at SS launches from one of them (``u_map/m4_word[10]``, clocked 423.2 ps
  after the pin) and runs through a compare of M4's word into the data of the first pending register
  (``u_map/pending_data[0][335]``, +6.1 ps).
* ``hclk``: the test clock mux beside the pins and nine delay buffers, which hold the hclk registers back until, as
  the tree stage estimates it, their mean is no more than 15 ps under the core_clk registers' mean. In shift both
  trees run on ``test_clk``, and hclk registers drive core_clk ones.
* The map SRAM clocks hang on the register tree 35 ps ahead of the registers that drive them (see "core_clk
  insertion and SRAM clocks"). Flat timing puts the 12 SRAM and register-file clock pins at 319.3 to 459.4 ps at SS
  and leaves them out of the skew.

The ECO stages repair slew on the routed extraction and then split any net still over the limit. In R14 the func
ECO left no such net, and the shift ECO split one at FF.

The margins that this leaves are small. The partition keeps 40.7 ps of setup and 7.9 ps of hold at sign-off (hold
in shift at FF), and its clock report puts its rx_clk registers 2.6 ps inside the ceiling of its share of the window
at SS and 2.2 ps inside the floor at FF. The top keeps 6.1 ps of setup at SS and 5.7 ps of hold at FF at sign-off,
and 1,796 logic cells under the size check's limit. The flat core_clk skew misses its limit by 2.0 ps at SS, and the
latest register leaves 109.4 ps under the insertion limit.
