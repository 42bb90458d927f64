Ports and registers
===================

Greywacke-SRT has two levels with ports of their own. The sorter tile ``srt_tile`` is hardened once and
placed eight times, and the top level ``srt_top`` is the block's boundary to the chip. This document
specifies everything that is seen at the ports and registers of both levels, including the outcome
wherever two requests can meet on one address or resource. Every port is synchronous to the clock given
in its table, except the two reset inputs of the top.


Objects and order
-----------------

An object is 32 bits.

========  ======  =========================
field     bits    meaning
========  ======  =========================
pt        11:0    transverse momentum
eta       19:12   pseudorapidity
phi       27:20   azimuth
quality   31:28   quality
========  ======  =========================

An object with pt = 0 is no object. The link layer sends zero objects in unused positions, and an object
that the top suppresses becomes all zeros. A beat carries eight objects, lane l in bits 32l+31 to 32l.
The index of an object in its event is 8 x beat + lane, where beat 0 is the start-of-event beat.

Object a beats object b when pt_a > pt_b, or when the two momenta are equal and a has the lower index.
This is a total order, so every event yields exactly eight sorted entries, and zero-momentum objects
fill the places that nonzero objects leave, in index order. In a tile the index is the local one. At the
top the order uses the global index 32 x region + local index, so equal momenta go to the lower region
and then to the lower local index. A result of the top equals the top eight of one sort of all the
objects of the eight regions.


Tile
----

=================  ====  =====  ======================================================================
port               dir   width  description
=================  ====  =====  ======================================================================
``clk_core``       in    1      clock, 740.7 ps
``rst_n``          in    1      synchronous reset, active low
``in_data``        in    256    beat, lane l in bits 32l+31 to 32l
``in_valid``       in    1      ``in_data`` and ``in_sof`` hold a beat
``in_sof``         in    1      the beat is the start of an event
``out_data``       out   296    sorted list, slot k in bits 37k+36 to 37k
``out_valid``      out   1      ``out_data`` holds a sorted list
``scan_en``        in    1      scan shift enable, 0 in functional operation
``scan_in``        in    4      scan chain inputs, one per chain
``scan_out``       out   4      scan chain outputs (tied to 0 in the RTL, stitched in layout)
=================  ====  =====  ======================================================================

``in_data`` and ``in_sof`` are ignored in every cycle in which ``in_valid`` is low. One framing rule
holds at the tile and at the top's filter.

- Valid beats are dropped until a start-of-event beat opens an event.
- A start-of-event beat inside an open event discards the open event and opens a new one, with itself as
  beat 0.
- An event closes after N/8 valid beats, 4 at N = 32.
- Beats of an event need not come in consecutive cycles.

Slot k of ``out_data`` holds {index[4:0], object[31:0]} of the object of rank k, where slot 0 is the
highest. Each event gives one sorted list, with ``out_valid`` high for one cycle. ``out_data`` is all
zeros in every cycle in which ``out_valid`` is low.

If the last beat of an event is at the input ports in cycle 0, its sorted list is at the output ports in
cycle 5. Events may follow back to back, so the tile takes one event every N/8 cycles.

A cycle t with ``rst_n`` low refuses the beat of that cycle, closes the open event, and cancels every
event whose list is due after cycle t. From cycle t + 1 on, ``out_valid`` is low and ``out_data`` is
zero until a new event's list comes out. One cycle of reset is enough, from any state, and the beat of
the first cycle with ``rst_n`` high is accepted.


Top
---

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 12 44

   * - port
     - dir
     - width
     - clock
     - description
   * - ``obj_r<r>_data``, r = 0 to 7
     - in
     - 256
     - ``clk_core``
     - beat of region r
   * - ``obj_r<r>_valid``
     - in
     - 1
     - ``clk_core``
     - the bus holds a beat
   * - ``obj_r<r>_sof``
     - in
     - 1
     - ``clk_core``
     - the beat is the start of an event
   * - ``res_data``
     - out
     - 320
     - ``clk_core``
     - result, slot k in bits 40k+39 to 40k
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - ``res_data`` holds a result
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``clk_apb``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 8
     - ``clk_apb``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``clk_apb``
     - transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - transfer error
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 740.7 ps
   * - ``clk_apb``
     - in
     - 1
     -
     - register clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - none
     - core reset, asynchronous input, active low
   * - ``rst_apb_n``
     - in
     - 1
     - none
     - register reset, asynchronous input, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 45
     -
     - one scan chain per bit (bits 32 to 44 of ``scan_out`` are tied to 0 in the RTL)

