Greywacke-SRT
=============

Greywacke-SRT is the global object sorter of a level-1 trigger processor. Eight detector regions each
deliver one event's objects, eight per clock cycle, and the block returns the eight objects with the
highest transverse momentum over all regions, each with its region and its index in the event. Each
region is sorted by its own instance of the hardened tile ``srt_tile``. The top level ``srt_top``
registers the object buses, filters the objects by a momentum threshold and an object mask per region,
and merges the eight sorted lists in a three-level tree. The threshold and mask are programmed through
an APB register block on its own clock.

The design is built in ASAP7 for the slow corner (SS, 0.63 V, 100 C) and holds no macros. The
ports and registers specification gives every port, register and rule that is seen at the boundary. This
document specifies the micro-architecture, clocks, resets, test structures, floorplans and power grid.

==========================  =====================================================================
figure                      value
==========================  =====================================================================
core clock ``clk_core``     740.7 ps (1.35 GHz)
register clock ``clk_apb``  10 ns, asynchronous to ``clk_core``
objects per tile ``N``      32 (parameter of ``srt_tile``, legal values 16, 24 and 32)
event rate                  one event every N/8 cycles, 4 cycles at N = 32 (337.5 M events/s)
tile latency                5 cycles from the last input beat to the sorted list (limit 6)
top latency                 the stages below, with the figure in the ports and registers specification
==========================  =====================================================================


Tile
----

The tile takes an event of N objects as N/8 beats of 256 bits, compares every pair of objects in one
cycle, counts for each object the objects that beat it, and gathers the eight objects of rank 0 to 7
through a rank-addressed select array. Cycle 0 is the cycle in which the last beat of an event is at the
input pins, and edge k is the rising edge that ends cycle k - 1.

.. list-table::
   :header-rows: 1
   :widths: 8 62 15

   * - edge
     - stage
     - registers at N = 32
   * - 1
     - Input register for the beat, its valid bit and its start-of-event bit.
     - 258
   * - 2
     - Event buffer, one 256-bit slice for each of the beats 0 to N/8 - 2. Each slice has its own clock
       gate and loads when its beat is accepted.
     - 768
   * - 2
     - Operand register, loaded with all N objects on the last beat of the event behind one clock gate.
       The last beat comes straight from the input register. The momentum of every object is held in
       N/8 copies, one for each comparator group.
     - 2,176
   * - 3
     - Comparison matrix and partial counts, described below.
     - 480
   * - 4
     - Rank of each object and the one-hot select lines sel[k][i] = (rank_i == k) for k = 0 to 7.
     - 256
   * - 5
     - Select array. Slot k is the OR over i of sel[k][i] AND {i, object_i}. This is the output register
       at the pins, loaded with zeros whenever no sorted list is due.
     - 296
   * -
     - Control state (framing, three stage valid bits, ``out_valid``).
     - 7
   * -
     - Total, which the first synthesis confirms.
     - 4,241

The objects of an event are grouped by beat, so group g holds objects 8g to 8g + 7. The matrix has one
comparator block for every pair of groups g <= h, which makes N/8 (N/8 + 1) / 2 blocks (10 at N = 32).
The four blocks on the diagonal hold 28 comparators each and the six others 64 each, 496 in all, which is
N (N - 1) / 2. Object i beats object j (i < j) when pt_i >= pt_j. Each block counts, for every object
it holds, how many objects of the partner group beat it. That count fits in 3 bits in a diagonal block
(at most 7) and in 4 bits elsewhere (at most 8). The counts are registered at edge 3, N (3 + 4 (N/8 - 1))
bits in all, so the wide popcount is split between stages 3 and 4. Stage 4 adds the N/8 partial counts
of each object and decodes the rank.

Copy h of an object's momentum feeds only the block that pairs the object's group with group h, so no
momentum bit drives more than eight comparators. The eta, phi and quality bits are held once.

