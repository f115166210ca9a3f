Top-level closure towards release 1.1: write data, shift reference, slew
========================================================================

Release 1.0 (run T10) left four classes open at the top: setup -21.9 ps at SS on 43 SRAM write-data inputs, shift
hold -26.9 ps from ``scan_in[23]`` with removal -5.4 ps from ``hresetn``, slew on 17 pins at SS and 25 at FF, and in
the flat run shift hold -15.1 ps from the ``scan_en`` pin into six ``cfg_threshold`` scan enables. The runs below
take each at its cause. T11 to T13 are trials in the working build on 8 threads, from the partition of P5 (unchanged)
and the committed flow of their row. E1 and E2 are ECO experiments on copies of T10's databases on 4 threads, which
change nothing that T10 released.

Estimates against extraction
----------------------------

The correlation of T10's global-route estimate with its extraction is in its own record (*Global-route estimate
against extraction*). The write-data nets run as coupled bundles and extract 16% above the kit's layer C, so the
global-route stage now uses a layer RC fitted to T10's extraction. It brings the design's estimate to -48.0 ps
against -58.0 ps extracted (kit RC -10.4 ps), but single paths still scatter by up to 40 ps.

SRAM write data
---------------

The write data of all eight SRAMs was one bus chosen by ``m4_write``, which M1's in-flight compare decides, so the
compare reached 2,048 data pins in the same cycle. Each SRAM now takes its write data from registered state: M4's
data when M4 holds a word of that SRAM, the pending data otherwise (design review DR-23). This moved the worst
paths off the SRAMs. At placement (ideal clocks) the worst core_clk endpoint went from ``u_map_ram1`` ``wd_in``
(-2.0 ps in T10) to the M3 add loop and the aligner's drop counter.

================================  ============  ============  ============
figure                            T10           T11           T12
================================  ============  ============  ============
synthesized cells                 43,090        49,395        45,256
placement WNS (ideal clocks)      -5.4 ps       -27.9 ps      +12.2 ps
after the tree and repair         -14.5 ps      -7.3 ps       +12.8 ps
cells after the tree              54,376        59,566        58,165
global route                      0 overflow    stopped       stopped
================================  ============  ============  ============

