Integration notes
=================

Greywacke-SRT is delivered as the hard block ``srt_top``, 489.456 x 233.28 um in ASAP7, with eight
placements of the hardened tile ``srt_tile`` inside it. It takes the object streams of eight detector
regions from the link layer on its west edge and gives the global top eight objects to the decision
logic on its east edge. An APB3 register block on its own clock sets a momentum threshold and an object
mask per region and reports errors. The ports and registers are specified in full in the ports and
registers specification. These notes give what the chip around the block must provide.


Clocks
------

==============  ===========================  =================================================
clock           functional mode              scan shift mode
==============  ===========================  =================================================
``clk_core``    740.7 ps (1.35 GHz)          10 ns, ``scan_en`` held at 1
``clk_apb``     10 ns (100 MHz)              10 ns, ``scan_en`` held at 1
==============  ===========================  =================================================

The two clocks are asynchronous to each other in both modes, and the block has its own synchronizers
for every path between them. Both clock pins are on the south edge, in the channel between the second
and third tile columns. The block's clock trees start at these pins. The constraints model each clock
pin and each input as driven by a BUFx4 cell.


Resets
------

``rst_core_n`` and ``rst_apb_n`` are asynchronous, active-low inputs. Each is synchronized inside the
block in its own clock domain, so the chip may assert and release them at any time, without a timing
relation to either clock. Each must stay low for its minimum length while its clock runs.

==============  ======================  ======================================================
reset           minimum length          resets
==============  ======================  ======================================================
``rst_core_n``  8 ``clk_core`` cycles   object path, tiles, merge tree, STATUS bits
``rst_apb_n``   4 ``clk_apb`` cycles    register block (threshold, mask, clear request)
==============  ======================  ======================================================

Either reset may be applied alone. A core reset keeps the configuration, and an APB reset keeps the
STATUS bits. At power-up both are applied, and ``rst_core_n`` must then stay low until at least 4
``clk_apb`` cycles plus the configuration crossing time after ``rst_apb_n`` falls, unless the link sends
no event before then. Otherwise the first events are filtered with whatever configuration the core
held at power-up.


Port timing
-----------

The block's constraints assume the following budgets outside the block, referred to the clock at its
pin. Minimum delays are 0 unless stated.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports
     - clock
     - input delay
     - output delay
   * - ``obj_r<r>_data``, ``obj_r<r>_valid``, ``obj_r<r>_sof``
     - ``clk_core``
     - 330 ps
     -
   * - ``res_data``, ``res_valid``
     - ``clk_core``
     -
     - 370 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``clk_apb``
     - 4 ns
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``clk_apb``
     -
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 150 ps, 3 ns in shift
     - 150 ps, 3 ns in shift
   * - ``rst_core_n``, ``rst_apb_n``
     - none
     - asynchronous
     -

Outputs are characterized with a load of 10 fF. Every object and result bit has a register at its pin,
so the budgets leave the rest of the cycle to the chip's wires.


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

The block has 45 scan chains with one ``scan_in`` and one ``scan_out`` bit each. ``scan_en`` is common to
all chains and must be low in functional operation.

==========  ============================  ===================  ===============================
bits        chains                        clock                length
==========  ============================  ===================  ===============================
0 to 31     chain c of region r's tile    ``clk_core``         about 1,060 flip-flops
            is bit 4r + c
32 to 43    top logic                     ``clk_core``         about 955 flip-flops
44          register block                ``clk_apb``          382 flip-flops
==========  ============================  ===================  ===============================

All scan pins are on the south edge on M7. A tile's eight scan pins lie below that tile, and the top's
chain pins lie beside the channel between the second and third columns. Every chain stays in one clock
domain, and no chain ends on the first stage of a synchronizer. The chains are stitched in layout, so
the RTL ties the ``scan_out`` bits 32 to 44 to zero and the netlist from layout carries the chains.


Pins
----

=====  ===============================================================================================
edge   pins
=====  ===============================================================================================
west   the 2,064 object pins within the spine's height on every second M4 and M6 track, from bottom to
       top the buses of regions 0, 2, 4, 6, 7, 5, 3, 1, each in the order of its tile's input pins
east   ``res_data`` and ``res_valid`` on M4 and M6 around the middle of the spine, ``res_valid`` between
       bits 159 and 160
south  ``clk_core``, ``clk_apb``, ``rst_core_n``, ``rst_apb_n`` and ``scan_en`` on M5 in the middle
       channel, the APB inputs and top scan inputs on M7 west of it, the APB outputs and top scan
       outputs on M7 east of it, the tiles' scan pins on M7 below the tiles
north  none
=====  ===============================================================================================

Signals use M1 to M7 inside the block. M8 and M9 carry power only.


Power
-----

VDD and VSS bumps alternate column by column on a 50 um array centred on the block, ten columns at
x = 17.92 + 50i um and five rows at y = 15.6 + 50j um (i = 0 to 9, j = 0 to 4). VDD bumps are on the
even columns and VSS bumps on the odd ones, 25 of each. Each bump's 16 um pad lands on the three
1.8 um M9 straps of its net below it, at the bump's x - 7.0, x - 1.4 and x + 4.2 um, and these straps
are the block's supply pins. The block has one supply, with no power
switches or level shifters.

The block draws 188.1 mW on the peak workload at the typical corner (sign-off, run top-r2; 178 mW was
the planning figure). Its static IR drop is
held to 1.8% of the supply in the top mesh and 0.6% inside each tile at that power, which together meet
the 3% limit at 1.25 times the power. Measured: 1.39% (VDD) and 1.54% (VSS) in the top mesh (run
top-r2), 0.46% inside the tile (run tile-r1), and at most 2.21% summed at a tile instance at 1.25 times
the power (``runs/srt_top_flat_ir.txt``). The chip's own drop to the bumps is not part of this budget.


Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and collects them under ``build/handoff/``,
one folder per level.

=====================  ==========================================================================
view                   content
=====================  ==========================================================================
GDS                    the routed block with the eight tile instances merged in
LEF                    abstract of ``srt_top`` (outline, pins, obstructions), and of ``srt_tile``
Liberty                timing views of ``srt_top`` and ``srt_tile`` at the SS, TT and FF corners,
                       each written in a session of its own from the functional constraints without
                       port drivers; the top's view leaves out the crossings' set_max_delay bounds,
                       which the timing model cannot hold
netlist                the routed Verilog netlist of each level, with the scan chains
SPEF                   parasitics of each level; the kit has one set of extraction rules, which
                       serves every corner, so there is one file per level
SDC                    the block's constraints for the functional and the scan shift mode, read from
                       the folder above ``constraints/``; they source the sign-off command's
                       ``sdc.tcl`` for the port budgets at the mean clock arrival
=====================  ==========================================================================

The README lists the sign-off status of the release and the figures measured on it.