Objects must stay unchanged from the operand load at edge 2 to the select edge 5, while the operand
register reloads every N/8 cycles when events follow back to back. At N = 16 the next event reloads it
at edge 4, one edge too early, so a held copy loads the objects at edge 4 from the operand register's
old contents and feeds the select array. The select edge reads the objects that stand after edge 4,
two edges after the operand load, so the number of held copies is floor(2 / (N/8)).

=====  =====  ============  ========  ===========  ========  =========  =========  ======
N      beats  event buffer  operand   held copies  partial   select     registers  clock
                                                   counts    lines                 gates
=====  =====  ============  ========  ===========  ========  =========  =========  ======
16     2      256           704       1 (512)      112       128        2,272      3
24     3      512           1,344     0            264       192        2,873      3
32     4      768           2,176     0            480       256        4,241      4
=====  =====  ============  ========  ===========  ========  =========  =========  ======

Only control state is reset (stage valid bits, beat counter, framing state). Data registers have no
reset. Synthesis at N = 32 gives 19,009 cells and 3,023.0 um2 of cell area before the scan
flip-flops are swapped in (``runs/synthesis.rst``).


Top data path
-------------

Data flows from west to east along a horizontal spine between the two rows of tiles. Every register
stage of the path is listed below. The spine depths are parameters of ``srt_top`` with default 0, one per
segment, and a segment's depth is the same on every region's path and on both inputs of every merge
unit, so that the lists of one event always meet in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - stage
     - registers
     - place
   * - Object port registers, 258 bits per region
     - 2,064
     - west band, beside the pins
   * - ``SPINE_INPUT_DEPTH`` registers, port to filter
     - 2,064 per stage
     - spine
   * - Filter and tile drive register, with the filter's configuration stage and state
     - 2,736
     - spine, beside each tile's input pins
   * - Tile, 5 stages
     -
     - tile row
   * - Capture register, 297 bits per region
     - 2,376
     - spine, beside each tile's output pins
   * - Level-1 merge, one unit per column
     - 4,136
     - spine, along each column
   * - ``SPINE_LEVEL2_DEPTH`` registers
     - 1,284 per stage
     - spine
   * - Level-2 merge, columns 0 and 1, and columns 2 and 3
     - 2,068
     - spine, in columns 1 and 3
   * - ``SPINE_LEVEL3_DEPTH`` registers, 1 as built
     - 642 per stage
     - spine, between level 2 in column 1 and level 3
   * - Level-3 merge
     - 1,034
     - spine, beside the east band
   * - ``SPINE_RESULT_DEPTH`` registers
     - 321 per stage
     - spine
   * - Result register
     - 321
     - east band, beside the pins

The filter of region r applies the framing rule of the ports and registers specification and forwards
only beats of open events. It replaces an object by zeros when ``MASK_r`` names its index or its momentum is below
``THRESH_r``. The configuration that the filter uses passes one register stage along the spine, and the
filter keeps a copy of it from the start-of-event beat for the rest of the event. Its drive register is
the tile's input, so the tile's input pins see a register output.

A merge unit (``srt_merge``) takes two sorted lists of eight 40-bit entries, list a from the lower
regions and list b from the higher, and gives the top eight in two stages. Entry a_i goes to slot i + j
when it beats b_j but not b_(j-1), and b_j likewise, so 36 comparisons a_i against b_j with i + j <= 7
decide every slot. Slot k selects one of its 2 (k + 1) candidates through one-hot lines, 72 lines per
unit. The compare stage registers the 16 entries and the 72 select lines, and the select stage registers
the eight slots. Compare, select and the spine wire in front of a unit took 689 ps of the 740.7 ps period
in the first synthesis, before any wire, so the unit was split. Ties go to list a. A unit fires in every
cycle in which either input is valid, and an input that is not valid contributes eight all-zero entries,
which keep their zero region bits through every level. ``ALIGN_ERR`` is set when the capture registers'
valid bits differ in a cycle.

The configuration crossing adds 1,760 registers, the register block 362, the STATUS crossing 30 and the
reset logic 15. The top holds 17,544 registers in all, 17,162 on ``clk_core`` and 382 on ``clk_apb``,
and synthesis with the two-stage merge and one level-3 spine register gives 46,791 cells.


