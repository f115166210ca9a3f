Olearia-HBE reset tests
=======================

Olearia-HBE has three kinds of reset pin, all active low and asserted asynchronously. ``core_rst_n`` clears the core
side of the top and of every partition, ``hresetn`` clears the AHB side, and ``rx_rst_n[i]`` clears receive lane i
(``rx_rst_n`` inside ``hbe_chan``). Each level synchronizes each pin in every domain that it clears, so a reset also
reaches across the three transfers between clocks: the receive FIFO from rx_clk to core_clk, the configuration and
status handshake between hclk and core_clk, and the map readout snapshot, which crosses the same handshake and ends
at the clock-stop time-out when core_clk does not answer. What each reset clears, its minimum length and the cycles
after it in which a port may still drop or refuse a transfer are given in the *Olearia-HBE interface specification*,
section "Resets".

This page lists, for each reset and each case that the statement of work asks for, the test that covers it. A test
is named by its bench and run as they appear in the bench lists of ``designs/hbe_chan.json`` (``hbe_chan_tb``) and
``design.json`` (``olearia_hbe_tb``), where every run is part of CI, or as the four-state run of ``make
check-four-state``.

How the tests judge a reset
---------------------------

Both benches hold the resets low from time 0 and release them at a point of each clock cycle that changes with the seed,
so every run starts with all resets together. The partition bench compares every ``ch_*`` word with the reference model,
which lists each outcome that a reset allows (the words that may be lost around it), and fails on any word that no
outcome gives. The top bench checks ``bl_*`` against the model vectors, counts lost words only inside the windows that
the specification allows, and checks every AHB response: an access that needs the core side must end with ERROR while
the core side is in reset and must never hang. Each reset is held for its minimum length, or up to one clock cycle
longer where a bench moves a release away from a clock edge, and a reset in traffic falls while words are in every stage
of the receive FIFO.

A random start state is given by Verilator's ``+verilator+rand+reset+2``, which fills every register and memory of
the design with random values before the first reset. The four-state run (Icarus) starts from unknown values instead
and fails when a control output is unknown after both resets at their minimum length.

