Releases
========

Release 1.2
-----------

Release 1.2 gates the clocks of the top's spine registers: 41 clock gates on 11,256 of the top's
17,544 flip-flops, with absent lists masked at the merge inputs (RTL freeze 1361bae), and a flow that
places each gate at the centre of its registers, builds the gated trees before the column trees,
stitches the chains by clock net and aims the ECO stage's hold at sign-off's extraction (cf12a06,
0bf15fe). The tile is unchanged. The top's record was renewed from top-r6, the layout of the committed
flow, by a whole sign-off run with ``--record`` (commit c36abe0, ``top_gated.rst``). The release run
then rebuilt both levels from a clean checkout in one command and signed each off with ``--release``:
``SIGNOFF PASS`` at both levels, and all 12 own scripts pass. The tile's DEF is byte for byte that of
tile-r1, the top's that of top-r6.

Run
~~~

A clean checkout of commit c36abe0, with ``build/`` a link to a new, empty folder and an empty
``HOME``, ran ``make signoff SIGNOFF_FLAGS=--release`` as one command from 23:07 to 03:35 UTC: 4 hours
28 minutes of wall time, exit status 0. No other run used the 15 cores meanwhile. The step times are
read from the time stamps of each step's first and last files.

=========================================  =========  ==========================================
step                                       wall time  result
=========================================  =========  ==========================================
tile, synthesis to GDS and views           3 min      final DEF as tile-r1 (sha256 aacb9549e8bb)
tile whole sign-off, ``--release -j 11``   15 min     SIGNOFF PASS srt_tile: 28 passed
top, synthesis to GDS                      26 min     final DEF as top-r6 (sha256 bb7f259238da)
top whole sign-off, ``--release -j 11``    104 min    SIGNOFF PASS srt_top: 30 passed
``make own_signoff``                       117 min    12 of 12 pass
``make handoff``                           4 min      every view written
=========================================  =========  ==========================================

::

    SIGNOFF PASS srt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own_signoff: 12 passed, 0 failed

The top's sign-off judged the goal ``top_own_power_mw`` at 75.602 mW (at most 85 mW), and its 16
recorded figures equal top-r6's record. The own scripts took longest in flat timing (58 minutes) and
flat power (27 minutes). ``runs/srt_top_flat_ir.txt`` was written afterwards in
the same checkout by ``make flat_ir_report`` from the run's results.

Figures
~~~~~~~

===============================  ================================  ==========================
figure                           release 1.2                       release 1.1
===============================  ================================  ==========================
tile setup SS / hold FF          +31.8 / +9.6 ps                   +31.8 / +9.6 ps
top setup SS / TT / FF           +44.0 / +161.3 / +200.0 ps        +11.0 / +179.0 / +237.6 ps
top hold SS / TT / FF            +21.7 / +11.8 / +8.0 ps           +19.6 / +10.7 / +5.2 ps
top shift setup SS               +388.8 ps                         +368.5 ps
top's own power, TT              75.6 mW (goal at most 85 mW)      101.8 mW
clock / sequential / other       10.8 / 21.5 / 43.3 mW             16.2 / 38.9 / 46.7 mW
power, workload, TT              11.09 / 164.3 mW                  11.09 / 190.5 mW
tile IR drop                     0.46% of 0.6%                     0.46%
top IR drop, sign-off            1.45% of 1.8%                     1.45%
placed cells                     23,287 / 91,490                   23,287 / 89,351
cell area of the top             14,444 um2                        13,901 um2
wire length                      181,301 / 1,461,488 um            181,301 / 1,461,880 um
clock skew / port register skew  78.8 / 13.8 ps at SS              101.4 / 25.8 ps at SS
clock slew at registers, TT      23.7 ps                           25.9 ps
top mutants                      28 of 30, 20 of 20                29 of 30, 19 of 20
DRC beyond the stock rules       0 / 0; 236 of 1,176 top windows   0 / 0
record                           16 of 16 within 2%                17 of 17 within 2%
SLVT share of the top            11.3% (10,359 of 91,490 cells)    10.3%
flat timing, worst setup / hold  +31.8 / +8.0 ps, 48 of 48 items   +11.0 / +5.2 ps
flat timing across the boundary  +9.7 ps hold at FF, out of tiles  +5.7 ps hold at FF
view check                       12 of 12, within 0.7 ps           12 of 12, within 0.6 ps
flat power, top's cells          156.4 mW, 75.6 mW                 182.6 mW, 101.8 mW
flat drop, worst                 1.83% (VSS, top's cells)          1.81% (VSS, top's cells)
configuration spread             169.9 ps (0.23 periods)           196.3 ps (0.26 periods)
scan shift, every chain          4 tile, 45 top chains             4 tile, 45 top chains
scan load, then reset            res_data zero, 10 items           not run (no such check)
===============================  ================================  ==========================