Configuration and status crossings
----------------------------------

Each of the 352 configuration bits (eight 12-bit thresholds and eight 32-bit masks) crosses into
``clk_core`` through its own two-stage synchronizer (``srt_sync``). The core keeps two more samples of
every synchronized register and loads its copy of a whole register only when three consecutive samples
agree. The copy is therefore never a mix of an old and a new value. Launch and capture clock skew is not
bounded by any constraint, so the arrival of one register's bits can spread over more than one core
period. A mixed value can then persist for two samples but not for three, as long as the spread stays
under two periods. The paths are bounded by ``set_max_delay -ignore_clock_latency`` at 600 ps, under one
core period. No layout stage places the synchronizers, so the placer decides where they go. The spread
of one register's bits is bounded by the 600 ps path bound together with the skew of the two clock trees
at the registers, and each release measures it against 1.9 core periods (``make config_spread``).
Nothing on this path is reset by ``rst_core_n``, so a core reset alone keeps the configuration.

``ALIGN_ERR`` and ``FRAME_ERR[7:0]`` are sticky bits in ``clk_core``, cleared by ``rst_core_n``. A set
and a clear of one bit in the same cycle leave it set. The register block reads them through one
two-stage synchronizer per bit. A write to STATUS loads a 9-bit clear mask with the written bits and
flips a clear toggle. Both are ``clk_apb`` registers reset by ``rst_apb_n``. The toggle crosses through a
two-stage synchronizer and an edge-detect register in ``clk_core``, none of them reset, so they follow
the toggle through a core reset and a core reset alone never makes a clear request. On a toggle edge the
core clears the bits that the mask names. The mask has been stable for more than one core period by
then, so it is sampled as qualified data. An APB reset alone resets mask and toggle at the same edge, so
the toggle edge that the core may see after it carries an all-zero mask and clears nothing.


Clocks
------

=============  ===========  ===========================  ==============================
clock          period       uncertainty (setup, hold)    mode
=============  ===========  ===========================  ==============================
``clk_core``   740.7 ps     22 ps, 8 ps                  ``func``
``clk_apb``    10 ns        300 ps, 8 ps                 ``func``
both           10 ns        as above                     ``shift``, ``scan_en`` = 1
=============  ===========  ===========================  ==============================

The two clocks are asynchronous in both modes. Timing uses a 5% derate on cell and net delays.
``clk_core`` enters on the south edge in the channel between columns 1 and 2, rises to the spine and
runs as a trunk along it, with a tap at each column for the two tile clock pins and the spine registers
of that column. Both tiles of a column have their clock pin at the same x, because the south row is
mirrored about the x axis only. The paths between the spine registers and the tiles are short, so the
top tree is balanced against each tile's measured clock insertion delay. The tile's timing views are
written one corner per session from constraints without ``set_driving_cell``, since the view would
otherwise add the driving cell's delay (about 25 ps) to every arc. Flat timing across both levels is
the final judge of these paths. ``clk_apb`` has its own small tree in the register block.

The tile's port constraints model the top's registers beside its pins.

=======================================  ================  ==============================================
tile ports                               budget            basis
=======================================  ================  ==============================================
``in_data``, ``in_valid``, ``in_sof``,   input 150 ps max  drive register clock to output 66 ps at SS,
``rst_n``, ``scan_en``                                     20 ps of wire, 30 ps of skew, 5% derate
``out_data``, ``out_valid``              output 100 ps     capture setup 17 ps at SS, 20 ps of wire,
                                                           30 ps of skew
``scan_in``, ``scan_out``                150 ps, 3 ns      functional, shift (30% of the shift period)
=======================================  ================  ==============================================


Resets
------

All resets are synchronous. Each reset input passes a two-flop reset synchronizer (``srt_reset_sync``)
in its own domain. The synchronized core reset feeds a chain of three distribution registers, tap0,
tap1 and tap2.

