Runs
====

Every run that decided something, in order. WNS and TNS are setup at SS with 5% derates and the specification's
uncertainty (ideal clocks before the tree, propagated after), hold is at FF, overflow is global routing's, and the DRC
count is the detailed router's final count. Area is standard-cell area without macros.

=====  ===========  ===================  ============  ============  ===========  ========  =======  ==========
run    level        stage reached        WNS           TNS           hold WNS     overflow  DRC      cell area
=====  ===========  ===================  ============  ============  ===========  ========  =======  ==========
P0     hbe_chan     synthesis, depths    see record    -             -            -         -        -
                    16 to 20
P1     hbe_chan     detailed placement   +65.9 ps      0             not judged   -         -        3,175 um2
P2     hbe_chan     routed, filled, GDS  +33.2 ps      0             +11.0 ps     0         0        3,519 um2
P3     hbe_chan     routed, filled, GDS  +32.6 ps      0             +9.9 ps      0         0        3,509 um2
P4     hbe_chan     routed, filled, GDS  +30.1 ps      0             +11.4 ps     0         0        3,477 um2
P5     hbe_chan     signed off           +34.8 ps      0             +10.7 ps     0         0        3,574 um2
T1     olearia_hbe  detailed placement   -153.2 ps     -44,067 ps    not judged   -         -        not kept
T2     olearia_hbe  detailed placement   -111.2 ps     -6,629 ps     not judged   -         -        not kept
T3     olearia_hbe  detailed placement   -0.2 ps       -0.2 ps       not judged   -         -        6,357 um2
T4     olearia_hbe  routed, filled, GDS  -249.4 ps     -21,463 ps    -30.7 ps     0         0        7,292 um2
T5     olearia_hbe  shift hold repair    -12.5 ps      -25.5 ps      -158.5 ps    -         -        7,984 um2
                    (stopped, 901b4e4)   (after tree)                 (shift)
T6     olearia_hbe  clock trees          -107.9 ps     -20,891 ps    -142.9 ps    -         -        7,339 um2
                    (stopped, 0f21e87)   (pre-repair)                 (shift)
T7     olearia_hbe  global route         -170.0 ps     -7,653 ps     -17.5 ps     0         -        7,892 um2
                    (stopped, 77b8afc)
T8     olearia_hbe  routed, filled, GDS  -53.9 ps      -1,138 ps     +1.2 ps      0         0        7,878 um2
                    (cf1d1cb)
T9     olearia_hbe  global route         -23.5 ps      -529 ps       +14.7 ps     0         0        7,898 um2
                    (6e6172b; routed
                    database lost)
T10    olearia_hbe  routed, ECO, fill,   -21.9 ps      -534 ps       +5.5 ps      0         0        7,906 um2
                    GDS (6474646)
T11    olearia_hbe  global route         -7.3 ps       -12 ps        +13.9 ps     stopped   -        8,219 um2
                    (stopped, c91835c)   (after tree)
T12    olearia_hbe  global route         +12.8 ps      0             +14.2 ps     2,810     -        8,168 um2
                    (stopped, c8b358e)   (after tree)                             after 5
E1     olearia_hbe  func ECO on a copy   +10.1 ps      -             +5.0 ps      -         -        -
                    of T10 (c8b358e)     (estimate)
E2     olearia_hbe  shift ECO on E1      -             -             shift -27.1  -         -        -
                    (c8b358e)                                        to +17.1
T13    olearia_hbe  global route         +10.6 ps      0             +3.8 ps      1,461     -        8,270 um2
                    (stopped, 72d5680)   (after tree)                             after 5
T14    olearia_hbe  global route         +1.3 ps       0             +6.0 ps      0         -        8,031 um2
                    (97c82de)
T15    olearia_hbe  routed, ECO, shift   +15.1 ps      0             +5.6 ps      0         0        8,044 um2
                    ECO, GDS, sign-off   (sign-off)                   (sign-off)
                    (T14's database,
                    58aa5ea)
T16a   olearia_hbe  global route         -49.9 ps      -2,853 ps     -9.0 ps      -         -        -
                    (stopped)            (pre-repair)
T16c   olearia_hbe  global route         -33.6 ps      -1,071 ps     -9.5 ps      -         -        -
                    (stopped)            (pre-repair)
T17    olearia_hbe  global route         +1.2 ps       0             +12.8 ps     0         -        8,129 um2
                    (58aa5ea with the
                    T17 patch)
