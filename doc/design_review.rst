Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan.
A second review followed on the configuration and STATUS crossings. Each finding was shown with a
failing case, and the plan was fixed as stated below. Rows D1 to D12 come from the first review and C1
and C2 from the second. Rows G1 to G6 come from a review of the clock gates of release 1.2, made with
the requirements, the plan and the released RTL, specification and constraints. A run marked planned
does not exist yet.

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
     - The crossing paths are bounded by ``set_max_delay -ignore_clock_latency`` at 600 ps, under one
       core period, each release measures the spread of every register's bits against 1.9 core periods
       (``make config_spread``), and whole registers are compared (three samples since C1).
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
   * - G1
     - An enable was named by the wrong side of its register. The result register gated on ``res_valid``
       (its own output) opens in the two cycles after the tree's list was at its input, so it never
       loads the list and every result reads zero. The merge rows were ambiguous the same way.
     - serious
     - Every enable is the valid of the data at the register's input, with the output-side term only
       where the register must return to zero (the result register).
     - top run workload of the locked bench, and every other run that sees a result
   * - G2
     - Reset no longer cleared gated data registers. A core reset at edge A+4 clears the valid pipeline
       while a merged list sits in a level-1 output register, and with the gate shut the list could
       enter the next partial result. After a scan load and an 8-cycle reset ``res_data`` stayed at the
       shifted ones while ``res_valid`` was low.
     - serious
     - Each stage's reset opens its gates, and an absent list is masked with its valid at every merge
       input, so a held list never reaches a result.
     - reset-phase bench ``tests/top/srt_top_reset_phase_tb.sv`` (a core reset at each of the four
       event phases and with a list in every pipeline place, then misaligned and partial events,
       every cycle checked; also from eight random starts), random-start runs of the locked bench, and
       ``make scan_reset_top`` on the final netlist (ones shifted into every chain, then the shortest
       reset), which fails on a result gate without its reset term
   * - G3
     - Configuration copies gated on a change missed their own load. A sample that changes in cycle 3
       is taken by the core copy at edge 5, after a gate opened only on the change has closed again, so
       no APB write, APB reset value or power-up value reached the filters.
     - serious
     - The core copy is gated on its sample differing from it, and each filter copy on its input
       differing from it.
     - top runs config and reset_apb of the locked bench, the config run from random starts (power-up
       from random contents), the crossing's unit bench
   * - G4
     - The 81 mW target was out of reach by the plan's own figures. At 1.7 uW a clock pin, gating
       two cycles in four saves about 14 mW in all, not the 21 mW counted.
     - serious
     - Estimates redone for clearing (about 88 mW) and for masking absent lists (about 81 mW), and the
       target set at 85 mW, a goal of sign-off (``top_own_power_mw``).
     - placed trial of both designs (``runs/power.rst``), sign-off's power of the gated top
   * - G5
     - A scan hop from a gated to an ungated flip-flop meets its common clock above the gate, which costs
       about 5 ps of hold at FF under the derates, the whole margin.
     - minor
     - Chains are stitched by clock net first, and the flow repairs what remains.
     - sign-off's hold at FF in the shift mode
   * - G6
     - Hold out of the tiles is +5.7 ps at FF, so a gated capture subtree balanced at SS alone could
       break it.
     - minor
     - The gated subtrees are built first and the column trees balance each gate with the tiles, and
       the skew between tiles and spine registers is reported at SS and FF.
     - ``make flat_timing`` across the boundary at FF, the clock report of the tree stage