The gates took 26.2 mW off the top's own power, 17.4 mW of it in flip-flops and 5.5 mW in the clock
tree (``power.rst``, ``srt_top_power_split.txt``), and the top's margins rose at SS setup and FF hold.
The flat drop did not fall with the power: its worst point, VSS under a hold buffer at the west edge
where the object pins enter, reads 1.83% against 1.81%, while the top's VDD fell from 1.23% to 0.86%.
Top-r5 read 1.62% at the same edge.

Rebuild on a machine without SciPy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean checkout of commit 32e9b40, on a machine that had no ``python3-scipy``, with ``build/`` a
link to a new, empty folder and an empty ``HOME``, ran ``make signoff`` without flags as one command
from 21:16 to 00:47 UTC: 3 hours 31 minutes of wall time, exit status 0. A clean-checkout ``make
check`` of the same commit shared the cores from 21:17 to 22:00. Step times are read from the time
stamps of each step's files.

=========================================  =========  ==========================================
step                                       wall time  result
=========================================  =========  ==========================================
tile, synthesis to GDS and views           4 min      final DEF sha256 aacb9549e8bb
tile whole sign-off, ``-j 11``             18 min     SIGNOFF PASS srt_tile: 28 passed
top, synthesis to GDS                      24 min     final DEF sha256 bb7f259238da
top whole sign-off, ``-j 11``              81 min     SIGNOFF PASS srt_top: 30 passed
``make own_signoff``                       80 min     12 of 12 pass
``make handoff``                           3 min      every view written
=========================================  =========  ==========================================

::

    SIGNOFF PASS srt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    installing Debian's python3-scipy, log build/logs/scipy.log
    own_signoff: 12 passed, 0 failed

Both final DEFs are byte for byte those of the release run, and sign-off's figures equal it: tile
setup +31.8 ps and hold +9.6 ps, top setup +44.0 ps and hold +8.0 ps, 164.33 mW, the top's own
75.602 mW. ``make flat_ir`` installed SciPy in 14 seconds and its 25 items are those of
``runs/srt_top_flat_ir.txt``, from the same power table (sha256 0b0e350c6777).

What went unchecked
~~~~~~~~~~~~~~~~~~~

- Sign-off's DRC read 236 of the top's 1,176 windows. No second draw ran on the gated layout.
- No check reads the hand-off's Liberty and LEF of the top, its SPEF files or its written SDC.
- Both power figures leave out glitch power, and flat power averages the whole workload run.
- One mutant of the gated top survives, the clock of region 1's capture gate inverted, which no
  simulation without delays can show (``doc/verification.rst``).

Release 1.1
-----------

Release 1.1 differs from release 1.0 in how the tile's Liberty views are written: from sign-off's
extraction of the final DEF instead of the layout tool's own (1bea4a4), which made the views agree
with flat timing. The top, which is placed and repaired on those views, was rebuilt on them (run
top-r4), and its ECO stage now restores hold to the routing's margin (a992355). The release run
rebuilt both levels from a clean checkout with an empty ``build/`` and signed each off with
``--release``: ``SIGNOFF PASS`` at both levels, and every own script passes. The tile's DEF is byte
for byte that of tile-r1, the top's that of top-r4.

Run
~~~

The checkout was cloned at commit a992355 into a new, empty ``build/`` at 07:03 UTC, and ran
``make signoff_tile SIGNOFF_FLAGS=--release`` and then ``make top_final``. The top's recorded figures
were written meanwhile from the same layout in another checkout (top-r4, ``--only placement,slack,
power,routing --record``) and committed as 5d5a40f, which changes only ``runs/signoff.csv``. The
release checkout was moved to 5d5a40f before the top's sign-off began, and ran ``make signoff_top
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10``, which found the tile's results current and built nothing.
``make own_signoff`` started five minutes into the top's sign-off, once that had written the netlist
and parasitics that the own scripts read. Its flat power script then failed, since it compares its
figures with sign-off's report, which did not yet exist. ``make own_signoff`` was run again, whole,
after the top's sign-off had ended, and ``make handoff`` beside it.

