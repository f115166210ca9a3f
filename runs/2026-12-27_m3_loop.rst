M3's merge loop: trials T16a, T16c and T17
==========================================

Run T14 reached global route with setup +1.3 ps at SS, limited by M3's one-cycle merge loop
(``u_map/m3_repeat[0]`` to ``u_map/run_cell[118]``). These trials looked for its cause. All three start from
T14's commit (58aa5ea) and the partition of P5, on 3 threads (T16a, T16c) or 6 threads (T17), and stop at global
route. None was routed, and none is in release 1.1.

The path
--------

We read the path on T14's global-route database (placement parasitics, propagated clocks). It has 22 cells from
the select register to ``run_cell``:

- the select's fanout, an inverter and two buffers (67 ps),
- the base mux, the carry-out of field 0's 24-bit add and the overflow compare into ``applied`` (12 cells, 441 ps),
- the tree of ``applied`` to the 127 freeze selects (two buffers, 49 ps),
- per bit an AND3, a buffer, an XNOR and two AO22, where synthesis folded the freeze select into the count's
  increment ahead of the enable (5 cells, 183 ps).

The data takes 791 ps from the clock pin. The cells run from y = 6 um to y = 182 um, because the datapath is laid
along the west SRAM column in bit order (field 0 at y 1 to 38 um, the count at y 151 to 184 um), so the compare
gathers over the whole column and ``applied`` goes back over all of it. The launch register's clock arrives 98 ps
after the capture register's (582.9 ps against 484.8 ps with reconvergence), which costs about as much as the wire.

Placement compaction (T16a, T16c)
---------------------------------

After global placement, the loop's cells (the fan-in cone of ``run_cell`` without ``m3_cell``, 1,805 cells) were
moved in their bit order into a box west of the first SRAM column and held there while the rest was placed again
around them (T16a: 22 by 40 um at y 65 to 105 um; T16c: 15 by 80 um at y 45 to 125 um). A fence region in global
placement was tried first and is not usable here: for an 840 um2 region, global placement counted 22,324 um2 of
fixed instances (about the eight SRAMs' area, none inside the region) and diverged (GPL-0305).

=============================  ============  ============  ============
global route, before repair    T14           T16a          T16c
=============================  ============  ============  ============
setup WNS at SS                -32.4 ps      -49.9 ps      -33.6 ps
setup TNS at SS                -1,668 ps     -2,853 ps     -1,071 ps
worst endpoint                 update_count  run_cell[94]  run_cell[93]
=============================  ============  ============  ============

The loop got worse in T16a and no better in T16c. Its gather and spread became short, but each ``m3_cell`` bit,
loaded by the M2 mux beside the SRAM pins, now reaches the box over up to 100 um of wire, and the box's registers
still see the same skew against the channel's registers. Both trials were stopped in their global-route repair.

Adder on both sources (T17)
---------------------------

T17 changes the RTL (``runs/patches/T17_m3_loop.patch``, not applied). The cell adder runs on ``run_cell`` and on
``m3_cell`` and the repeat select picks a result, so the select and its fanout follow the adds. The overflow flag
is formed beside the adds, from each field's upper 10 bits being all ones and its lower 14-bit add carrying out.

It had what the earlier change after the freeze had: a reader with no part in it (verdict: accept with changes,
for comment wording, which the patch takes in, and for a design-review row and the README, which would come with
the change if it lands), the map proof against the frozen RTL
(``map:equal`` passed in 364 s, with a new lemma that the four select copies agree while M3 is valid), a
combinational check of the new adder against the frozen one (passed, and it failed on the two bad inputs, the
count's overflow term and the last field's taken out), the top bench (21 of 21), coverage (790 of 794 lines and
343 of 345 branches) and mutants (passed, the same two survivors 91 and 99).

=============================  ============  ============
figure                         T14           T17
=============================  ============  ============
synthesized area               28,002.7 um2  28,065.5 um2
after the tree and repair      +9.5 ps       +10.5 ps
global route, before repair    -32.4 ps      -45.4 ps
global route                   +1.3 ps       +1.2 ps
overflow                       0             0
cells at global route          58,662        59,530
cell area at global route      8,031.3 um2   8,128.8 um2
=============================  ============  ============

The endpoint classes, from a second global route of each saved database with the same settings (so about 1 ps
from the stage's own figures):

=============================  ============  ============
worst setup at SS              T14           T17
=============================  ============  ============
``run_cell`` (the loop)        +1.8 ps       +7.7 ps
``update_count``               +7.2 ps       +30.8 ps
``set_count`` (baseline out)   +7.4 ps       +0.8 ps
``bl_data``                    +3.2 ps       +26.8 ps
pending data                   +24.7 ps      +6.2 ps
``m4_data``                    +144.4 ps     +4.5 ps
=============================  ============  ============

The loop gained 6 ps and the update counter 24 ps, but the design as a whole did not: the baseline output
counter, the pending data and M4's data took the freed margin, and the total stayed at about +1 ps. The bar for
routing a trial was its global-route setup corrected by T15's measured error (25.8 ps), plus 5 ps, so +30.8 ps.
T17 is far from it and was not routed. Because T15 met setup and hold after its ECO, release 1.1 is the T14 design
and this change stays out of it.

What limits the loop now is mostly clock skew within the datapath column. In T17 (placement parasitics) the worst
loop path launches from ``m3_means[25]`` with its clock at 568.0 ps and captures at ``run_cell[31]`` at 431.6 ps. Skew within one loop
cannot be traded by useful skew, so a next attempt would balance the map's datapath registers in the tree.

Baseline output registers
-------------------------

At T14's global route, ``u_baseline_out.bl_data[126]`` (+4.2 ps) is not an output budget. It is the aligner's
``set_valid`` (the lanes' tag compare behind the read mux of their buffers) reaching 265 enables across the notch
edge through three buffers of fanout 33, 42 and 28 (270 ps of the path). It was read and left as it is.