T18    olearia_hbe  clock trees          -             -             -            -         -        -
                    (stopped, T18
                    patch)
T19    olearia_hbe  clock trees          -             -             -            -         -        -
                    (stopped, T19
                    patch)
T21    olearia_hbe  routed (stopped in   -10.1 ps      -134 ps       -4.7 ps      0         0        8,034 um2
                    the ECO; T19 patch   (routed)                     (routed)
                    with repeaters, no
                    undo)
R11    both levels  release 1.1: signed  +15.1 ps      0             +5.6 ps      0         0        8,044 um2
                    off, both levels     (sign-off)                   (sign-off)
                    (78dfbac, make
                    signoff, 234 min)
T22    olearia_hbe  global route         -1.1 ps       -1 ps         +1.8 ps      0         -        -
                    (stopped; T23 patch
                    + select lead 45)
T23    olearia_hbe  routed, ECO, shift   +16.2 ps      0             +2.1 ps      0         0        8,079 um2
                    ECO (T23 patch;      (stage)                      (stage)
                    flat skew 136.6 ps)
P6     hbe_chan     sign-off failed on   +39.7 ps      0             +11.2 ps     0         0        3,598 um2
                    slack (shift hold
                    -3.4 ps at FF)
P7     hbe_chan     routed (return y     +40.1 ps      0             +12.4 ps     0         0        -
                    64, BUFx2 leaf)
P8     hbe_chan     sign-off failed on   +36.1 ps      0             +1.8 ps      0         0        3,597 um2
                    clock slew (return   (sign-off)                   (shift)
                    y 61, BUFx2 leaf)
P9     hbe_chan     signed off (release  +39.5 ps      0             +2.4 ps      0         0        3,598 um2
                    1.2; rx window       (sign-off)                   (shift)
                    missed)
P10    hbe_chan     signed off (R13,     +40.7 ps      0             +7.9 ps      0         0        3,591 um2
                    R14; branch leaves   (sign-off)                   (sign-off)
                    by side)
T24    olearia_hbe  global route on P6    -8.7 ps       -19.5 ps      +14.0 ps     0         -        8,035 um2
                    (stopped)
R12    both levels  release 1.2: signed  +21.0 ps      0             +4.9 ps      0         0        8,044 um2
                    off, both levels     (sign-off)                   (sign-off)
                    (53e3b92, top from
                    placement, 123 min)
R13    both levels  partition signed     +6.5 ps       0             +5.2 ps      0         0        9,041 um2
                    off, top failed      (sign-off)                   (sign-off)
                    size and slew
                    (a1a48e3, 271 min)
R14    both levels  release 1.3: signed  +6.1 ps       0             +5.7 ps      0         0        8,544 um2
                    off, both levels     (sign-off)                   (sign-off)
                    (b988ee7, top from
                    synthesis, 239 min)
=====  ===========  ===================  ============  ============  ===========  ========  =======  ==========