Object streams
~~~~~~~~~~~~~~

Each region's stream follows the framing rule of the tile, applied by the region's filter, which passes
only beats of open events to the tile. ``obj_r<r>_data`` and ``obj_r<r>_sof`` are ignored while
``obj_r<r>_valid`` is low. ``FRAME_ERR[r]`` is set when a valid beat arrives with no open event and no
start-of-event, and when a start-of-event arrives inside an open event.

The filter replaces an object by all zeros when ``MASK_r`` has the bit of its local index set or when its
pt is below ``THRESH_r``. A whole event, its start-of-event beat included, is filtered with the values
of ``THRESH_r`` and ``MASK_r`` that the core holds when its start-of-event beat reaches the filter. The
configuration timing section below gives that moment as seen at the ports.

Alignment
~~~~~~~~~

The eight streams must be aligned. In every cycle all eight buses carry the same pattern of valid and
start-of-event bits, as a synchronous link layer delivers them. The regions' lists then reach the merge
tree in the same cycle, and each event gives one result.

When the streams are not aligned, or when a framing error drops an event in some regions only, the lists
of one event reach the merge tree in different cycles. The tree forms a result in every cycle in which
at least one region's list arrives. A region whose list is absent in that cycle contributes eight
all-zero entries, which stay all zero (region, index and object) in the result. Among entries of equal
momentum, an absent region's all-zero entries take that region's place in the order. The result is then
the merge of the lists present, and ``ALIGN_ERR`` is set.

Results
~~~~~~~

Slot k of ``res_data`` holds {region[2:0], index[4:0], object[31:0]}, with slot 0 the highest in the
global order. Each result has ``res_valid`` high for one cycle, and ``res_data`` is all zeros in every
cycle in which ``res_valid`` is low.

If the last beats of an event are at the object ports in cycle 0, its result is at ``res_data`` in cycle
16 with the spine depths as built (``SPINE_LEVEL3_DEPTH`` = 1, and ``SPINE_INPUT_DEPTH``,
``SPINE_LEVEL2_DEPTH`` and ``SPINE_RESULT_DEPTH`` = 0). Each register that the depths add or remove
moves it by one cycle. The top takes one event every N/8 cycles, like the tile.


Register interface
------------------

The register block is an APB3 completer on ``clk_apb``. A transfer has a setup phase (``apb_psel`` high,
``apb_penable`` low) and an access phase (both high), and it completes at the rising edge of the access
phase at which ``apb_pready`` is high. Out of reset the block has no wait states, so ``apb_pready`` is
high and every access phase lasts one cycle. A write takes effect at the edge at which it completes.

- ``apb_pready`` is low while ``rst_apb_n`` holds the block in reset, and no transfer completes then. An
  access phase that is held through the reset completes at the first edge after the reset ends.
- ``apb_pslverr`` is high in the access phase of a transfer to an address that the map does not name,
  and low in every other cycle. Such a read returns zero and such a write is ignored.
- ``apb_prdata`` holds the register's value in the access phase of a read and is zero in every other
  cycle.
- While ``apb_pready`` is low, ``apb_pslverr`` and ``apb_prdata`` are zero.

The address decode is exact on all eight bits. Registers are words, so an address that is not a multiple
of 4 is not in the map.

==============  =============  =========  ====================================  ========
address         register       bits       access                                reset
==============  =============  =========  ====================================  ========
0x00 + 8r       ``THRESH_r``   11:0       read, write                           0
0x04 + 8r       ``MASK_r``     31:0       read, write                           0
0x40            ``ID``         7:0        read (a write is ignored, no error)   0x20
0x44            ``STATUS``     8:0        read, write one to clear              0
==============  =============  =========  ====================================  ========

``THRESH_r`` holds region r's momentum threshold. An object with pt below it is suppressed, so 0 passes
every object. Bits 31:12 read as zero and ignore writes.

``MASK_r`` bit i suppresses the object of local index i in region r.

``ID`` holds N, the number of objects per tile, in bits 7:0, and reads 0x00000020. The other bits read
as zero.

