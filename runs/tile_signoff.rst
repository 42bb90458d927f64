Tile sign-off
=============

Run tile-r1 (commit 8702496) takes the placed tile through the clock tree, routing, an ECO stage and
GDS, and the whole sign-off run on it ends in ``SIGNOFF PASS srt_tile``, all 27 checks passing. It took
1,540 s with four cores. The flow from the netlist to GDS takes about two minutes.

Two changes came before the run. Sign-off's electrical check wants a buffer or pad at every port that
switches, so the repair stage now puts a BUFx2 on each of the 566 ports (placed worst slack +46.4 ps to
+45.5 ps). The hand-off views are now written from the routed database with extracted wires, one
corner per session, from the constraints without ``set_driving_cell``.

==============================  ===========  ===============
figure                          measured     limit
==============================  ===========  ===============
setup, func SS                  +31.8 ps     0
setup, func TT / FF             +232.5 /     0
                                +333.5 ps
hold, func FF (worst corner)    +9.6 ps      0
setup, shift SS                 +6,823 ps    0
clock insertion at SS           174 ps
clock skew                      7.4 ps
port register skew              4.3 ps       37 ps
clock pin slew at TT            27.3 ps      60 ps
IR drop, VSS / VDD              0.46% /      0.6%
                                0.38%
power on the workload, TT       11.09 mW
router and deck DRC             0 / 0        0
cells (no fill, no taps)        23,287
utilization                     66.5%
wire length                     181,301 um
==============================  ===========  ===============

The deck also reports 18,672 markers in the rule classes that stock ASAP7 blocks break, which sign-off
counts apart (``drc_stock_markers``) and does not judge. It checks 36 of the die's 66 windows in a run.
A second draw of windows (``--seed 2``) was also clean. The worst hold endpoint is an internal scan
path. Hold was repaired to a 12 ps margin so that about 10 ps remains for the top's flat timing, where
the closing notes report hold inside a block 4 to 6 ps worse than alone. The ECO stage found nothing to
repair. Picture: ``srt_tile_routed.png``.