T11 wrote the select as a mux, which synthesis mapped to an OA211 and a NAND2 a bit for each SRAM, 4,139 more
cells in the pin channels than T12's AND-OR form, which maps to one gate a bit. Both global routes were still
removing overflow when stopped (T11 after 36 extra passes, T12 after 20, against 12 in T10's first route). A
global route of T12's database with five rip-up passes gave the picture:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1462739        189958           12.99%             4 /  0 / 591
   M6             1830032        327224           17.88%             4 /  0 / 2058
   Total         10544915       1542784           14.63%            12 /  3 / 2810

2,069 of the 2,810 overflowing edges lie at x = 230 to 240 um and y = 40 to 120 um, where horizontal wires leave
the west channel over SRAMs 2 and 3 towards the east channel. Every crossing to the east runs on M6 there, because
the SRAMs block M1 to M4: the east SRAMs' 1,024 read-data nets, their addresses and enables, and now two 256-bit
write buses (M4's and the pending data) where T10 had one. The east SRAMs therefore take the pending data from a
copy that loads only their words (DR-24), so that only M4's data crosses, as the one bus did before. Run T13
starts from that change. It halved the overflow of the same five-pass route (``make congestion-probe``), still 5
times T10's, and its full global route was still removing overflow after 29 extra passes when stopped.

The largest share of that crossing was always the east SRAMs' read data, 1,024 nets into M2's mux in the west.
In T14, M2's mux sums the sources of the east SRAMs on their own first, in a partial sum that synthesis keeps
(``keep`` on the two wires, DR-25), so 256 wires and their selects cross in place of the 1,024 nets. The five-pass
route then overflows on 9 edges:

=======================================  ============  ============  ============  ============
five-pass global route                   T10           T12           T13           T14
=======================================  ============  ============  ============  ============
overflowing edges, all layers            281           2,810         1,461         9
of them on M6                            261           2,058         1,205         8
M6 demand                                244,903       327,224       304,675       177,614
total demand                             1,256,012     1,542,784     1,536,148     1,249,641
cells after the tree                     54,376        58,165        59,409        56,363
setup at SS after the tree               -14.5 ps      +12.8 ps      +10.6 ps      +9.5 ps
=======================================  ============  ============  ============  ============

The probe's M6 demand fell below T10's, and T14 has 3,000 fewer cells after the tree than T13, most of them
crossing buffers that are no longer needed. T14's full global route converged after 5 and 6 extra passes (T10:
12 and 15) with 0 overflow, and its repair brought setup at SS to +1.3 ps on the fitted layer RC:

.. code-block:: text

   grt_before_repair SS setup WNS -32.4 ps TNS -1667.8 ps, hold WNS 0.6 ps TNS 0.0 ps
   grt SS setup WNS 1.3 ps TNS 0.0 ps, hold WNS 30.9 ps TNS 0.0 ps
   grt FF setup WNS 234.7 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps
   grt cells 58662, cell area 8031.3 um2

No SRAM write-data path is among the worst any more. The worst paths are M3's one-cycle add loop
(``u_map/m3_repeat[0]`` to ``u_map/run_cell[118]``, +1.3 ps) and the baseline output registers (+4.2 ps). The
issue's bar for detailed routing is +15 ps at global route, and the fitted estimate still scatters by about 16 ps
a path, so T14 was not routed. The next step is the add loop at global route (``runs/grt/T14_grt_summary.txt``).

Shift mode: the reference register
----------------------------------

The top SDC gives every port budget a reference register, the one nearest the mean clock arrival, which the
signoff helper picks when the SDC is read. Sign-off reads its extraction first. Every flow stage read the SDC first
and the parasitics after it, so the pick was made on bare wires. In T10's database this put the reference of
``scan_in[23]`` on ``u_map/m2_forward_data[196]`` at 414.3 ps (SS, early), while sign-off picked
``g_stream[2].u_second.out_baseline[38]`` at 366.3 ps, 48 ps earlier against the same capture flop at 441.3 ps.
The stages met that hold by 20.8 ps, and sign-off found -26.9 ps. Every stage after the tree now has its
parasitics before the SDC (the placement estimate, or the extraction in the ECO and final stages).

A new stage ``eco_shift`` follows the func ECO. It runs two passes, SS and then FF, each timing one corner alone,
as sign-off does, on the extraction of its own input. Each pass repairs slew, then shift hold (5 ps margin), then
adds delay stages ahead of any SE pin or partition ``scan_en`` pin short of the 15 ps margin with ``scan_en``
released, and ahead of the ``hresetn`` synchronizer net, and routes what changed. On a copy of T10's database
(E2, after E1's func ECO) the SS pass saw what sign-off saw and repaired it:

.. code-block:: text

   olearia_hbe eco_shift routed at SS: setup 4933.7 ps, hold -27.1 ps (TNS -40.8 ps), 16 slew misses
   [INFO RSZ-0032] Inserted 7 hold buffers.
   olearia_hbe: scan_enable_group0, 2 delay stages, worst slack 34.3 ps
   olearia_hbe: hresetn, 1 delay stages, worst slack 34.1 ps
   olearia_hbe eco_shift routed at FF: setup 5425.8 ps, hold -4.9 ps (TNS -5.3 ps), 24 slew misses
   [INFO RSZ-0032] Inserted 9 hold buffers.

Before the reorder the same pass (E1's first version) read hold +20.8 ps at SS and changed nothing. The FF pass
found -4.9 ps on ``u_core_reset_hclk_sync.u_stage2`` after the SS pass's routes, which no earlier stage had seen.
Sign-off was not run on E2, so the figures after its routes are not measured.

Slew
----

Two causes stood behind T10's slew misses. The ECO's own slew repair had put a BUFx2 on a 75 um net into
``wire13192`` (0.432 ns at SS), because a new net has no parasitics until it is routed. And a BUFx24 drove 71 SE
pins of lane 3's aligner over a comb of M2 wire that extracted to 0.355 ns at FF. Repair could not see the second:
both modes hold ``scan_en`` constant, and on E1 and E2, with the scan nets released, repair found the misses on
the extraction but left them (``Found 19 slew violations``, ``Inserted 1 buffers``), because its own estimate of
the net's comb shows no miss. The flow now:

* releases ``test_mode`` and ``scan_en`` for slew repair after the tree, at global route and in both ECO stages;
* keeps BUFx2, BUFx3, INVx1 and INVx2 out of the ECO stages' slew repair;
* splits every net of the scan enable tree after the tree into clusters of at most 16 SE pins, each behind a
  BUFx4 at its centre (616 cluster buffers in T12).

The plan's 80 um repeater spacing was tried in the func ECO on a T10 copy (E1's first version): it found 720
long wires and inserted 732 buffers in 741 nets, 1,541 nets to route again. That is the kind of rerouting that lost
setup in T8's ECO, so the spacing stays at placement and after the tree and was stopped in the ECO before routing.

Not run or not measured
-----------------------

T14 ran in a build folder of its own from the working tree that became commit 97c82de (the RTL comment and a
flow comment differ). No sign-off ran on T11 to T14 or on E1 and E2. The slew after E2's routes, the shift hold at SS after its SS pass
routed, and the clusters' effect on routed slew are not measured. The flat run, capture report and scan shift were
not rerun.
