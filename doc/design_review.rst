Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan.
A second review followed on the configuration and STATUS crossings. Each finding was shown with a
failing case, and the plan was fixed as stated below. Rows D1 to D12 come from the first review and C1
and C2 from the second. A run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - The merge paired lists by arrival cycle, not by event. One extra spine register on the level-2
       path of columns 0 and 1 made regions 0 to 3 reach level 3 a cycle after regions 4 to 7, and every
       event gave two partial results. A gap on one region's link did the same.
     - serious
     - Equal register depth on every region path and on both inputs of every merge, built from one
       depth parameter per segment. The input streams must be aligned, and misaligned streams give
       defined partial results and set ``ALIGN_ERR``.
     - top runs regions07 and align
   * - D2
     - The tile mirroring was inverted. Tile ports are on the south edge, so mirroring the north row
       turned all eight port edges away from the spine and forced 1,132 pins per column through 10 um
       channels.
     - serious
     - North row R0, south row MX.
     - the floorplan check (pin sides and orientations)
   * - D3
     - The start-of-event beat was filtered with the previous configuration. With ``THRESH_0`` raised
       from 0 to 100 between events, object 2 (beat 0, pt 60) passed while object 9 (beat 1, pt 60) was
       zeroed.
     - serious
     - The whole event, its start-of-event beat included, uses the configuration present at its
       start-of-event beat.
     - top run config
   * - D4
     - The popcount did not fit one cycle, and a later select read the next event's objects. Seven FAx1
       levels took 750 to 880 ps against 740.7 ps, and a select at edge 6 at N = 24 gathered event B's
       objects with event A's select lines.
     - serious
     - The first adder levels moved into stage 3 as partial counts. Objects are held from the operand
       load to the select edge in a number of copies derived from N and the stage count.
     - placed timing of the tile at SS, the sizes bench at N = 16, 24 and 32, tile run workload
   * - D5
     - The tile floorplan pushed all object buses across the tile. Inputs in the west half and select in
       the east half put at least 1,408 wires across the 55 um midline, about 75% of M4 and M6.
     - serious
     - A bit-sliced band along the port edge, each slice holding one object bit's pins, buffer and
       operand bits and select gates. The pin order follows the slices and is the spine's bus order.
     - the tile's trial global route (overflow), the floorplan check (pin order)
   * - D6
     - Framing was decided twice, differently, and broke after every mid-traffic reset. After a core
       reset the tile built A2, A3, B0, B1 into one event while the filter masked B0 and B1 as indices
       0 to 15.
     - serious
     - One framing rule, implemented identically in the filter and the tile. The filter forwards only
       beats of open events, and ``FRAME_ERR`` is kept per region.
     - tile runs framing and reset, top runs framing and reset_core
   * - D7
     - The configuration crossing took a mixed value when bits were skewed. With ``THRESH_r`` going from
       0x0FF to 0x100 and bits 7:0 arriving 800 ps before bit 8, the synchronized value read 0x000 for
       two samples and was taken.
     - serious
     - The crossing paths are bounded by ``set_max_delay -ignore_clock_latency`` under one core period,
       the synchronizers are placed together, and whole registers are compared (three samples since
       C1).
     - top run config, sign-off's crossing check (passes on the routed top)
   * - D8
     - The port stages entered reset last. With one reset chain, the west-edge registers accepted beats
       for several cycles after the tiles were already in reset.
     - minor
     - The port stages and ``res_valid`` take reset from the earliest and the latest distribution taps
       together, so they enter reset first and leave it last.
     - tile run reset, top runs reset_core and reset_both
   * - D9
     - ``out_data`` was undefined while ``out_valid`` was low. It was X after reset and could show a mix
       of two events with back-to-back events.
     - minor
     - ``out_data`` and ``res_data`` are all zeros whenever their valid is low.
     - every run of both benches, in every cycle
   * - D10
     - The cell ceilings were misquoted and the top estimate was low. The limits are 76,000 and 60,000
       cells, and about 11,000 flip-flops put the top near 38,000 cells rather than 30,000.
     - minor
     - The plan's budget table was corrected.
     - first synthesis of each level
   * - D11
     - The IR split was weighted the wrong way. A tile's own drop was seen at about 0.2%, while a bump
       mesh on thin M9 read 1.3% to 2.7%.
     - minor
     - Top 1.8% and tile 0.6% of the 2.4% available at 1.0 times the power.
     - sign-off's IR check (tile 0.46% against 0.6%, run tile-r1; top 1.54% against 1.8%, run top-r2),
       the flat analysis per tile instance at 1.25 times the power (``make flat_ir``: worst 2.21% of
       3%, run top-r2)
   * - D12
     - Balancing the top tree to the tile's timing view added about 25 ps of skew. The view added the
       clock port's driving cell to every arc, which gave about 16 ps hold misses on 4,440 boundary
       paths.
     - minor
     - Views written without ``set_driving_cell``, one corner per session, and the top tree balanced to
       the measured insertion delay.
     - flat timing across both levels at the fast corner (``make flat_timing``: worst hold +4.1 ps,
       worst hold across the tile boundary +15.9 ps)
   * - C1
     - The configuration crossing could still pass a mixed value. Launch and capture clock skew, which no
       constraint bounds, can spread the arrival of one register's bits over more than one core period.
       A mixed value then persists for two samples and the two-sample rule takes it.
     - serious
     - The core loads its copy of a register only when three consecutive synchronized samples agree,
       which holds while the spread stays under two core periods.
     - unit bench ``tests/units/srt_config_crossing_tb.sv`` (2,000 writes with each bit skewed by up
       to 1.9 core periods: no mixed value, against 36 with the two-sample rule), top run config,
       measured spread on the routed top (``make config_spread``: at most 0.22 core periods at SS,
       run top-r2)
   * - C2
     - An APB reset alone could erase sticky STATUS errors through the clear toggle. After an odd number
       of STATUS writes the reset returned the toggle to 0, and the core saw a toggle edge with the last
       written mask still in place.
     - minor
     - The clear mask is reset together with the toggle, so that edge carries an all-zero mask. The
       core-side toggle synchronizer and edge register have no reset, so a core reset alone makes no
       clear request either.
     - top runs reset_apb and status
