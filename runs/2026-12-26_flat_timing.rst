Flat timing and the per-lane capture report
===========================================

These runs time run T4 of the top with the P5 partition flat in sta, from the routed netlists and extracted
parasitics in ``build/`` (``olearia_hbe/final.v`` and ``final.spef``, ``hbe_chan/final.v`` and ``final.spef`` on each
of the four copies), one session per mode and corner with 4 threads. ``make flat-timing`` took 19 minutes for its four
sessions and ``make capture-report`` 15 minutes for its two.

One clock per register
----------------------

In the first flat run of T4 every register was listed by ``check_setup`` on two clocks:

.. code-block:: text

   func SS: check_setup: Warning: There are 20475 register/latch pins with multiple clocks.
   shift SS: check_setup: Warning: There are 12920 register/latch pins with multiple clocks.

The top SDC creates the other mode's clocks on the partitions' own pins, because the partition's timing view has
arcs for both modes (``test_clk_idle`` in func, ``core_clk_idle`` and ``rx_clk_idle`` in shift). In the flat netlist
those pins lead on into the partition's test clock mux. OpenSTA traces its clock network, which ``check_setup``
reads, without regard to case analysis, so the idle clock passes the AO22 even with ``test_mode`` held. In func the
partitions' ``test_clk`` pins also sit on the top's ``test_clk`` net, which feeds the top's own muxes, so every top
register was listed as well. The path search does respect the case analysis, and each register had one clock in
its arrivals, which is why no figure changed below.

Flat timing now deletes every clock whose sources are all partition pins, after reading the constraints and before
``set_propagated_clock``. The order matters: ``delete_clock`` in this sta leaves the clock network as it was, and a
trial still found 20,475 pins on two clocks after it, while ``set_propagated_clock`` rebuilds the network. The top
SDC already holds ``test_mode`` for the mode, and the script now checks that each partition's two muxes pass the
mode's clock and nothing else. The constraints themselves are unchanged, since the top's own sign-off needs the idle
clocks on the partition views.

=================================  ===============================  ===============================
flat figure                        before                           after
=================================  ===============================  ===============================
``check_setup``, func SS and FF    20,475 pins on multiple clocks   clean
``check_setup``, shift SS and FF   12,920 pins on multiple clocks   clean
func setup / hold WNS, SS          -249.4 / +19.5 ps                -249.4 / +19.5 ps
func setup / hold WNS, FF          -59.9 / -30.4 ps                 -59.9 / -30.4 ps
shift hold WNS, SS / FF            -54.0 / -47.9 ps                 -54.0 / -47.9 ps
core_clk skew, SS / FF             192.6 / 157.6 ps                 192.6 / 157.6 ps
=================================  ===============================  ===============================

Flat timing still fails on the T4 misses that ``signoff/pending`` lists (setup at SS and FF, hold at FF and in
shift, core_clk skew), and on nothing else.

Capture report
--------------

``make capture-report`` writes ``build/checks/capture_report_SS.txt`` and ``capture_report_FF.txt``. Each lane's
capture flops are found port by port: every one of the lane's 65 pins must reach exactly one rx_clk register of its
own partition copy. Slack is taken against the window at the block pins, and the script checks that every lane path
starts from the input delays that give that window (880 ps late, 560 ps early). Both corners pass in every lane.

======  =====  =============  =================  =================  ===================
corner  lane   spread         setup slack        hold slack         rx_clk insertion
======  =====  =============  =================  =================  ===================
SS      0 - 3  6.2 to 6.3 ps  748.0 to 748.1 ps  404.8 to 405.0 ps  168.3 to 208.3 ps
FF      0 - 3  9.5 to 9.6 ps  743.2 to 743.3 ps  424.8 ps           122.6 to 156.3 ps
limit          at most 50 ps  at least 0 ps      at least 0 ps      120 to 220 ps
======  =====  =============  =================  =================  ===================

The four copies share one netlist and one SPEF, and each top pin drives its partition's pin directly, so the lanes
differ by at most 0.1 ps. The FIFO write clock of each lane sees 175.9 to 202.3 ps at SS and 125.5 to 144.6 ps at FF.

Checks seen to fail
-------------------

Flat timing was run with a copy of the top SDC that adds ``create_clock -name test_clk_stray`` on the test input
of ``u_chan0``'s core_clk mux, off the partition pins, so that the script does not remove it. ``check_setup`` then
finds the lane's core_clk registers on two clocks, and the session fails:

.. code-block:: text

   func SS: clocks on the partitions' pins removed: test_clk_idle
   func SS: check_setup: Warning: There are 3116 register/latch pins with multiple clocks.
   func SS: missed check_setup has 1 findings, see .../func/SS/check_setup.rpt
   func SS: FAIL

The capture report was run at SS on a copy of the top netlist in which the input buffer of ``rx_data[255]`` takes
``rx_data[254]`` instead, without top parasitics, and with ``FLAT_LIMITS="capture_spread_max 5"``:

.. code-block:: text

   capture SS: missed lane0_capture_spread 6.0 ps, limit <= 5
   capture SS: missed lane1_capture_spread 6.0 ps, limit <= 5
   capture SS: missed lane2_capture_spread 6.0 ps, limit <= 5
   capture SS: error rx_data[254] reaches 2 rx_clk3 registers (... capture_data[62]$_DFF_P_/D ...
               capture_data[63]$_DFF_P_/D), one in u_chan3 expected
   capture SS: FAIL

The table that this run wrote lists lanes 0 to 2 as ``FAIL``, has no row for lane 3, and ends with the error and
``Result: FAIL``.

Not checked
-----------

Both levels have one SPEF, extracted with the kit's only set of rules, and it serves both corners. Every input port
carries the SDC's driving cell, and the load-dependent part of its delay (about 2 ps on the rx_clk pins at SS, read in a trial without the top's parasitics) is counted
in the insertion and in the data arrival, as ``set_driving_cell`` intends. The capture report covers func mode only,
since the window has no meaning in shift. The runs are on T4, which the T5 top replaces, and they have to be
repeated on it.
