The gated top (top-r5)
======================

Run top-r5 is the top of release 1.2's RTL (commit 1361bae, 41 clock gates) built by the flow of commit
cf12a06 on the unchanged tile (tile-r1). Its whole sign-off run was given ``--record``.

Clock tree
----------

Built in one call from the column taps and the gated nets, the tree left every gated register about
60 ps after the tiles at SS (skew of tile against spine registers -55 to -71 ps), and placement-level
timing after the tree read -38.5 ps of setup and -73.0 ps of hold. The tree builder balances what lies
behind a gate only when that subtree stands before the tree above it is built. The trees behind the
gates are now built first and the column trees second, and each column tree reaches its gates early by
the subtree's delay.

==========================  ==============  ==============
after the tree stage        one call        gates first
==========================  ==============  ==============
setup, SS                   -38.5 ps        +7.0 ps
hold, FF                    -73.0 ps        +6.3 ps
tile against spine, SS      -71.4 to -55.4  -4.9 to +9.1
tile against spine, FF      -51.2 to -27.6  -9.7 to 0.0
==========================  ==============  ==============

Setup at SS (the eastern filters)
---------------------------------

Between top-r2 and top-r4 the top's setup at SS fell from +60.5 to +11.0 ps, on an object bit of
region 6 from its port register at the west edge to the drive register beside the tile, about 420 um.
The stage checksums of the two builds differ only in the tile's SS view, whose arcs moved by less than
3 ps. Timing-driven global placement of top-r4 ran its step that spreads registers along long late
paths (GPL-9052, 1,456 registers), which top-r2 had not run, and it pulled the state and compare logic
of the eastern filters to about a third of the way from the west edge (mean x 88 to 121 um for region
6, against 208 to 210 um in top-r2), while the per-bit gates stayed near the drive registers. Both the
objects and the compare result then crossed most of the spine. A rerun of top-r4's global placement
without the spreading put the filters back and left placement repair at +3.4 ps instead of -16.3 ps.

The flow now places without the spreading, and anchors each filter's state and configuration registers
half-way from the port registers to the tile, as top-r2 had them. Without the anchors the gated top's
filters drifted west again (region 6 at 138 um), since the gated configuration copies pull them toward
the crossing.

==========================  ========  ========  =============  =============
setup at SS                 top-r2    top-r4    gated, free    top-r5
==========================  ========  ========  =============  =============
placement repair            +19.8     -16.3     -17.9          -11.5
detailed placement          +19.3     -18.4     -20.1          -14.5
routed, own extraction      +48.9     +21.1     n/a            +16.2
sign-off                    +60.5     +11.0     n/a            +34.7
==========================  ========  ========  =============  =============

Port register skew
------------------

Sign-off's port register skew rose from 4.8 ps (top-r2) to 25.8 ps (top-r4), against a limit of
37.0 ps. The registers that it counts are the six scan-chain tails that drive ``scan_out[32..35,42,43]``,
all in column 3; the object and result port registers are held to their own latencies. At the tree
stage of top-r4 the column taps were balanced, and the skew came with routing: the router detoured
the east trunk net (``clock_trunk_east_output``) from a straight 120 um on M6 to 160 um over M4 to M7,
through the spine that the misplaced filters had crowded, and the column-3 registers arrived 22 to 26 ps
after the mean. That is a fault of the tree's routing. The trunk nets now carry a routing rule of double
width and spacing on M5 to M7, and in top-r5 the east trunk is 123 um, 119 um of it on M6. Sign-off's
port register skew is 23.3 ps at SS (limit 37.0 ps). The late register is now a chain tail of the
level-1 merge in column 0 (``a_held[4][4]``, behind its compare gate), 23 ps after the mean, and the
column-3 registers are no longer late.

Hold and the ECO stage
----------------------

The ECO stage now judges hold on the routed DEF as sign-off extracts it (``flow/common/extract.tcl``) and
repairs when it is under 6 ps. Repair still runs on the router's own extraction, so its margin is raised
by the largest difference between the two extractions on the 200 worst hold endpoints of each corner.

::

  sign-off extraction: hold at SS and FF 20.959182739257812 5.5173797607421875
  routed: setup at SS and FF 16.192764282226562 170.12539672851562, hold 21.79638671875 5.8658905029296875, 0 limits broken
  hold margin on the own extraction: 9.53 ps (aim 6 ps, extraction offset 3.53 ps)
  after repair SS: setup 16.192764282226562 hold 23.814605712890625
  after repair FF: setup 170.12539672851562 hold 9.6063232421875

A first ECO run also let the repair sharpen every edge into the tiles, which added 751 buffers and took
setup at SS from +16.2 to +0.4 ps with no limit broken. Routed repair now leaves slew alone unless a
limit is broken, and the run above added 28 hold buffers in three rounds.

Sign-off and the input hold
---------------------------

The whole sign-off run of top-r5 (107 minutes, ``-j 10``, ``--record``) ended ``SIGNOFF PASS srt_top:
29 passed``, with frozen, antenna, rebuilt and faults not applicable and the record written.