=========================================  ==========  =========  ==============================
step                                       commit      wall time  result
=========================================  ==========  =========  ==============================
tile, synthesis to GDS and views           a992355     3 min      final DEF as tile-r1
tile whole sign-off, ``--release``         a992355     17 min     SIGNOFF PASS srt_tile: 28 passed
top, synthesis to GDS                      a992355     31 min     final DEF as top-r4
top whole sign-off, ``--release -j 10``    5d5a40f     98 min     SIGNOFF PASS srt_top: 30 passed
``make own_signoff``, first                5d5a40f     102 min    10 of 11, flat power without
                                                                  sign-off's report
``make own_signoff``, again                5d5a40f     75 min     11 of 11 pass
``make handoff``                           5d5a40f     4 min      every view written
second DRC draw, ``--seed 2``              a992355     89 min     0 beyond the stock rules
=========================================  ==========  =========  ==============================

From the empty ``build/`` to the end of the top's sign-off the levels took 2 hours 31 minutes of wall
time, with the first own scripts and the second DRC draw sharing the 15 cores. The second DRC draw ran
in the other checkout on the GDS of top-r4, which has the same DEF as top-1.1 and whose GDS ``strmcmp``
found equal to the release's (the files differ only in their time stamps).

::

    SIGNOFF PASS srt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
~~~~~~~