Coverage
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Case
     - Test
   * - ``core_rst_n``
     - alone, in traffic
     - ``hbe_chan_tb test=resets`` and ``test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+5`` (core reset
       alone while words stream, at one of three points of the rx cycle); ``olearia_hbe_tb test=resets`` ("core_rst_n
       alone", in traffic, with a register read, a map read and an apply during the reset)
   * - ``core_rst_n``
     - status registers during it
     - ``olearia_hbe_tb test=resets`` (60 resets in traffic at random phases, with ``SET_COUNT``, ``MAP_UPDATES``,
       ``STATUS`` and the drop registers read in turn: reset values from 20 hclk cycles after the fall)
   * - ``core_rst_n``
     - access in the first cycle after it
     - ``hbe_chan_tb test=resets`` (a word offered in the first rx cycle after the release, lane enabled);
       ``olearia_hbe_tb test=resets`` (an apply in the first hclk cycle after the release, then a map read)
   * - ``core_rst_n``
     - minimum length, alone
     - ``hbe_chan_tb test=resets``, ``olearia_hbe_tb test=resets``
   * - ``core_rst_n``
     - minimum length, with the other resets
     - ``hbe_chan_tb test=resets`` (with ``rx_rst_n``); ``olearia_hbe_tb test=resets`` ("every reset together");
       four-state run of both levels
   * - ``core_rst_n``
     - random start state
     - ``hbe_chan_tb test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+5``; ``olearia_hbe_tb test=resets
       +verilator+rand+reset+2 +verilator+seed+3``; four-state run of both levels (unknown start)
   * - ``core_rst_n``
     - each cycle of a FIFO transfer
     - ``hbe_chan_tb test=reset_phase`` and ``test=reset_phase +seed=11`` (the falling edge at six points of an rx
       cycle while a word is in every stage of the crossing)
   * - ``core_rst_n``
     - each cycle of the configuration handshake
     - ``olearia_hbe_tb test=handshake`` (a core reset in each hclk cycle of an apply, then an apply that must take
       effect)
   * - ``core_rst_n``
     - each cycle of the map readout snapshot
     - ``olearia_hbe_tb test=handshake`` (a core reset in each hclk cycle of a map read, then new reads)
   * - ``core_rst_n``
     - clock-stop time-out
     - ``olearia_hbe_tb test=clock_stop`` (a core reset while a request is abandoned, and a core reset while a map
       read waits on a stopped core_clk, which must end the read with ERROR at once. There core_clk runs again two
       hclk cycles after the reset falls, and then for the reset's full minimum length)
   * - ``hresetn``
     - alone, in traffic
     - ``olearia_hbe_tb test=resets`` ("hresetn alone", cutting a register read while words stream)
   * - ``hresetn``
     - status registers after it
     - ``olearia_hbe_tb test=resets`` (16 pulses in traffic, ``SET_COUNT`` read from 0 to 24 hclk cycles after each
       release: the reset value until the first copy, then a value at most 20 hclk cycles old; ``STATUS`` read 0 to 5
       hclk cycles after a pulse that cuts into a map clear, with ``clear_busy`` 1)
   * - ``hresetn``
     - access in the first cycle after it
     - ``olearia_hbe_tb test=resets`` (an ``ID`` read, and after a second pulse a map read, each in the first hclk
       cycle after the release); ``olearia_hbe_tb test=handshake`` (an ``ID`` read after every pulse)
   * - ``hresetn``
     - minimum length, alone
     - ``olearia_hbe_tb test=resets``, ``test=handshake``
   * - ``hresetn``
     - minimum length, with the other resets
     - ``olearia_hbe_tb test=resets`` ("every reset together"); four-state run of the top
   * - ``hresetn``
     - random start state
     - ``olearia_hbe_tb test=resets +verilator+rand+reset+2 +verilator+seed+3``; four-state run of the top
   * - ``hresetn``
     - each cycle of the configuration handshake
     - ``olearia_hbe_tb test=handshake`` (hresetn in each hclk cycle of an apply, then an apply that changes the lane
       mask)
   * - ``hresetn``
     - each cycle of the map readout snapshot
     - ``olearia_hbe_tb test=handshake`` (hresetn in each hclk cycle of a map read, then a read of another cell,
       which must not take the late answer)
   * - ``rx_rst_n[i]``
     - alone, in traffic
     - ``hbe_chan_tb test=resets`` (at one of four points of the rx cycle); ``olearia_hbe_tb test=resets`` (each lane in
       turn while all lanes stream)
   * - ``rx_rst_n[i]``
     - access in the first cycle after it
     - ``hbe_chan_tb test=resets`` and ``test=reset_phase``, ``olearia_hbe_tb test=resets`` (a word is offered in
       every rx cycle across the release; the first four may be lost, every later one must arrive)
   * - ``rx_rst_n[i]``
     - minimum length, alone
     - ``hbe_chan_tb test=resets``, ``test=reset_phase`` (with the length stretched by up to one rx cycle) and
       ``test=fifo_full``; ``olearia_hbe_tb test=resets``
   * - ``rx_rst_n[i]``
     - minimum length, with the other resets
     - ``hbe_chan_tb test=resets`` (with ``core_rst_n``); ``olearia_hbe_tb test=resets`` ("every reset together");
       four-state run of both levels
   * - ``rx_rst_n[i]``
     - random start state
     - ``hbe_chan_tb test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+5``; ``olearia_hbe_tb test=resets
       +verilator+rand+reset+2 +verilator+seed+3``; four-state run of both levels
   * - ``rx_rst_n[i]``
     - each cycle of a FIFO transfer
     - ``hbe_chan_tb test=reset_phase`` and ``test=reset_phase +seed=11`` (the falling edge at twelve points over two
       rx cycles and the release at twelve points of one, while a word is in every stage of the crossing);
       ``hbe_chan_tb test=fifo_full`` (a reset of an idle lane clears the drop count)

Not covered
-----------

The following rows have no test of an outcome that the specification defines, for the reasons given.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Case
     - Reason
   * - ``hresetn``
     - each cycle of a FIFO transfer
     - Not applicable. The receive FIFO is between rx_clk and core_clk, and ``hresetn`` clears nothing in it.
   * - ``rx_rst_n[i]``
     - configuration handshake, map readout snapshot, clock-stop time-out
     - Not applicable. The lane reset clears only the lane's capture flops and FIFO, and none of these transfers
       holds lane state.
   * - ``hresetn``
     - clock-stop time-out
     - Outside the specification, because core_clk may stop only while no reset is held. With core_clk stopped
       across ``hresetn``, a later snapshot read can be answered with another cell's data. ``olearia_hbe_tb
       test=clock_stop`` still runs the case: ``hresetn`` while a map read waits on a stopped core_clk, and again
       while a request is abandoned. In that run the reads end with ERROR at their time-out while the clock is
       stopped, the abandoned state clears once it runs, and the three cells then read back as expected. That is one
       sequence, not a supported outcome. No test asserts ``hresetn`` in an abandoned state with core_clk running.
   * - ``hresetn``
     - release within a flop's recovery time of an hclk edge
     - The specification allows the access of the first cycle to be lost in that case, so either outcome passes and
       no test can tell them apart. The benches release ``hresetn`` in step with hclk, as the master's own reset is.

Weaknesses
----------

The core reset of ``test=reset_phase`` falls at six points 120 ps apart, which span 600 ps of the core_clk period of
943 ps at the run's fixed core_clk phase. Every stage of the crossing holds a word at each of those points, but the
falling edge is not placed at every phase of core_clk against rx_clk. A second seed moves the core_clk phase.

The top bench places each reset at one fixed point of a clock cycle and does not sweep that point. Phase
sweeps are left to the partition bench, whose FIFO is the only crossing of ``rx_rst_n``.
