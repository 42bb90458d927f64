Integration notes
=================

Greywacke-SRT is delivered as the hard block ``srt_top``, 485.784 x 231.12 um in ASAP7 (run top-1.2),
with eight placements of the hardened tile ``srt_tile``, 108.0 x 54.0 um (run tile-r1), inside it. It
takes the object streams of eight detector regions from the link layer on its west edge and gives the
global top eight objects to the decision logic on its east edge. An APB3 register block on its own clock
sets a momentum threshold and an object mask per region and reports errors. The ports and registers
specification (``doc/interface.rst``) defines every port and register. These notes give what the chip
around the block receives and what it must provide.

Every figure below names the run that made it. Run tile-r1 (commit 8702496) is the signed-off tile.
Release 1.2 (tile-1.2 and top-1.2, ``runs/release.rst``) rebuilt both levels from a clean checkout and
signed them off with ``--release``: the tile's DEF is byte for byte that of tile-r1, and the top's that
of run top-r6, the top with the clock gates of its spine registers. Release 1.1 (tile-1.1 and top-1.1)
had the same tile and the ungated top of run top-r4, and release 1.0 the top of run top-r2. All three
tops have the same floorplan, pins, tile placements and scan chain lengths. ``runs/README.rst`` lists
every run.


Hand-off views
--------------

``make handoff`` collects the views under ``build/handoff/``, one folder per level.

.. list-table::
   :header-rows: 1
   :widths: 18 26 30 26

   * - view
     - file
     - written by
     - checked by
   * - GDS of the top, with the tile's GDS merged into its eight instances
     - ``srt_top/srt_top.gds``
     - ``make top_final``, GDS stage (``flow/srt_top/gds.py``)
     - sign-off's LVS and DRC of ``srt_top`` (top-1.2)
   * - GDS of the tile
     - ``srt_tile/srt_tile.gds``
     - ``make tile_final``, GDS stage (``flow/srt_tile/gds.py``)
     - sign-off's LVS and DRC of ``srt_tile`` (tile-1.2)
   * - abstract LEF of the top
     - ``srt_top/srt_top.lef``
     - ``make handoff`` (``flow/srt_top/view_lef.tcl``)
     - none
   * - abstract LEF of the tile
     - ``srt_tile/srt_tile.lef``
     - ``make tile_views`` (``flow/srt_tile/view_lef.tcl``)
     - sign-off's macro check of ``srt_top``, against the LEF that the top was built with (top-1.2)
   * - Liberty of the top at SS, TT and FF
     - ``srt_top/srt_top_<corner>.lib``
     - ``make handoff`` (``flow/srt_top/view_liberty.tcl``, ``constraints/srt_top_view.sdc``)
     - none
   * - Liberty of the tile at SS, TT and FF
     - ``srt_tile/srt_tile_<corner>.lib``
     - ``make tile_views`` (``flow/srt_tile/view_liberty.tcl``, ``constraints/srt_tile_view.sdc``)
     - sign-off's macro check, pins against the LEF (top-1.2); ``make view_check``, timing against
       flat timing at every tile pin (release 1.2, see below)
   * - final netlist of the top
     - ``srt_top/srt_top.v``
     - the top's final stage (``build/srt_top/final.v``)
     - equivalence proof against the RTL, tile as a black box (``make equiv_top``)
   * - final netlist of the tile
     - ``srt_tile/srt_tile.v``
     - ``make equiv_tile``, from the final database (``flow/common/netlist.tcl``)
     - equivalence proof against the RTL (``make equiv_tile``)
   * - parasitics, one SPEF per level
     - ``srt_<level>/parasitics.spef``
     - ``make handoff``, a copy of ``build/<level>/final.spef`` (``flow/common/extract.tcl``), which
       the Liberty views are written from
     - none reads the file itself; the extraction is the one that sign-off's timing makes
   * - SDC of the functional and the scan shift mode, both levels
     - ``srt_<level>/srt_<level>_func.sdc``, ``srt_<level>_shift.sdc``
     - ``make handoff`` (``flow/common/handoff_sdc.tcl``), every value written out
     - none reads the written files; sign-off reads ``constraints/`` in both modes
   * - limits (not copied by ``make handoff``)
     - ``signoff/srt_tile.limits.toml``, ``signoff/srt_top.limits.toml``
     - the specification, locked
     - sign-off's lock check