================================  ==========================  ==========================
figure                            release 1.1                 release 1.0 (top-r2)
================================  ==========================  ==========================
tile setup SS / hold FF           +31.8 / +9.6 ps             +31.8 / +9.6 ps
top setup SS / TT / FF            +11.0 / +179.0 / +237.6 ps  +60.5 / +180.1 / +225.3 ps
top hold SS / TT / FF             +19.6 / +10.7 / +5.2 ps     +19.9 / +10.2 / +5.3 ps
top shift setup SS                +368.5 ps                   +414.3 ps
tile IR drop                      0.46% of 0.6%               0.46%
top IR drop, sign-off             1.45% of 1.8%               1.54%
power, workload, TT               11.09 / 190.5 mW            11.09 / 188.1 mW
placed cells                      23,287 / 89,351             23,287 / 88,375
cell area of the top              13,901 um2                  13,642 um2
wire length                       181,301 / 1,461,880 um      181,301 / 1,396,536 um
clock skew / port register skew   101.4 / 25.8 ps at SS       85.7 / 4.8 ps
DRC beyond the stock rules        0 / 0                       0 / 0
record                            17 of 17 within 2%          17 of 17 within 2%
flat timing, worst setup / hold   +11.0 / +5.2 ps             +31.8 / +5.3 ps
flat timing across the boundary   +5.7 ps hold at FF          +11.9 ps
view check                        12 of 12, within 0.6 ps     fails, up to +5.7 ps
flat power                        182.6 mW                    180.1 mW
flat drop, worst                  1.81% (VSS, top's cells)    1.90%
configuration spread              196.3 ps (0.26 periods)     161.7 ps (0.22 periods)
scan shift, every chain           4 tile, 45 top chains       the same
================================  ==========================  ==========================

Top-r4's setup and hold
~~~~~~~~~~~~~~~~~~~~~~~

The views from sign-off's extraction give the tile's outputs less delay than the earlier ones, and
the top's timing-driven placement came out differently on them: 2.7% more wire at global placement,
and -16.3 ps of setup after placement repair against +19.8 ps for top-r2. The worst setup path at
sign-off is now ``g_region[6].u_input_port.port_data[223]`` to ``g_region[6].u_filter.drive_data[223]``,
a wire of about 400 um from the west edge to the easternmost tile column, +11.0 ps. Routing left
hold at +3.5 ps at FF on the layout tool's extraction, on a scan shift path, under the 5 ps margin that
it repairs to on global-route wires. The ECO stage, which had repaired only misses, now repairs when
hold is under that margin and aims for 6 ps (a992355). Its three rounds brought hold to +6.6 ps on the layout tool's
extraction and took setup from +21.1 to +1.3 ps on it. They added 1,079 cells: 6 hold buffers, and
743 slew buffers and 330 wire repeaters for the limits that the first round's new routes broke.
Sign-off, on its own extraction, reads +11.0 ps of setup and +5.2 ps of hold.

The worst hold at FF, +5.247 ps against top-r2's +5.268 ps, is now the scan input of
``g_region[5].u_filter.drive_data[0]``, whose chain neighbour ``g_region[3].u_filter.drive_data[255]``
is clocked from the west tap and it from the east tap, 53 ps later. It is the only endpoint under
+6.4 ps at sign-off, and the layout tool's extraction reads it above +6.6 ps. That is 0.02 ps less than
top-r2's, so the hold of release 1.0 was not kept; the ECO stage's aim would have to allow for the
difference between the two extractions to keep it.

View check
~~~~~~~~~~

``make view_check`` compares, for each of the 4,520 tile pins, the worst slack through the pin with the
tile's views and flat with every tile instance's own parasitics. With views from sign-off's extraction
every pin agrees within 0.6 ps:

===========  ==========  ==============================================
corner       direction   worst, view minus flat
===========  ==========  ==============================================
SS setup     into        +0.3 ps, ``g_region[7].u_tile/in_data[125]``
SS setup     out of      -0.2 ps, ``g_region[2].u_tile/out_data[176]``
SS setup     scan        +0.3 ps, ``g_region[6].u_tile/scan_in[3]``
FF hold      into        -0.1 ps, ``g_region[7].u_tile/in_data[75]``
FF hold      out of      +0.6 ps, ``g_region[3].u_tile/out_data[94]``
FF hold      scan        +0.2 ps, ``g_region[0].u_tile/scan_out[1]``
===========  ==========  ==============================================

The views keep the 5% derates on the check arcs, as in release 1.0 (below).

Flat drop and power
~~~~~~~~~~~~~~~~~~~

``make flat_power`` simulated both final netlists together under the top bench's workload and timed
every cell's power at TT: 182.6 mW, of which 101.8 mW in the top's cells and 10.09 to 10.11 mW in each
tile, with the simulation's activity on 100% of 282,047 driver pins. ``make flat_ir`` solved both supply
networks in one piece at 1.25 times that power (``runs/srt_top_flat_ir.txt`` until release 1.2). Every instance and rail
is under 3%:

==================  ==============  ==============  ==============  ==============
cells               VDD, flat       VDD, additive   VSS, flat       VSS, additive
==================  ==============  ==============  ==============  ==============
top's own           1.23%           1.23%           1.81%           1.81%
g_region[0]         1.19%           2.21%           1.30%           0.83%
g_region[1]         1.19%           2.22%           1.29%           0.82%
g_region[2]         1.25%           2.01%           0.97%           1.36%
g_region[3]         1.23%           2.02%           0.92%           1.34%
g_region[4]         1.14%           1.24%           0.99%           1.69%
g_region[5]         1.14%           1.25%           0.98%           1.67%
g_region[6]         1.24%           1.03%           0.99%           1.61%
g_region[7]         1.24%           1.04%           0.98%           1.58%
==================  ==============  ==============  ==============  ==============

The additive figure is sign-off's drop at a tile's supply pins plus the tile's own, times 1.25. Its
trend from west to east is that of release 1.0 and has the same cause, the lumped tile current in
sign-off's top run (below). The worst point is again VSS at the west edge, and the study of the same
inputs (``runs/srt_top_flat_ir_study.txt``, release 1.1) repeats release 1.0's findings: VSS column 1
feeds 94 mA against 41 mA at column 9, and the M8 share of two VSS straps in three is the best of the
three tried (one in two gives 2.10% at the worst point, one in three 2.62%).

Own scripts
~~~~~~~~~~~

``make own_signoff`` (second run): scan flush (tile 9 items, top 97), four-state reset (6, 10), clock
figures (10, 30; SLVT share 10.8% and 10.3%), flat timing (48), flat power (33), flat drop (25), view
check (12) and configuration spread (32; widest 196.3 ps at SS, 0.26 core periods, 104.3 ps at FF)
pass: ``own_signoff: 11 passed, 0 failed``. The flat power script splits the tiles over its sessions by
the load, so its item count differs from the first run's 35 by two session items; its figures are the
same. ``make handoff`` wrote every view of both levels, the top's Liberty from the same extraction as
the tile's.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The first ``make own_signoff`` started before the top's sign-off had ended, and its flat power
  script failed for want of sign-off's report. The second, whole, passed.
- ``make signoff`` did not run as one command. Its parts ran in one checkout in order, with the
  record committed between the top's layout and its sign-off, as above.
- ``make own_faults_tile`` and ``make own_faults_top`` ran again on release 1.1's build, beside the
  clean-checkout CI check, and caught 5 of 5 (7 min) and 10 of 10 (46 min) damaged inputs, among them a
  view arc cut short (view check, +20.7 ps) and a tile's currents times 20 (flat drop, 16.49%).
- Sign-off's DRC read 348 of the top's 1,176 windows over the two draws; the rest were not checked.
- Flat power has no glitch power and averages the whole workload run; the flat drop is static, with
  ideal feed points and no package.
- The top's setup margin fell from +60.5 to +11.0 ps and its hold from +5.268 to +5.247 ps against
  release 1.0.

Release 1.0
-----------

The release run rebuilt both levels from a clean checkout with an empty ``build/`` and signed each off
with ``--release``, so that no item could stay open and every recorded figure was compared with
``runs/signoff.csv``. Both levels give ``SIGNOFF PASS``. The DEFs of both levels are byte for byte
those of runs tile-r1 and top-r2, and every sign-off figure equals theirs. Of the own scripts, all pass
except ``view_check``, which finds the tile's views optimistic on output pins by up to 5.7 ps.
By the release's own rule the design is therefore not signed off in full, and the release ships
from this routed database.

Run
~~~

The checkout was cloned and ``build/`` emptied at commit e21a200. The first part built the tile from
synthesis to GDS and its views and signed it off (``SIGNOFF PASS srt_tile``, 1,509 s). The top had been
placed on views written without derates. Those views proved optimistic against flat timing, so the
top's sign-off was stopped after ten minutes and the views' constraints restored (a99673a). The run
then resumed in the same checkout with ``make signoff_top SIGNOFF_FLAGS=--release``: the tile's views
were written again and the tile signed off again, and the top was built from its floorplan and signed
off. The own scripts (``make own_signoff``), ``make own_faults_tile``, ``make own_faults_top`` and
``make handoff`` ran on those results at 6feae28 to 5dc01a5, which change only ``checks/``,
``Makefile`` targets outside sign-off, the pin order script and records. ``make own_signoff`` began
at 6feae28 and the checkout moved to 5dc01a5 while it ran, which changed only the flat power
session's coverage line and the damaged-input list. ``make own_signoff`` and ``make handoff`` started
while the top's sign-off was in its last timing audits, once it had written the netlist and the
parasitics that they read.

=========================================  ==========  =========  ==============================
step                                       commit      wall time  result
=========================================  ==========  =========  ==============================
tile, synthesis to GDS and views           e21a200     3 min      final DEF as tile-r1
tile whole sign-off, ``--release``         e21a200     25 min     SIGNOFF PASS
tile views again, whole sign-off           a99673a     15 min     SIGNOFF PASS srt_tile: 28 passed
top, floorplan to GDS                      a99673a     17 min     final DEF as top-r2
top whole sign-off, ``--release -j 10``    a99673a     115 min    SIGNOFF PASS srt_top: 30 passed
``make own_signoff``                       6feae28     97 min     10 of 11 pass, view_check fails
``make own_faults_tile``                   5dc01a5     5 min      5 of 5 caught
``make own_faults_top``                    5dc01a5     50 min     10 of 10 caught
``make handoff``                           6feae28     2 min      every view written
``make tile_pins``                         49c74e1     10 s       566 pins, every region traced
second DRC draw, ``--seed 2``              a99673a     106 min    0 beyond the stock rules
=========================================  ==========  =========  ==============================

From the empty ``build/`` to the end of the top's sign-off the levels took 3 hours 30 minutes of wall
time, of which the first hour went to the first part, whose tile sign-off was redone and whose top
sign-off was stopped. Other runs shared the 15 cores throughout.

::

    SIGNOFF PASS srt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
~~~~~~~

================================  ==========================  ==========================
figure                            release run                 tile-r1, top-r2
================================  ==========================  ==========================
tile setup SS / hold FF           +31.8 / +9.6 ps             +31.8 / +9.6 ps
top setup SS / TT / FF            +60.5 / +180.1 / +225.3 ps  +60.5 / +180.1 / +225.3 ps
top hold SS / TT / FF             +19.9 / +10.2 / +5.3 ps     +19.9 / +10.2 / +5.3 ps
top shift setup SS                +414.3 ps                   +414.3 ps
tile IR drop                      0.46% of 0.6%               0.46%
top IR drop, sign-off             1.54% of 1.8%               1.54%
power, workload, TT               11.09 / 188.1 mW            11.09 / 188.1 mW
placed cells                      23,287 / 88,375             23,287 / 88,375
wire length                       181,301 / 1,396,536 um      the same
DRC beyond the stock rules        0 / 0                       0 / 0
record                            17 of 17 within 2%          written by top-r2
flat timing, worst setup / hold   +31.8 / +5.3 ps             +31.8 / +5.3 ps
flat timing across the boundary   +11.9 ps hold at FF         +11.9 ps
scan shift, every chain           4 tile, 45 top chains       the same
================================  ==========================  ==========================

``make own_signoff``: scan flush (tile 9 items, top 97), four-state reset (6, 10), clock figures
(10, 30; SLVT share 10.8% and 12.0%), flat timing (48), flat power (35), flat drop (25) and
configuration spread (32; widest 161.7 ps at SS, 0.22 core periods, 93.4 ps at FF) pass, and the
view check fails (below). Every own script fails on its damaged input: ``make own_faults_tile``
caught 5 of 5 and ``make own_faults_top`` 10 of 10, among them the cut toggle counts (flat power),
the vias into ``g_region[3]`` cut and ``g_region[5]``'s currents times 20 (flat drop, 16.48%), and a
view arc cut 20 ps short (view check, +19.5 ps).

The top's worst hold, +5.3 ps at FF, is the scan input of
``u_merge_tree.g_level1[0].u_merge.merged_data[276]`` from its neighbour in the chain. The routing
stage repairs hold to a margin of 5 ps on its own extraction, and the ECO stage repairs only what
misses, so a short flop-to-flop path ends close to that margin.

Flat drop and power
~~~~~~~~~~~~~~~~~~~

``make flat_power`` simulated the top's and the tile's final netlists together under the top bench's
workload test (1,165 ns, the bench passing) and timed every cell's power at TT with each instance's own
parasitics: 180.1 mW, of which 99.3 mW in the top's cells and 10.09 to 10.11 mW in each tile, with the
simulation's activity on 100% of 281,071 driver pins. Sign-off counts each tile at the 11.09 mW of the
tile bench, which keeps the tile busy all the time, and so reaches 188.1 mW.

``make flat_ir`` then solved both supply networks in one piece from the bump feed points through the
top's M9, M8 and M7 to every tile's M6 straps, M5 and rails, with every cell of both levels drawing
1.25 times its power. Every instance and rail is under 3% (``runs/srt_top_flat_ir.txt``).

==================  ==============  ==============  ==============  ==============
cells               VDD, flat       VDD, additive   VSS, flat       VSS, additive
==================  ==============  ==============  ==============  ==============
top's own           1.16%           1.19%           1.90%           1.93%
g_region[0]         1.17%           2.19%           1.32%           0.83%
g_region[1]         1.16%           2.21%           1.32%           0.82%
g_region[2]         1.33%           2.05%           0.95%           1.37%
g_region[3]         1.22%           2.01%           0.92%           1.34%
g_region[4]         1.21%           1.25%           1.00%           1.70%
g_region[5]         1.15%           1.26%           0.98%           1.67%
g_region[6]         1.22%           1.03%           0.98%           1.60%
g_region[7]         1.23%           1.04%           0.97%           1.58%
==================  ==============  ==============  ==============  ==============

The additive figure is the earlier method: the top's sign-off drop at a tile's supply pins plus the
tile's own sign-off drop, times 1.25 (for the top's own cells, the top's sign-off drop times 1.25).

The additive figures fell from west to east on VDD and rose on VSS because sign-off's top run draws
each tile's whole power at one node near its centre, and the tile centres (x = 66.1, 184.0, 302.0 and
419.9 um) lie 48, 34, 16 and 2 um from the nearest VDD bump column and 2, 16, 34 and 48 um from the
nearest VSS column. The flat network drawn the same way repeats that ranking (VDD 2.48% to 1.43%, VSS
1.11% to 1.81% at 1.0 times the power). Drawn where the cells sit, a tile's current enters the top's M7
along its whole 108 um, which always spans a column of each net, and the trend is gone. That is an
artifact of the lumped model, not a fault of the grid.