``STATUS`` bit 0 is ``ALIGN_ERR`` and bit r + 1 is ``FRAME_ERR[r]``. Both are sticky. Writing a one
clears the bit, writing a zero leaves it, and a write never sets a bit. Bits 31:9 read as zero and
ignore writes. A STATUS write completes without wait states, and its clear takes effect in ``clk_core``
some cycles later, as given below.


Timing across the clocks
------------------------

The configuration and STATUS cross between ``clk_apb`` and ``clk_core``. Below, W is the ``clk_apb``
edge at which a write completes, and the ``clk_core`` edges that follow W are counted 1, 2, 3 and so on.
Every figure holds with ``SPINE_INPUT_DEPTH`` at 0, as built. The figures in edges hold at any periods
at which one ``clk_apb`` cycle is longer than 5 ``clk_core`` cycles.

An event whose start-of-event beats are taken by the object ports at core edge k is filtered with the
old value of a register written at W when k <= 5, and with the new value when
k >= 8. In between it takes one or the other. A register is always taken whole,
never as a mix of its old and new bits. ``THRESH_r`` and ``MASK_r`` are separate registers, so an event
can see a new threshold with an old mask when its start falls between two writes. Writes take effect in
the core in the order in which they complete.

``FRAME_ERR[r]`` is set at the end of cycle 2, counting as cycle 0 the cycle in which
the beat that breaks the framing rule is at the object port. ``ALIGN_ERR`` is set at the end of cycle
8, counting as cycle 0 a cycle in which some regions, but not all, receive the last
beat of an event at their ports.

A read of STATUS that completes at the 4-th ``clk_apb`` edge after a bit has
changed in ``clk_core``, or later, returns the new value. A read that completes no later than the
2-th edge returns the old value. Reads in between return either, bit by bit.

A STATUS write that completes at W clears the bits named by its ones at a single core edge C with
3 <= C <= 5. A bit set before edge C is cleared. A bit set at
edge C or later stays set, so a set and a clear in the same cycle leave the bit set.


Resets
------

Each reset input is taken through a two-flop synchronizer in its own clock domain, so assertion and
release act at clock edges. Below, A is the first edge of the domain's clock at which the
synchronizer's first flip-flop holds the input low, and B the first at which it holds it high again. In
simulation A and B are the first rising edges after the input falls and rises.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_core_n`` resets the object path and the STATUS bits, and nothing on the register side.

==================  ==========================================================================
``clk_core`` edge   effect
==================  ==========================================================================
A + 3               The object ports refuse beats from this edge on. ``res_valid`` goes low and
                    ``res_data`` to zero, and results that were not yet at the port are lost.
A + 4               Filters, spine registers, capture registers, merge tree and STATUS bits are
                    cleared.
A + 5               The tiles are reset.
B + 4               Filters, spine, capture, merge tree and STATUS run again.
B + 5               The tiles run again, and the object ports take the first beat after the reset.
==================  ==========================================================================

Every event that the ports accepted before A + 3 and whose result was not at the port by then is
discarded. The reset closes every open event, so the first beats after B + 5 are dropped until a
start-of-event beat arrives. If the link is in the middle of an event at the release, the rest of that
event sets ``FRAME_ERR`` of every region that receives it. The configuration in the core, the register
block and the clear toggle's synchronizer are not reset, so the configuration is kept and no clear
request is made or lost. STATUS reads as zero once the cleared bits have crossed.

APB reset alone
~~~~~~~~~~~~~~~

``rst_apb_n`` resets the register block and nothing in ``clk_core``.

==================  ==========================================================================
``clk_apb`` edge    effect
==================  ==========================================================================
A + 1               The last transfer before the reset can complete. ``apb_pready`` goes low.
A + 2               ``THRESH_r``, ``MASK_r``, the clear mask and the clear toggle are reset.
B + 1               ``apb_pready`` goes high after this edge.
B + 2               The first transfer after the reset completes.
==================  ==========================================================================

The reset values of ``THRESH_r`` and ``MASK_r`` cross to the core like a write that completes at A + 2,
so events that start after that crossing pass every object. The STATUS bits are kept, and so is any clear
already requested. The clear mask and the toggle are reset at the same edge, so the core either sees no
toggle edge or sees one with an all-zero mask, and no STATUS bit is erased.

Both resets
~~~~~~~~~~~