=============================================================  =====================================
logic                                                          reset from
=============================================================  =====================================
spine registers, filters, capture registers, merge tree,       tap1
STATUS sticky bits
tile ``rst_n`` (one register per tile, placed by the placer)   tap1, one register later
object port registers and ``res_valid``                        tap0 or tap2 asserted
register block (THRESH, MASK, clear mask and toggle)           synchronized ``rst_apb_n``
configuration crossing, clear toggle synchronizer and          none
edge register, all synchronizers
=============================================================  =====================================

The port stages enter reset one cycle before the spine and two before the tiles, and leave it one cycle
after the spine and with the tiles, so no beat is accepted while any logic behind the ports is in reset.
The ports and registers specification derives the minimum reset lengths from this chain.


Scan and clock gating
---------------------

The design has full scan with mux-D flip-flops. Synthesis maps to DFFHQN cells, and layout swaps each
for the SDFH cell of the same drive after the floorplan, then stitches the chains by location after the
first global placement. Every chain stays in one clock domain, and no chain ends on the first stage of
a synchronizer.

==================  ============  ==================  ================================
level               chains        flip-flops          longest chain, shift time
==================  ============  ==================  ================================
``srt_tile``        4             4,241               about 1,060, 10.6 us at 100 MHz
``srt_top`` core    12            17,162              about 1,430
``srt_top`` APB     1             382                 382
==================  ============  ==================  ================================

The top's ``scan_in`` and ``scan_out`` have one bit per chain. Bit 4r + c is chain c of the tile of
region r, wired straight to that tile's scan pins. Bits 32 to 43 are the top's ``clk_core`` chains and
bit 44 its ``clk_apb`` chain. ``scan_en`` reaches every tile and is buffered as a tree.

Every clock gate is the ASAP7 ICGx4 cell behind the wrapper ``srt_clock_gate`` (ports ``clock``,
``enable``, ``test_enable``, ``gated_clock``), with ``test_enable`` on ``scan_en`` so that the gated
flip-flops shift. In the tile the gates serve the event buffer slices, the operand register and the held
copies, and one gate drives at least 256 flip-flops through its own subtree.

The top gates the registers that take new data once per event or after an APB write, 11,256 of its
17,162 ``clk_core`` flip-flops through 41 gates. A gate is open in every cycle in which its register
could take a value different from the one it holds, and in its stage's reset. The data registers have
no reset, and the reset term lets the zeros that follow a reset load them as before. Every enable is
the valid of the data at the register's input, so the enables come from registers one cycle ahead.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - registers
     - flip-flops
     - gates
     - gate open
   * - capture register, per region
     - 2,368
     - 8
     - ``tile_valid``, or the stage's reset
   * - merge compare stage (entries and select lines), per unit
     - 712
     - 7
     - ``a_valid`` or ``b_valid``, or reset
   * - merge select stage (output), per unit
     - 320
     - 7
     - the compare stage's valid, or reset
   * - level-3 spine stage, per input
     - 320
     - 2
     - its input's valid, or reset
   * - result register
     - 320
     - 1
     - ``tree_valid`` (its input), ``res_valid`` (its output, so that ``res_data`` returns to zero),
       or the port reset
   * - core-side configuration copy, per region
     - 44
     - 8
     - the synchronized sample differs from the copy, a superset of the load after three equal
       samples
   * - filter configuration copy, per region
     - 44
     - 8
     - its input differs from it

A gated register keeps its contents while its valid is low, so an absent list is masked with its valid
at each merge input (an AND gate on every data bit). An input that is not valid therefore still
contributes eight all-zero entries, and no stale list can follow a reset in mid-traffic. The
alternative, clearing each register through its gate in the cycle after a list, opens every data gate
two cycles in four instead of one and needs no masks. The trial of both is in ``runs/power.rst``.