The real difference between the rails is at the die's edges. The first bump column (VDD) lies 17.9 um
from the west edge and the last (VSS) 17.9 um from the east edge, so the west end is about 60 um of M8
from the nearest VSS strap, and the west end also draws the most current. VSS column 1 delivers
93 mA, more than twice column 9's 39 mA, while the VDD columns deliver 59 to 69 mA. The die's worst
point is VSS at the west edge, 1.90%, of which 0.98 points on M8. The M8 share of two VSS straps in
three is the right one: one in two gives 2.22% there and one in three 2.84%
(``runs/srt_top_flat_ir_study.txt``). A VSS column nearer the west edge, a change of the bump phase,
would lower it. The grid is not changed.

View check
~~~~~~~~~~

``make view_check`` times the routed top twice, with the tile's Liberty view of the corner and flat
with every tile instance's own parasitics, the flat session reading the constraints as the first one
resolved them. For each of the 4,520 tile pins it compares the worst slack through the pin, and fails
where the view is more than 2 ps optimistic. It fails (``view_check: 9 passed, 352 failed``):

===========  ==========  ==============================================  ==============
corner       direction   worst, view minus flat                          pins over 2 ps
===========  ==========  ==============================================  ==============
SS setup     into        +2.8 ps, ``g_region[0].u_tile/in_data[143]``    29 of 2,072
SS setup     out of      +4.9 ps, ``g_region[4].u_tile/out_data[167]``   16 of 2,376
SS setup     scan        +1.0 ps                                         0 of 72
FF hold      into        +1.1 ps                                         0 of 2,072
FF hold      out of      +5.7 ps, ``g_region[6].u_tile/out_data[200]``   304 of 2,376
FF hold      scan        +1.0 ps                                         0 of 72
===========  ==========  ==============================================  ==============