Records: ``2026-12-25_rank_depth.rst`` (P0, P1), ``2026-12-25_partition_route.rst`` (P2, P3),
``2026-12-25_partition_clock_tree.rst`` (P4, P5), ``2026-12-25_top_placement.rst`` (T1 to T3),
``2026-12-25_top_route.rst`` (T4), ``2026-12-26_top_closure.rst`` (T5 to T10), ``2026-12-25_benches.rst`` (testbenches, coverage, mutants),
``2026-12-26_benches.rst`` (reset cases, random starts, proof harnesses of the surviving mutants),
``2026-12-26_mutant_proofs.rst`` (proofs of three surviving mutants and of the map pipeline change),
``2026-12-26_flat_timing.rst`` (flat timing with one clock per register and the per-lane capture report, on T4),
``2026-12-27_grt_correlation.rst`` (global-route estimate against extraction on T10),
``2026-12-27_top_closure_1_1.rst`` (T11 to T14, E1 and E2; T14's global-route summary and binned congestion probe
in ``grt/``), ``2026-12-27_routed_trial_T15.rst`` (T15, T18, T19 and T21, T15's sign-off log in ``signoff/olearia_hbe_T15.txt`` and flat
report in ``flat/T15_report.txt``),
``2026-12-27_m3_loop.rst`` (T16a, T16c and T17; T17's RTL in ``patches/T17_m3_loop.patch``, not applied),
``2026-12-27_release_1_1.rst`` (R11, release 1.1: summary, worst paths and sign-off logs in ``release_1_1/`` and
``signoff/``, flat report in ``flat/R11_report.txt``, capture report in ``capture/R11_capture_report.txt``),
``2026-12-27_channel_clock_buffers.rst`` (T22 and T23, flat report in ``flat/T23_report.txt``, patch in
``patches/T23_channel_clock_buffers.patch``, not applied),
``2026-12-28_partition_rx_tree.rst`` (P6 to P10 and T24), ``2026-12-28_release_1_2.rst`` (R12, release 1.2: summary,
worst paths and the partition's clock report in ``release_1_2/``, sign-off logs in ``signoff/``, flat report in
``flat/R12_report.txt``, capture report in ``capture/R12_capture_report.txt``),
``2026-12-28_run_R13.rst`` (R13: summary, worst paths and the partition's clock report in ``R13/``,
sign-off logs in ``signoff/``, flat report in ``flat/R13_report.txt``, capture report in
``capture/R13_capture_report.txt``), ``2026-12-28_release_1_3.rst`` (R14, release 1.3: summary, worst paths and the
partition's clock report in ``release_1_3/``, sign-off logs in ``signoff/``, flat report in ``flat/R14_report.txt``,
capture report in ``capture/R14_capture_report.txt``).
Pictures: ``img/hbe_chan_placed.png`` (P1), ``img/hbe_chan_final.png`` (P5), ``img/olearia_hbe_placed.png`` (T3),
``img/olearia_hbe_final.png`` (T4), ``img/olearia_hbe_final_T8.png`` (T8), ``img/olearia_hbe_final_T10.png`` (T10),
``img/olearia_hbe_final_T15.png`` (T15), ``img/olearia_hbe_final_R11.png`` (R11), ``img/olearia_hbe_final_R12.png``
(R12), ``img/olearia_hbe_final_R13.png`` (R13), ``img/olearia_hbe_final_R14.png`` (R14).

Full ``signoff run`` results: P3 failed slack, clocks and electrical; P4 failed slack (shift-mode hold, -6.1 ps);
P5 passed (``signoff/hbe_chan_P5.txt``).

Project checks seen to fail
---------------------------

Each of the project's own checks was run once on a bad input and failed, as follows.

=================================  ==========================================================================
check                              bad input and what it printed
=================================  ==========================================================================
``scripts/check_floorplan.py``     ``make chan-check CHECK_ARGS="--set CHAN_FIFO_HALO=3 --set CHAN_MAX_LAYER=M6"``:
                                   five FAIL lines, among them ``setting CHAN_MAX_LAYER = M6 (target M5)``
``scripts/four_state_sim.py``      resets of zero length: every partition control output fails
``scripts/scan_shift_sim.py``      SI nets of chains 0 and 2 swapped in a copy of the netlist:
                                   ``scan_out[0] is fed from scan_in[2]``
``scripts/vt_share.py``            ``--max-slvt-pct 20`` on a database with 23.4% SLVT
``scripts/channel_width.py``       a 14.04 um channel, and a database with three partitions
``scripts/clock_report.tcl``       a database without a clock tree: ``missed core_clk_skew 4241.2 ps``
``scripts/flat_timing.tcl``        a missing partition SPEF: ``func SS: error FLAT_CHAN_SPEF: missing ...``, and
                                   ``FLAT_LIMITS="capture_spread_max 5"``: ``missed lane0_capture_spread 6.1 ps``;
                                   a test clock added on ``u_chan0``'s mux input in a copy of the top SDC:
                                   ``There are 3116 register/latch pins with multiple clocks``
``make capture-report``            a top netlist copy with ``rx_data[255]``'s input buffer on ``rx_data[254]``
                                   and ``FLAT_LIMITS="capture_spread_max 5"``: lanes 0 to 2 ``FAIL`` at 6.0 ps,
                                   ``rx_data[254] reaches 2 rx_clk3 registers``
``scripts/scan_shift_sim.py``      (whole block, ``make check-scan``) SI nets of chains 16 and 17 swapped:
                                   ``scan_out[16] is fed from scan_in[17], not scan_in[16]``; one SI cut in the
                                   partition netlist: ``4148 scan flops on no chain``
``tb/proofs/run_proofs.sh``        the control mutant ``out_reset_n`` stuck at 1 listed as equivalent:
                                   ``FAIL  chan_core core_reset: fail in 1 s, wanted pass``, and the map proof
                                   with 20 s: ``FAIL  map equal: undecided in 20 s, wanted pass``
=================================  ==========================================================================

Hand-off read-back
------------------

``make handoff`` writes the top's LEF and Liberty, the stand-alone SDC of each level and mode and the scan
description, collects them with the merged GDS, both netlists and both SPEF files in ``build/handoff/``, and reads
every view back from there before it writes ``SHA256SUMS``. On run T4 with the P5 partition every read-back passes.

==========================  ====================================================================================
view                        read back (T4 with P5)
==========================  ====================================================================================
LEF and Liberty, top        outline 354.24 by 356.40 um with the notch from (212.544, 196.56) um free on M1 to
                            M9 and the implant layers, 685 pins equal to the routed database's, and the SS, TT
                            and FF models link in an empty wrapper with the netlist's 683 ports
LEF and Liberty, hbe_chan   189 pins equal to the routed database's, and SS, TT and FF link with 187 ports
SDC, top, func              ``check_setup`` clean, setup -249.4 ps and hold +19.5 ps at SS
SDC, top, shift             ``check_setup`` clean, setup +5,194.9 ps and hold -149.3 ps at SS
SDC, hbe_chan, func         ``check_setup`` clean, setup +34.8 ps and hold +36.2 ps at SS
SDC, hbe_chan, shift        ``check_setup`` clean, setup +5,692.1 ps and hold +13.7 ps at SS
GDS                         top cell ``olearia_hbe``, bounding box equal to the die, no mask layer in the notch
scan description            24 chains of 20,424 flops in all and no lockup latch, and the partition's chains
                            agree with its list
==========================  ====================================================================================

The setup figures equal those of sign-off on T4 and P5, so the written SDC files carry the same budgets as the
project's own. The read-back records slack and does not judge it. Some findings go with the views:

- Nothing of a kit mask layer lies in the notch. The GDS holds two marker layers there, the die box on 235/0 and the
  floorplan's placement blockage on 31/0, which KLayout's DEF reader writes on an unmapped layer of its own. Each
  partition cell carries its FIFO halo blockage on 31/0 as well. Neither is a mask layer of the kit, but chip
  assembly should drop 31/0.
- The kit's technology LEF leaves the OVERLAP layer commented out, so OpenROAD drops the two OVERLAP rectangles
  with warning ODB-0176. The obstructions on every layer carry the same L, and a technology with an OVERLAP layer
  reads the rectangles back exactly.
- ``write_timing_model`` gives VDD and VSS plain input pins without arcs in each Liberty file.
- The SRAM cells are empty in the GDS, because the kit has no GDS of them.
- One SPEF per level serves SS, TT and FF, because the kit has one extraction rule set and sign-off extracts every
  corner with it.
- The SDC read-back reads the kit's SEQ libraries with the ``when`` condition removed from the clock gates'
  CLK to GCLK falling arc, as sign-off's timing does. With the stock libraries, OpenSTA passes no clock through a
  gate whose SE is held at 1, and the partition's shift SDC showed 2,676 unconstrained endpoints.
- Each port budget refers to the register nearest the mean clock arrival at SS, TT and FF together, while sign-off
  picks that register for each corner alone. The partition's shift SDC leaves the registers behind its clock gates
  out of that choice, because the session that writes it reads the stock libraries.
- The top's stitch writes no chain list, so its eight chains are traced from the routed database and compared
  with nothing.

Not read back: the SDC files at TT and FF (``check_setup`` does not depend on the corner), the top's SDC on the
flat netlist of both levels, and the Liberty models against the layout's timing.

The read-back was seen to fail on these bad inputs:

==========================================  ======================================================================
bad input                                   what it printed
==========================================  ======================================================================
raw ``write_abstract_lef`` output           obstructions over the whole die give 31 findings, among them
                                            ``obstruction M9 0 0 354240 356400 reaches outside the outline`` and
                                            ``OVERLAP shapes {} are not the outline``
``hbe_chan_func.sdc`` without ``ch_valid``  ``check_setup is not clean: Warning: There is 1 unconstrained
                                            endpoint.``
1 um2 of M5 in the notch of the GDS         in a ``make handoff`` run, ``layer 50/0 (M5 drawing) has 1.000 um2
                                            outside the L``, then make stops and the hand-off has no
                                            ``SHA256SUMS``
chain 3 listed with 111 flops               ``hbe_chan chain 3: length 110 traced, 111 in the list``
==========================================  ======================================================================