The saving follows from the clock pins. The crossing's 1,760 flip-flops, whose inputs are static on the
workload, draw about 1.7 uW each, all of it in the clock pin, so the 11,256 gated flip-flops draw about
19.1 mW in their clock pins and about 9 of the clock tree's 16.2 mW. A gate open one cycle in four
saves three quarters of both, about 14.3 and 6.8 mW. With the ungated top at 101.8 mW, masking then
gives about 81 mW and clearing, open two cycles in four, about 88 mW. The estimate leaves out the data
toggles, which masking halves in the merge tree, since a held list changes its bits once per event
instead of twice. The target is at most 85 mW on the workload at TT, a goal of sign-off. Sign-off
measured 71.5 mW for masking (run top-r5) and 85.8 mW for clearing (run trial-clr), so the design masks.

Each gate is placed at the centre of the clock pins that it drives and builds its own subtree. The trees
behind the gates are built first, so that the trees below the column taps reach each gate early by its
subtree's delay and every gated register is balanced with the tiles at SS and at FF. Chains are
stitched by clock net first, so that a chain leaves a gated subtree only a few times.


Tile floorplan
--------------

The tile is a 2:1 rectangle with its long edge horizontal and every pin on the south edge. Its datapath
is bit-sliced along that edge. Slice b holds the input pins of object bit b for the eight lanes, the
output pins of bit b for the eight slots, bit b of every object in the input register, event buffer and
operand register, and the select gates of output bit b. No object bus crosses the tile. The 256 select
lines run along the slices in the lower part of the tile, with the 40 index bits, and the comparator
blocks fill the tile above them, each beside its momentum copies.

The outline comes from the placed cell area at 60% utilization. The scan swap happens in layout, so the
synthesized area is corrected for it first.

==========================================================  =====================
step                                                        value
==========================================================  =====================
cell area at first synthesis (DFFHQNx1 0.2916 um2)          3,105.9 um2
scan swap, 4,241 x (0.3645 - 0.2916) um2 (SDFHx1)           + 309.2 um2
placed cell area                                            3,415.1 um2
core area at 60%                                            5,691.9 um2
margins                                                     south 1.08, north 0.54, sides 0.54 um
height H from (H - 1.62)(2H - 1.08) = 5,691.9, to 0.27 um   196 rows, H = 54.54 um
outline (2:1)                                               109.08 x 54.54 um
core                                                        2,000 sites x 196 rows, 108.00 x 52.92 um
utilization at placement                                    59.8%, before tap cells
==========================================================  =====================

The south margin leaves room for the pins' escapes. The outline is recomputed from every new synthesis
until the outline is frozen.

The 566 pins are placed from west to east in the spine's bus order.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - positions
     - pins
   * - 0 to 3
     - ``scan_in[0]`` to ``scan_in[3]``
   * - 4 to 259
     - slices b = 0 to 15, 16 pins each, ``in_data[32l+b]`` for l = 0 to 7, then ``out_data[37k+b]``
       for k = 0 to 7
   * - 260 to 279
     - index bits of slots 0 to 3, ``out_data[37k+32+i]`` for k = 0 to 3 and i = 0 to 4
   * - 280 to 285
     - ``in_valid``, ``in_sof``, ``rst_n``, ``clk_core``, ``scan_en``, ``out_valid``
   * - 286 to 305
     - index bits of slots 4 to 7
   * - 306 to 561
     - slices b = 16 to 31
   * - 562 to 565
     - ``scan_out[0]`` to ``scan_out[3]``

The index bits are OR trees over the select lines alone, so their roots are shortest at the middle of the
edge, beside the control pins. Pins sit on an even pitch of (109.08 - 2) / 565 = 0.19 um from 1 um inside
each corner. Even positions use M3 and odd ones M5, except that an M5 position under an M5 strap takes M3.
Signals use M1 to M6.

The grid has M1 and M2 rails on every row, M5 straps of 0.12 um (a VDD and VSS pair every 5.4 um) and
M6 straps of 0.288 um (a pair every 5.4 um). The M6 straps are the tile's supply pins. Over the lowest
21.6 um the M6 pitch doubles to 10.8 um, which frees the horizontal tracks for the 296 select and index
lines. At every second M4 and M6 track those lines need about 16 um of height, so the band holds them.


Top floorplan
-------------

The top is a rectangle with two rows of four tiles. The tiles' port edges face a horizontal spine between
the rows, which holds the top logic. The north row is placed unmirrored (R0) and the south row mirrored
about the x axis (MX), which keeps the west-to-east pin order in both rows.