The views are written from the layout tool's own extraction, which gives the tile 35.6 pF of wire
capacitance against sign-off's 32.5 pF (+9.5%, +16% on clock nets). On ``out_data[200]`` at FF the tile
alone reaches the pin in 177.6 ps on that extraction and in 172.1 ps on sign-off's SPEF, and the view's
arc follows the former. Views written in a trial from sign-off's extraction met the check at both
corners, within 0.6 ps. Rewriting the views changes the top's placement, which reads them, so the
release keeps the views it was signed off with. Flat timing of the same layout meets every boundary
path, with +11.9 ps of hold at FF and +463.0 ps of setup at SS out of the tiles.

Earlier in the session the views were written without the 5% derates, on the reading that the top
derated tile arcs twice. The view writer applies the derates only to check arcs, and the top's derate
does not reach check arcs, so nothing had been derated twice. Without the derates every input pin was
optimistic, by up to +15.5 ps on ``in_data`` and +20.7 ps on ``rst_n`` at SS setup and +8.6 ps at FF
hold, and the views were restored. A derate of the tile's check arcs in the top's constraints
(``set_timing_derate -cell_check``) does not mend it, since the setup margins at the data pins are mostly
negative and scaling them loosens them.

DRC windows
~~~~~~~~~~~

Sign-off's rule check reads 236 of the top's 1,176 windows in each draw. The whole run and a second
draw with ``--seed 2`` on the same GDS read 349 distinct windows together, 29.7% of the die
(``runs/srt_top_drc_windows.txt``, written by make from both drc folders). Neither found a marker
beyond the 16 rules that stock blocks break too.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make view_check`` fails, as above. It is the one own script that does not pass, so by the
  release's rule the design is not signed off in full, although both levels give ``SIGNOFF PASS``.
- The own scripts and the hand-off started while the top's sign-off ran its last timing audits. They
  read only the netlist and parasitics that it had written, and the routed databases.
- ``make signoff`` did not run as one command. Its parts ran in the same checkout in order:
  ``make signoff_top`` (which runs ``signoff_tile`` first), then ``make own_signoff`` and ``make
  handoff``, with the damaged-input runs beside them.
- Sign-off's DRC read 349 of the top's 1,176 windows over the two draws; the rest were not checked.
- Flat power has no glitch power, since the simulation has no delays, and averages the whole workload
  run with its reset and drain. The flat drop is static, with ideal feed points and no package.