==========================  ===========  ===========
figure                      top-1.1      top-r5
==========================  ===========  ===========
setup, SS                   +11.0 ps     +34.7 ps
setup, TT                   +179.0 ps    +132.8 ps
setup, FF                   +237.6 ps    +187.5 ps
hold, SS                    +19.6 ps     +20.2 ps
hold, TT                    +10.7 ps     +8.3 ps
hold, FF                    +5.2 ps      +2.0 ps
top's own power, TT         101.8 mW     71.5 mW
whole design power, TT      190.5 mW     160.3 mW
static drop                 1.45%        1.36%
cell area                   13,901 um2   14,267 um2
placed cells                89,351       91,396
wire                        1.462 m      1.425 m
clock latency, SS           403.7 ps     402.3 ps
port register skew, SS      25.8 ps      23.3 ps
==========================  ===========  ===========

Hold at FF is +2.0 ps, under release 1.1's +5.2 ps, on the object inputs (``obj_r1_data[239]`` to its
port register, with two hold buffers of the ECO stage). The port registers are meant to clock 60 ps
before the mean. In top-r5 they clocked at it: the first tree call, for the trees behind the gates,
took every latency off the pins, and the column trees never built the early clock. The own flat timing
check, whose port budgets count from the mean arrival of both levels together, reads the same path at
-4.1 ps and fails (``make flat_timing``, hold at FF, func and shift). Commit 0bf15fe gives each tree call
only the latencies of its own registers; at the tree stage the port registers then clock about 25 ps
earlier against the spine registers. The layout of that commit has not been signed off here.

Own scripts on top-r5
---------------------

The top's own scripts ran on top-r5's sign-off outputs in two parts, the second once sign-off's
report existed: 10 of 11 pass. The tile's three were not run again, since the tile is unchanged.

=========================  ======  =================================================================
check                      result  figures
=========================  ======  =================================================================
scan_flush_top             pass    every chain, 97 items
known_reset_top            pass    10 items
scan_reset_top             pass    10 items, ``res_data`` zero from the reset on after a scan load
clock_figures_top          pass    SLVT 11.9% (10,909 of 91,396 cells), clk_core 429.7 ps mean at SS,
                                   skew 80.0 ps
flat_timing                FAIL    hold at FF -4.1 ps on ``obj_r1_data[239]`` (func and shift); setup
                                   +31.8 ps (inside a tile); out of the tiles hold +18.3 ps at FF
view_check                 pass    every tile pin within 0.7 ps
config_spread              pass    widest 167.5 ps (0.23 core periods, mask of region 1, SS)
flat_power                 pass    152.4 mW flat, 71.6 mW in the top's cells, 10.09 to 10.11 per tile
flat_ir                    pass    worst 1.62% (VSS, the top's cells at the west edge), tiles at most
                                   1.15% VDD and 1.27% VSS, at 1.25 times the power
=========================  ======  =================================================================

Top-r6: the layout of the committed flow
----------------------------------------

Run top-r6 is the same RTL built by the flow of commit 0bf15fe, whose tree stage gives each tree call
only its own registers' latencies. It was built in the second checkout from top-r5's placed database,
and the clean-checkout CI run of 0bf15fe rebuilt its final DEF byte for byte (and the tile's, as
tile-r1). Its whole sign-off run (``-j 10``, without ``--record``, 97 minutes) ended ``SIGNOFF FAIL srt_top (not
signed off): 29 passed; failed: record``. Every other check passed. The record check compares with
top-r5's record, and the wire length, 1.461 m against 1.425 m, lies 2.6% off, outside its 2%. A
second whole run on the same layout, given ``--record`` (``-j 12``, 94 minutes, commit c36abe0), ended
``SIGNOFF PASS srt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``, with the
same figures, and wrote top-r6's record. Release 1.2 rebuilt this layout (``release.rst``).

==========================  ===========  ===========  ===========
figure                      top-1.1      top-r5       top-r6
==========================  ===========  ===========  ===========
setup, SS                   +11.0 ps     +34.7 ps     +44.0 ps
setup, FF                   +237.6 ps    +187.5 ps    +200.0 ps
hold, SS                    +19.6 ps     +20.2 ps     +21.7 ps
hold, FF                    +5.2 ps      +2.0 ps      +8.0 ps
top's own power, TT         101.8 mW     71.5 mW      75.6 mW
whole design power, TT      190.5 mW     160.3 mW     164.3 mW
SLVT share                  10.3%        11.9%        11.3%
static drop                 1.45%        1.36%        1.45%
port register skew, SS      25.8 ps      23.3 ps      13.8 ps
cell area                   13,901 um2   14,267 um2   14,444 um2
wire                        1.462 m      1.425 m      1.461 m
==========================  ===========  ===========  ===========

The worst hold at FF is now on scan paths between drive registers of region 7 (+8.0 ps), and the
object inputs have passed it. The top's own power rose by 4.1 mW against top-r5, 2.6 mW of it in
repair buffers and 1.0 mW in hold buffers (297 more), and stays under the 85 mW goal.

The top's own scripts on top-r6, run on its sign-off outputs while that run went on: scan_flush_top,
known_reset_top, scan_reset_top, clock_figures_top (SLVT 11.3%, 10,359 of 91,490 cells; clk_core 423.6
ps mean at SS, skew 83.7 ps), flat_timing (48 of 48; hold at FF +8.0 ps, out of the tiles +9.7 ps,
setup +31.8 ps inside a tile), view_check (every pin within 0.7 ps) and config_spread pass. Flat power
and flat drop need sign-off's finished report and were not run on top-r6.