With both resets asserted, each domain behaves as described above. The core's configuration copy takes
the reset values only after the register block's reset has crossed. From a power-up state its contents
are unknown until then, and an event that starts earlier is filtered with unknown values. At power-up
``rst_core_n`` must therefore stay asserted until at least 4 ``clk_apb`` cycles plus
8 ``clk_core`` cycles after ``rst_apb_n`` falls, unless the link sends no event
before then.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay asserted at its input until the last register of its domain has entered reset. Every
register then holds reset for at least one common cycle, and the release starts from a state in which the
whole synchronizer and distribution chain is asserted. Edge A comes at most one cycle after the input
falls, plus the flip-flop's setup time, because an edge inside the setup window may resolve either way
and the next one is clean.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - ``rst_core_n``
     - ``rst_apb_n``
   * - input falls to edge A
     - 1 cycle
     - 1 cycle
   * - synchronizer output
     - A + 1
     - A + 1
   * - distribution taps tap0, tap1
     - A + 2, A + 3
     -
   * - tile reset register
     - A + 4
     -
   * - last register enters reset
     - A + 5 (tile control)
     - A + 2 (register block)
   * - input held low through that edge
     - 6 cycles after A, 7 in all
     - 3 cycles after A, 4 in all
   * - specified minimum
     - 8 ``clk_core`` cycles
     - 4 ``clk_apb`` cycles

The core minimum keeps one cycle in hand over the chain. The pipeline itself needs less. The tiles'
reset (A + 5 to B + 4) must overlap the capture registers' (A + 4 to B + 3), or a list that a tile sent
before the reset could be captured after it. That takes B >= A + 2, an input low for 3 cycles.
Neither reset touches a crossing that would add to its length. ``rst_core_n`` leaves the configuration
path and the clear toggle's synchronizer running, and ``rst_apb_n`` changes the clear mask and toggle at
one edge.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A write to ``THRESH_r`` or ``MASK_r`` meets a core reset.
     - The write completes, and the core takes the new value as it would without the reset. Events after
       the reset use it according to the configuration timing.
   * - A STATUS write meets a core reset.
     - The write completes. The clear acts on bits that the reset holds at zero, and no clear request is
       left over for the cycles after the reset.
   * - A STATUS read meets a core reset.
     - Each bit reads either its value before the reset or zero. A read that completes at the
       4-th ``clk_apb`` edge after core edge A + 4, or later, reads zero.
   * - A new error meets a core reset in the same cycle.
     - The reset wins and the bit is zero.
   * - A STATUS clear meets a new error of the same bit.
     - A set at the clear's edge C or later wins and the bit stays set. A set before C is cleared.
   * - A configuration write meets an event start.
     - The event takes the old or the new value of each register whole, by the configuration timing, and
       keeps it for all its beats.
   * - Two writes to the same register.
     - They complete in order, at least two ``clk_apb`` cycles apart. The core takes both in order, and
       the first value is in force between them for events that start then. Two STATUS writes clear in
       order, each with its own ones.
   * - A STATUS read meets a clear.
     - Each bit reads either its value before the clear or after it. A read that completes at the
       4-th ``clk_apb`` edge after edge C, or later, reads the cleared value,
       unless the bit was set again.
   * - An APB reset alone, after an odd number of STATUS writes.
     - The toggle returns to 0 with an all-zero mask. The core clears nothing, and every STATUS bit is
       kept.
   * - An APB reset meets a STATUS write one cycle earlier.
     - The clear of that write is carried out, because the core acts on the toggle within
       5 core edges, less than one ``clk_apb`` cycle.
   * - An APB reset meets a configuration write.
     - A write completing at A + 1 is overwritten at A + 2. The core takes the reset values whole.
   * - A core reset alone.
     - No clear request appears, the configuration is kept, and the register side is not disturbed.
   * - A transfer in the first cycle after ``rst_apb_n`` ends.
     - It completes at edge B + 2 without wait states, or at that edge after being held by
       ``apb_pready``.
   * - A beat in the first cycle after ``rst_core_n`` ends.
     - The beat taken at edge B + 5 is accepted, and a start-of-event there opens an event normally.
   * - A start-of-event beat inside an open event.
     - The open event is discarded, the new one opens with this beat as beat 0, and ``FRAME_ERR`` of the
       region is set.
   * - ``ALIGN_ERR`` and ``FRAME_ERR`` in the same cycle.
     - Both are set. They are separate bits.

No other resource of the design is written from two sides.
