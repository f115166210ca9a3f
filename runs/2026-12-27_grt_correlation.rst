Global-route estimate against extraction (run T10)
==================================================

The top is judged at global route on ``estimate_parasitics -global_routing``, which prices every guide segment
with the platform's layer RC. In run T10 the SRAM write-data paths met that estimate to -10.4 ps at SS and read
-58.0 ps on the extraction of the routed database (OpenRCX with the kit's ``rcx_patterns.rules``). We timed both
databases of the T10 release build at SS in func mode with the stage scripts' own set-up, ``grt.odb`` on the
global-route estimate and ``route.odb`` on the ECO stage's extraction of it, and took the 200 worst routed setup
paths (one per endpoint, -58.0 to +15.5 ps, all ``core_clk``, 182 of them into SRAM ``wd_in`` pins). The two
databases hold the same cells, places and connections, so the whole difference is parasitics. The scripts are in
``scripts/correlation`` (``run.sh``), and ``layer_rc.py`` writes the fitted table.

Cause
-----

The routes follow their guides. Over the path nets the routed length is 0.7% above the guide length, only 34 of
the 432 nets of 20 um or more run more than 5% over it (at most 16%), and wire moves up a layer rather than down
(M2 2,033 to 1,806 um, M4 4,456 to 4,744 um). Via resistance fits within 5% of the kit's values. Layer
assignment, detours and vias are therefore not the cause.

The loss is capacitance on the long write-data nets. The crossings from the map to the SRAM columns run as dense
bundles, and on the 242 path nets of 50 um or more coupling is 70% of the wire C, 0.205 fF/um on average
against the kit's 0.147 to 0.189 fF/um. Every write-data path crosses four to eight such nets, so the errors add
up. On the worst path the estimate is 45.5 ps fast in the data, 44 ps of it on six long nets (``net10349``: 165 um,
28.2 fF estimated, 36.4 fF extracted, -17.6 ps). Clock nets go the other way, because they have few neighbours
and the trunk has its own spacing rule: the kit puts them 22% high, and on the worst path the estimate delays the
capture clock by 20.4 ps and the launch clock by 8.3 ps, another 12 ps of optimism.

Fix
---

The global step of the top's route stage now sources ``flow/olearia_hbe/layer_rc.tcl``, a least-squares fit of
extracted R and C against routed length per layer and vias per cut (no offset). R is fitted to all 17,318 signal
nets of 5 um or more (1.2 ohm rms a net), C to the 561 nets on the 200 paths (1.42 fF rms), because a fit to every
net gives the design's average coupling and only reached -35.5 ps. Fitted on random halves of the path nets, the C
fit predicts the other half's total to 0.2% on average and 2.3% at worst.

=====  =================  ===================  ===================
layer  R kit / fitted     C kit (fF/um)        C fitted (fF/um)
       (ohm/um)
=====  =================  ===================  ===================
M2     46.2 / 29.7        0.185                0.167
M3     36.3 / 31.3        0.154                0.196
M4     20.3 / 18.0        0.189                0.178
M5     19.3 / 19.0        0.172                0.210
M6     11.9 / 11.9        0.176                0.201
M7     12.5 / 12.5        0.147                0.217
=====  =================  ===================  ===================

Before and after, on T10's own global routes (SS, func, the same 200 paths):

=========================================  ==============  ==============  ==============
figure                                     kit RC          fitted RC       extraction
=========================================  ==============  ==============  ==============
design WNS                                 -10.4 ps        -48.0 ps        -58.0 ps
design TNS                                 -107.0 ps       -1,969.5 ps     -1,945.3 ps
worst routed path (``u_map_ram7`` wd_in)   +1.4 ps         -22.7 ps        -58.0 ps
slack error, worst 10 paths, mean          +45.4 ps        +15.5 ps
slack error, 200 paths, mean (spread)      +39.9 (15.9)    +10.4 (16.5)
paths within 10 ps                         11 of 200       57 of 200
wire C of the 755 path nets                -14.4%          -0.7%           5,834 fF
=========================================  ==============  ==============  ==============

A positive error is an optimistic estimate. The bias is gone, and the design's WNS and TNS land within 10 ps of
extraction, but single paths still miss by up to 40 ps either way. The C of the long path nets scatters by 12%
with the number of neighbours in the bundle, which a layer table cannot express, and the clock nets are now 55%
high (about +8 ps of skew error on the SRAM paths). The target of about 10 ps is therefore met on WNS and TNS and
on 4 of the 10 worst paths, not path by path. The next step would be at the route, a double-spacing rule on the
long crossings from the map to the SRAM columns, which has not been tried.

Not checked
-----------

Only SS in func mode was timed. FF, hold, shift mode and slew were not compared. The fit is a calibration on
T10's own routes, checked on the same paths, so a new floorplan or channel assignment needs a new fit. The
re-estimate used T10's global routes as they stand, with no stage run again. Clock nets were compared in total
only, and the partition was not looked at.