======  ======  ======  ====================
region  column  row     orientation
======  ======  ======  ====================
0, 1    0       S, N    MX, R0
2, 3    1       S, N    MX, R0
4, 5    2       S, N    MX, R0
6, 7    3       S, N    MX, R0
======  ======  ======  ====================

The spine's height is set by its wires, not by its cells. Tiles block M1 to M6, and M7 runs vertically,
so every horizontal signal in the spine uses M4 or M6. At every second track that is 1 / 0.048 / 2 +
1 / 0.064 / 2 = 18.23 wires per um. The 2,064 object wires at the west edge need 113.2 um. The busiest
cut lies inside column 0, through its momentum slices, where the configuration and the level-1 select
lines join the object buses.

==================================================================  ===========
wires across the busiest cut                                        count
==================================================================  ===========
object buses of regions 2 to 7                                      1,548
object bits of regions 0 and 1 not yet at their tile's pins         418
configuration of regions 0 and 1, from the register block           88
level-1 select lines of column 0                                    72
lane suppress lines of the filters of regions 0 and 1               16
level-1 list of column 0, on its way east                           48
reset, status, scan and clock-gate wires                            about 30
total                                                               about 2,220
==================================================================  ===========

The spine is therefore 2,220 / 18.23 = 121.8 um, rounded up to 452 rows, 122.04 um. This count assumes
that no list runs west out of column 1. A level-2 unit in the channel between columns 0 and 1 would draw
the level-1 list of column 1 westwards over the 1,548 object wires of regions 2 to 7 while its own result
runs east, about 2,390 wires just east of that channel, which would need 131 um. The level-2 unit of
columns 0 and 1 is therefore placed in column 1, the unit of columns 2 and 3 in column 3, and level 3
beside the east band.

=========================================================================  ===================
step                                                                       value
=========================================================================  ===================
tile outline                                                               109.08 x 54.54 um
placement grid, where M3 and M5 tracks and the sites coincide              0.432 um
column pitch, largest multiple of 0.432 um up to 109.08 + 10 um            118.80 um
channel between tiles                                                      9.72 um
west band for the 2,064 port registers (752 um2, 57% of 10.8 x 122.04)     10.8 um
east band for the result register and level 3                              10.8 um
core margin, and halo around each tile                                     1.08 um
column 0 at x                                                              12.096 um
core width, 12.096 + 3 x 118.80 + 109.08 + 10.8 - 1.08, to the site        487.296 um
core height, 2 x 54.54 + 122.04                                            231.12 um
outline                                                                    489.456 x 233.28 um
south row at y, north row at y                                             1.08, 177.66 um
=========================================================================  ===================

The object pins are on the west edge within the spine's height, on every second M4 and M6 track. From
bottom to top the buses run in region order 0, 2, 4, 6, 7, 5, 3, 1, so that each leaves towards its own
tile without crossing another, and within a bus the bits follow the tile's input pins from west to
east. The results leave on the east edge, on M4 and M6 around ``res_valid`` at the middle of the spine.
``clk_core``, ``clk_apb``, ``rst_core_n``, ``rst_apb_n`` and ``scan_en`` are on M5 in the channel
between columns 1 and 2, eight tracks apart with ``clk_core`` in the middle. The register interface and
the top's scan chain pins are on M7 beside that channel, inputs to the west and outputs to the east. Each
tile's scan pins are on M7 below that tile. An M7 pin on the south edge keeps its track clear of straps
up to the spine. Signals use M1 to M7, and M8 and M9 carry power only.


Power grid
----------