Both Liberty views are written one corner per session from the routed database with extracted
parasitics, in the functional mode only. Their constraints drop ``set_driving_cell`` on the ports,
since a view would otherwise add the driver's delay to every arc. They keep the level's 5% on-chip
variation derates, which the view writer applies only to the setup, hold, period and pulse-width
checks: every delay arc (clock to output, and the clock pin's own arcs) is underated, and the chip
applies its own derate to them. The check arcs carry the block's internal variation, which a derate
at the chip cannot reach, since the chip's timer does not derate check arcs with the cell delays. The
kit has one set of extraction rules for every corner, so each level has one SPEF file that serves SS,
TT and FF.

The views are written from the level's SPEF, which the hand-off holds: the kit's extraction rules and
cut resistances applied to the final DEF by OpenROAD, the extraction that sign-off's timing makes. The
layout tool's own extraction gives the tile 9.5% more wire capacitance, and views written from it were
up to 5.7 ps optimistic against flat timing on the tile's outputs (release 1.0).

``make view_check`` times the top with the tile's views and flat with every tile's own parasitics, and
compares the worst slack through each of the 4,520 tile pins. Every pin agrees within 0.7 ps at SS
setup and FF hold (release 1.2; 0.6 ps in release 1.1). Flat timing of the routed top (``make
flat_timing``) meets every path across the tile boundary, the nearest being +9.7 ps of hold at FF out
of the tiles and +12.3 ps from ``scan_in[10]`` into a tile (release 1.2).

ASAP7 has no LVS deck, so sign-off's LVS traces the GDS's metal and vias to the cells' pins without
extracting devices. At the top it traces to the tiles' pins and leaves their inside to the tile's own
run.

The hand-off SDC files are written from the routed database of each level after its constraints are
read, so every port budget stands as a number. The level's own files derive the budgets from the
clock tree with a procedure of the sign-off tool, which is not part of the hand-off.

The timing model of the top leaves out every exception that ends at named pins. The 600 ps
``set_max_delay -ignore_clock_latency`` bounds of the configuration and STATUS crossings and their hold
false paths are therefore not in it. These paths lie wholly inside the block and were met at sign-off
(top-1.2), and the widest configuration register spreads its bits over 169.9 ps at SS
(``make config_spread``, release 1.2). The chip must constrain instead:

- ``clk_core`` and ``clk_apb`` as asynchronous clock groups, so that no chip-level analysis relates them
  through the block,
- ``rst_core_n`` and ``rst_apb_n`` as asynchronous inputs. The view gives them setup arcs to their own
  clocks, which the chip may cut with ``set_false_path`` because each reset enters through its own
  synchronizer,
- in a flat analysis from the netlist and SPEF, the block's own SDC, which holds the bounds.


Tile pin order
--------------

``runs/srt_tile_pins.txt`` lists the tile's 566 signal pins from west to east, each with its layer, its
edge coordinate (the distance of the pin centre from the tile's west corner along the south edge) and
the register or port of ``srt_top`` on the other side. ``make tile_pins`` writes it from the tile's
final DEF (tile-r1) and the top's final netlist (top-1.1). The generator traces every pin through the
netlist in all eight instances and stops if a pin follows a different rule in any region.

Every pin is on the south edge, 305 on M3 and 261 on M5, from 1.017 um to 107.004 um at a pitch of
0.147 to 0.225 um. The tile is bit-sliced along that edge. From west to east the four ``scan_in`` pins
come first, then slices 0 to 15 with the input bit b of all eight lanes followed by the output bit b of
all eight slots, then the index bits of slots 0 to 3, the control pins (``in_valid``, ``in_sof``,
``rst_n``, ``clk_core``, ``scan_en``, ``out_valid``), the index bits of slots 4 to 7, slices 16 to 31 and
the four ``scan_out`` pins. Each input bit therefore lies beside the output bits of the same object
bit, no object bus crosses the tile, and the index bits, whose select trees are shortest at the middle
of the edge, sit beside the control pins.

=================  ==================================================  ========================
tile pin           top register or port (region r)                     top bus bit
=================  ==================================================  ========================
``in_data[k]``     ``g_region[r].u_filter.drive_data[k]``              ``obj_r<r>_data[k]``
``in_valid``       ``g_region[r].u_filter.drive_valid``                ``obj_r<r>_valid``
``in_sof``         ``g_region[r].u_filter.drive_sof``                  ``obj_r<r>_sof``
``out_data[n]``    ``g_region[r].u_capture.capture_data[n]``           ``list_data[r]`` bit
                                                                       40 (n / 37) + n mod 37
``out_valid``      ``g_region[r].u_capture.list_valid``                ``list_valid[r]``
``rst_n``          ``u_reset_tree.tile_reset_n[r]``
``clk_core``       ``clk_core``, through the spine tap of column r/2
``scan_en``        ``scan_en``, through its tree
``scan_in[c]``     ``scan_in[4r+c]``
``scan_out[c]``    ``scan_out[4r+c]``
=================  ==================================================  ========================

The drive register carries the object port bit one cycle after the port register
``g_region[r].u_input_port.port_data[k]`` takes it, with no spine stage between them
(``SPINE_INPUT_DEPTH`` = 0). Bit k of a region's bus on the west edge meets bit k of its tile. On the
west edge each bus holds its pins in the tile's input order, read from bottom to top for the even
regions and from top to bottom for the odd ones, so the order mirrors about the middle of the spine
as the rows do. A capture register bit becomes a bit of the region's list at the level-1 merge unit
of column r/2, which takes the even region as list a and the odd one as list b, with the region number
in bits 40k + 37 to 40k + 39 of each slot.

The north row is placed unmirrored (R0) and the south row mirrored about the x axis (MX, ``FS`` in the
DEF). Both keep the west-to-east pin order, so a pin's x in the top is the column's x plus its edge
coordinate, and both tiles of a column have each pin at the same x. The port edges face the spine.

======  ======  ======  ===========  ===============  ====================
region  column  row     orientation  origin x, y um   port edge at y um
======  ======  ======  ===========  ===============  ====================
0, 1    0       S, N    MX, R0       12.096           55.08, 176.04
2, 3    1       S, N    MX, R0       130.032          55.08, 176.04
4, 5    2       S, N    MX, R0       247.968          55.08, 176.04
6, 7    3       S, N    MX, R0       365.904          55.08, 176.04
======  ======  ======  ===========  ===============  ====================

The south row's origins are at y = 1.08 um and the north row's at y = 176.04 um (top-1.1).


Clocks
------

============  ==================  ==========  ========  ====================================
clock         pin                 functional  shift     insertion at SS / TT / FF
============  ==================  ==========  ========  ====================================
``clk_core``  south edge, M5,     740.7 ps    10 ns     396.5 / 311.8 / 264.9 ps
              x = 243.036 um
``clk_apb``   south edge, M5,     10 ns       10 ns     152.1 / 118.3 / 100.3 ps
              x = 242.652 um
============  ==================  ==========  ========  ====================================

The insertion delay is sign-off's mean clock arrival at the top's registers from the pin (run top-1.2).
The tile's own insertion from its clock pin is 174.2, 128.5 and 102.5 ps (run tile-r1). The two clocks
are asynchronous to each other in both modes. ``clk_apb`` may stop while ``clk_core`` runs, and the
block keeps its state. ``clk_core`` stops only together with ``clk_apb``. Sign-off models each clock pin
as driven by a BUFx4 cell.

``clk_core`` rises through the channel between the second and third tile columns to the spine and runs
along it as a trunk, with one tap buffer per column (``clock_tap_0`` to ``clock_tap_3``) for the two
tile clock pins and the spine registers of that column. Each tap's tree is balanced to the tile's
measured insertion delay. In run top-r1 the clock at a tile's registers and the mean clock at the spine
registers of its region differed by at most 5.7 ps at SS (region 4), and by at most 2.6 ps at FF for
regions 0 to 3. Later runs have no table per region. In top-1.2 the clock reaches the eight tiles'
clock pins between 240.9 and 256.1 ps at SS and between 165.4 and 173.4 ps at FF (``make
clock_figures_top``, release 1.2), and flat timing across the tile boundary leaves +9.7 ps of hold at
FF out of the tiles, +48.1 ps into them from the spine, and +212.1 ps of setup at SS. The skew over all
the top's registers is 83.7 ps at SS, which includes the deliberate offsets of the port registers
(release 1.2). ``clk_apb`` has its own small tree in the register block.

Clock gates
~~~~~~~~~~~

Since release 1.2 the top gates the clock of 11,256 of its 17,544 flip-flops through 41 integrated
clock gates (``srt_clock_gate``, the kit's ICG cell): the capture registers, the merge tree's compare
and select stages, the level-3 spine stage, the result register and the core-side copies of the
configuration and filter registers. Each gate is open whenever its registers could take a value other
than the one they hold, and throughout its stage's reset; the specification (``doc/plan.rst``) lists
the gates and their enables. ``scan_en`` is each gate's test enable, so in shift every flip-flop is
clocked. With ``scan_en`` low the gates change nothing at the ports. With ``scan_en`` high in functional
operation the tiles' event buffers reload at every edge and their lists are wrong.

Each gate stands at the centre of its registers and drives its own subtree, which was built before the
column trees so that these balance it. Each enable is timed as an endpoint of its gate's setup and hold
checks (``make flat_timing``, release 1.2, where the worst setup path out of the tiles ends at a capture
gate's enable). A chip that times the block from its Liberty view sees none of this: the gates lie
behind the block's register arcs.


Power-up and reset
------------------

``rst_core_n`` and ``rst_apb_n`` are asynchronous, active-low inputs, each synchronized inside the block
in its own clock domain. Either may be asserted and released at any time while its clock runs, and
either may be applied alone later: a core reset keeps the configuration, and an APB reset keeps the
STATUS bits.

At power-up the configuration copy in the core holds unknown values until the register block's reset
values have crossed into ``clk_core``. ``rst_core_n`` must therefore outlast that crossing.

====  ===========================================================================================
step  requirement
====  ===========================================================================================
1     Supply on, ``clk_core`` and ``clk_apb`` running, ``scan_en`` low, both resets low.
2     ``rst_apb_n`` low for at least 4 ``clk_apb`` cycles.
3     ``rst_core_n`` low for at least 8 ``clk_core`` cycles, and until at least 4 ``clk_apb``
      cycles plus 8 ``clk_core`` cycles after ``rst_apb_n`` fell (45.9 ns at the nominal periods).
4     Program ``THRESH_r`` and ``MASK_r``, then start the link with a start-of-event beat.
====  ===========================================================================================

If the link sends no event before the end of step 3, ``rst_core_n`` may be released earlier. The
section "Resets" of the ports and registers specification derives the minimum lengths and gives the
edges at which each domain enters and leaves reset, and "Timing across the clocks" gives when a write
reaches the filters.


Port timing
-----------

The block's constraints assume the budgets below outside the block. They are referred to the clock edge
at the block's registers at their mean insertion delay: sign-off's ``at_mean_arrival`` takes as
reference the register clock pin nearest the mean. The chip's registers at the other end of these
ports must be clocked at that same arrival. Minimum delays are 0.

========================================================  ============  ===============  ===============
ports                                                     clock         input delay      output delay
========================================================  ============  ===============  ===============
``obj_r<r>_data``, ``obj_r<r>_valid``, ``obj_r<r>_sof``   ``clk_core``  330 ps
``res_data``, ``res_valid``                               ``clk_core``                   370 ps
APB inputs                                                ``clk_apb``   4 ns
APB outputs                                               ``clk_apb``                    4 ns
``scan_in``, ``scan_out``                                 the chain's   150 ps, 3 ns in  150 ps, 3 ns in
                                                          clock         shift            shift
``rst_core_n``, ``rst_apb_n``                             none          asynchronous
========================================================  ============  ===============  ===============

Every object and result bit has a register at its pin. The object port registers are clocked 60 ps
before the mean arrival and the result registers 30 ps after it, so that the ports meet hold at a
minimum delay of 0 under the derates. Sign-off's port register skew is 13.8 ps at SS, against a limit
of 5% of the period, 37.0 ps (top-1.2; 25.8 ps in top-1.1, 4.8 ps in top-r2). Outputs are characterized
with a load of 10 fF and inputs with a BUFx4 driver.


Link layer
----------

The link layer must deliver the eight regions' streams aligned. In every cycle the eight buses carry the
same pattern of valid and start-of-event bits, and each event of a region has N/8 = 4 valid beats that
start with a start-of-event beat. Beats may have idle cycles between them, as long as all regions idle
together. Events may follow back to back, one every 4 cycles.

A stream that breaks the framing rule loses the broken event and sets that region's ``FRAME_ERR`` bit.
Streams that are out of step give partial results, each the merge of the lists present in a cycle, and
set ``ALIGN_ERR``. After a core reset the block drops beats until the next start-of-event, so the link
should resume with a new event. If it resumes in the middle of one, the rest of that event sets
``FRAME_ERR`` and software should clear STATUS after the reset.


Scan
----

The block has 45 scan chains with one ``scan_in`` and one ``scan_out`` bit each. Bits 0 to 31 are the
tiles' chains, four per tile, and bits 32 to 44 the top's own. The chains are stitched by location in
layout, so the netlist carries them and the RTL ties ``scan_out[44:32]`` to zero.

================  ===========================  ============  ===========  ============
bits              chains                       clock         flip-flops   polarity
================  ===========================  ============  ===========  ============
4r, 4r+1, 4r+2    chains 0 to 2 of region      ``clk_core``  1,061 each   inverting
                  r's tile
4r+3              chain 3 of region r's tile   ``clk_core``  1,058        upright
32 to 42          top                          ``clk_core``  1,431 each   inverting
43                top                          ``clk_core``  1,421        inverting
44                register block               ``clk_apb``   382          upright
================  ===========================  ============  ===========  ============

The lengths are those of the stitching in runs tile-r1, top-r2, top-1.1 and top-1.2 alike, 4,241 flip-flops
per tile and 17,544 in the top. ``make scan_flush_tile`` and ``make scan_flush_top`` shifted through every chain of
those layouts with the simulator and found the polarity given, where an inverting chain returns the
complement of the bits shifted in. Every chain stays in one clock domain, and no chain ends on the
first stage of a synchronizer.

Both clocks shift at 100 MHz. The longest chain has 1,431 flip-flops, so one load takes 14.31 us. The
shift mode is signed off with 3 ns budgets on the scan pins and has +388.8 ps of setup at SS and
+8.0 ps of hold at FF (top-1.2). ``scan_en`` is common to all chains and is held constant in both
sign-off modes (0 functional, 1 shift), so no path from it is timed at sign-off. The chip must hold it
low in functional operation and change it only while both clocks are stopped, with at least one shift
period before the next clock edge. Layout buffered its tree against a 150 ps budget on ``clk_core`` and
a 600 ps bound to the ``clk_apb`` flip-flops.


Pins
----

=====  ===============================================================================================
edge   pins
=====  ===============================================================================================
west   the 2,064 object pins within the spine's height on every second M4 and M6 track, from bottom to
       top the buses of regions 0, 2, 4, 6, 7, 5, 3, 1, each in the order of its tile's input pins
       (reversed for the odd regions)
east   ``res_data`` and ``res_valid`` on M4 and M6 around the middle of the spine, ``res_valid`` at
       y = 115.536 um between bits 159 and 160
south  ``rst_apb_n``, ``clk_apb``, ``clk_core``, ``rst_core_n`` and ``scan_en`` on M5 in the channel
       between the second and third columns (x = 242.268 to 243.804 um), the APB inputs on M7 west of
       them and the APB outputs on M7 east of them, chain 44's pins beside the channel, the top's
       ``clk_core`` chain inputs below column 0 and outputs below column 3, and each tile's scan pins
       on M7 below that tile's west and east ends
north  none
=====  ===============================================================================================

Signals use M1 to M7 inside the block. M8 and M9 carry power only. Positions are those of runs top-r2,
top-1.1 and top-1.2, which agree.


Power and bumps
---------------

The block has one supply, with no power switches or level shifters. VDD and VSS bumps alternate column
by column on a 50 um array centred on the block. Each bump's 16 um pad lands on the three 1.8 um M9
straps of its net below it, at the bump's x - 7.0, x - 1.4 and x + 4.2 um, and these straps are the
block's supply pins in the abstract.

====  ==============================  ==================  =====  ========================
rail  columns, x = 17.92 + 50i um     rows, y um          bumps  mean current per bump
====  ==============================  ==================  =====  ========================
VDD   even, i = 0, 2, 4, 6, 8         15.6 + 50j,         25     9.4 mA
                                      j = 0 to 4
VSS   odd, i = 1, 3, 5, 7, 9          15.6 + 50j,         25     9.4 mA
                                      j = 0 to 4
====  ==============================  ==================  =====  ========================

The block draws 164.3 mW on the peak workload at the typical corner (0.7 V), 234.8 mA per rail, of which
88.7 mW in the eight tiles at the tile bench's activity and 75.6 mW in the top's own cells: 10.8 mW in
the clock tree, 21.5 mW in sequential cells, 43.3 mW in other cells (run top-1.2). Release 1.1,
without the clock gates, drew 190.5 mW, 101.8 mW of it in the top's cells. At 1.25 times that power a
bump carries 11.7 mA on average. Simulated flat under the top bench's workload, the block draws
156.4 mW, 75.6 mW in the top's cells and 10.1 mW in each tile (``make flat_power``, release 1.2).
One static solve of both supply networks from the bump feed points down to every tile's rails, at 1.25
times that power, gives at most 1.83% of drop (VSS, the top's own cells at the west edge) and at most
1.32% at any tile instance (``runs/srt_top_flat_ir.txt``, release 1.2), against 3%. The worst point did
not fall with the power: release 1.1 read 1.81% there. It is a hold buffer (``hold48972``) at the west
edge, where the object pins enter, and the drop at the top's cells on VDD fell from 1.23% to 0.86%. Sign-off's
own runs hold the top mesh to 1.8% (1.45% measured, top-1.2) and the tile to 0.6% (0.46%, tile-1.2). The west edge is the worst for
VSS because the last VSS bump column is 68 um from that edge, against 18 um for VDD; the east edge is
the mirror case for VDD but draws less current.
The chip's own drop to the bumps is not part of this budget.


Remaining weaknesses
--------------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - weakness
     - figure, run
   * - The top's hold margin at FF is small, on scan paths between drive registers of region 7.
     - +8.0 ps, top-1.2 (+5.2 ps in top-1.1)
   * - The configuration spread is held to 1.9 core periods, the skew that the crossing's unit bench
       covers, not to a bound derived from the synchronizers' resolution window.
     - 169.9 ps (0.23 periods) at SS, release 1.2
   * - Sign-off's DRC checks a sample of windows of 10 um.
     - 236 windows of the top's 1,176, top-1.2; 348 over two draws of top-1.1's layout; 36 of 66,
       tile-1.0
   * - One mutant of the gated top survives: the clock of one capture gate inverted, which no
       simulation without delays can show.
     - sign-off's mutants, top-1.2
   * - The balance of the clock at each tile against its spine registers was recorded per region
       only for an earlier layout.
     - 5.7 ps at SS, top-r1
   * - Flat power has no glitch power and averages the whole workload run; the flat drop is static
       with ideal feed points.
     - 156.4 mW, 1.83%, release 1.2
   * - No check reads the top's Liberty and LEF, the SPEF files or the written SDC as handed off.
     - ``make handoff``


Not in the hand-off
-------------------

- Timing views of the scan shift mode. Shift timing needs the netlist, SPEF and ``srt_top_shift.sdc``.
- SPEF per corner. Each level has one file for all corners.
- Test patterns and an at-speed capture mode. Only the chains, their lengths and polarities are given.
- A power intent file, a current model of the block for the chip's grid, and antenna data in the
  abstracts.
- The RTL, benches and reference model, which stay in the repository.