VDD and VSS bumps alternate column by column on a 50 um array centred on the die, ten columns and five
rows at x = 17.92 + 50i and y = 15.6 + 50j um (i = 0 to 9, j = 0 to 4). VDD is on the even columns.
Each bump feeds the M9 straps of its net under its 16 um pad. M9 may be at most 2 um wide, so the top
mesh has three M9 straps of 1.8 um at 5.6 um pitch under each bump column (at the bump's x - 7.0,
x - 1.4 and x + 4.2 um), M8 straps of 0.48 um across at a pitch of 0.54 um with two in three on VSS,
and M7 straps of 0.544 um over spine and tiles with a VDD and VSS pair every 2.7 um, one strap every
1.35 um. M7 lands on the tiles' M6 supply pins and, in the spine, stacks down to the M2 rails. No M4
or M6 strap runs along the spine, so its horizontal tracks are left to the buses.

The requirement is a static drop of at most 3% of the supply per rail at 1.25 times the peak workload's
power, with the drops of the two levels adding. Sign-off measures drop at the workload's own power, so
the limits hold 3% / 1.25 = 2.4%, given as 1.8% to the top mesh and 0.6% to the tile. The mesh is fed
from points 50 um to 100 um apart on a thin M9, so the top takes the larger part.

The grid was sized with a planning power of 178 mW. That is 16 mW per tile, estimated from the placed
tile at the typical corner with half of the input bits toggling in every cycle and no clock tree, and
50 mW for the top logic. The mesh was modelled as sheets of M9 (0.356 ohm per square), M8 (0.338) and
M7 (0.40) fed at the VDD bumps.

=============================================  ================  ===================
drop at 178 mW, typical corner (0.7 V)         estimate          limit
=============================================  ================  ===================
top mesh, M8 pair every 5.4 um                 10.5 mV (1.5%)    12.6 mV (1.8%)
top mesh, M8 pair every 10.8 um                17.0 mV (2.4%)    12.6 mV (1.8%)
tile, in the port band                         1.3 mV (0.19%)    4.2 mV (0.6%)
sum at the worst tile                          11.7 mV (1.7%)    16.8 mV (2.4%)
=============================================  ================  ===================

Most of the top's drop is horizontal, because VDD bump columns are 100 um apart and M8 carries the
current between them. M8 is limited to 2 um per strap, so the pitch is halved rather than the width
raised. As built, M8 is narrow straps close together, with two in three on VSS, since the west band
lies 50 um further from its first VSS column than from its first VDD column; with a VDD and VSS pair
every 5.4 um the west band's VSS drop read 2.3%. Sign-off's drop on the routed top (run top-r2) is
1.39% on VDD and 1.54% on VSS. The workload's power from sign-off replaces the planning figure, and
the project's flat analysis solves both levels' supply networks in one piece, with every cell at
1.25 times its power, and reports each tile instance and rail.


Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - item
     - planned
     - measured by
     - as built
   * - tile cells at N = 32
     - about 21,000 (limit 76,000)
     - synthesis of the tile
     - 19,009 synthesized, 23,287 routed (tile-r1)
   * - top cells
     - about 38,000 (limit 60,000)
     - synthesis of the top
     - 46,791 with the two-stage merge and one level-3 spine register
   * - tile outline
     - 109.08 x 54.54 um at 60%
     - tile floorplan
     - 108.0 x 54.0 um at 59.5%, from the smaller netlist (tile-r1)
   * - spine height
     - 122.04 um
     - first global route of the top
     - 120.96 um, no overflow at global route (top-p2, top-r1)
   * - top outline
     - 489.456 x 233.28 um
     - top floorplan
     - 485.784 x 231.12 um (top-r1)
   * - core cycle
     - 740.7 ps with 22 ps uncertainty, 5% derate
     - placed and routed timing at SS
     - setup slack +31.8 ps tile, +11.0 ps top (sign-off, release 1.1)
   * - SLVT cells
     - at most 25% at each level
     - the project's cell count
     - 10.8% tile, 10.3% top as routed (release 1.1)
   * - static drop at 1.0x power
     - top 1.8%, tile 0.6%
     - sign-off and the flat analysis
     - tile 0.46%, top 1.45% (sign-off); flat at 1.25x at most 1.81% (release 1.1)

The level-2 unit of columns 0 and 1 stands over the channel between those columns, where the flow anchors
its output register, not in column 1, and global routing still ended without overflow on the 120.96 um
spine.
