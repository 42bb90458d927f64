Top sign-off
============

First whole run (top-r1)
------------------------

The whole sign-off run of the routed top, on the signed-off tile, took 2 hours 40 minutes with four
cores and ended in ``SIGNOFF FAIL srt_top``. Its layout was built before the last change to the top's
repair stage, so it is close to but not exactly run top-r1 (commit 7b6e539). 26 checks pass, among them bench, coverage, mutants, gate simulation, equivalence, RTL match, crossings,
routing, LVS, slack, clocks and levels. Four checks fail, each listed in ``signoff/pending``.

==========================  ============  ==============================================================
check                       result        report lines and cause
==========================  ============  ==============================================================
ir                          cannot run    ``power.sources: ['M9', 5.16, 8.68] lies on no wire of VDD``.
                                          The generated feed points come from an earlier grid and miss
                                          the M9 straps of the routed top, so no drop was computed.
drc                         2 rules       ``M9.W.5``: 10 markers, the 20 um M9 straps under the bump
                                          columns against a 2 um maximum width. ``V6.S.1-2-3``: 192,760
                                          markers, V6 cuts between the M6 and M7 straps closer than
                                          45 nm.
electrical                  1 item        ``port_buffers``: apb_penable, apb_psel, obj_r1_valid,
                                          obj_r2_valid, obj_r4_valid and two more ports reach logic
                                          with no buffer.
record                      cannot run    no row for ``srt_top`` in ``runs/signoff.csv`` yet.
==========================  ============  ==============================================================

=============================  ===========
figure                         measured
=============================  ===========
setup, func SS / TT / FF       +58.8 / +165.2 / +216.7 ps
hold, func SS / TT / FF        +13.3 / +7.0 / +4.1 ps
setup, shift SS                +398.6 ps
clock insertion at SS          404 ps
clock skew, all registers      77 ps
port register skew             6.7 ps
clock pin slew at TT           28.1 ps
power on the workload, TT      189.7 mW (88.7 mW in the eight tiles)
router DRC                     0
placed cells, top alone        91,363
cells at all levels            198,809
utilization                    55.1%
die                            112,274 um2
=============================  ===========

The fixes for the next run are in the top's grid and repair stages: several M9 straps of at most 2 um
under each bump column in place of one 20 um strap, a cut pitch on the M6 to M7 connection that keeps
V6 cuts 45 nm apart, a buffer on every switching port, and feed points generated again from the routed
grid. The slowest parts of the run were the DRC windows (2.7 hours of the four cores' time) and the
mutant runs. Hold at FF has 4.1 ps of margin.

Second whole run (top-r2)
-------------------------

The layout of commit 80a28a1, whose grid has three M9 straps of 1.8 um under each bump column, M8 as
0.48 um straps with two in three on VSS, a cut pitch of 0.078 um on the M2 to M7 connection, and
feed points on every strap under each bump's pad. The repair stage's port buffers are in place. The
run was ``signoff run signoff/srt_top.toml --record -j 11``, on the tile of run tile-r1, and took 98
minutes. It ended in ``SIGNOFF PASS srt_top: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record`` (record: the figures were written to ``runs/signoff.csv``). A clean checkout of
commit 632469e rebuilt both levels' final DEFs bit for bit the same as this run's.

==========================  ==============================================================
check                       first run's failure, and now
==========================  ==============================================================
ir                          ``drop/VDD: 1.3867 % (at most 1.8), 9.71 mV at g_region[1].u_tile``;
                            ``drop/VSS: 1.544 % (at most 1.8), 10.8 mV`` at a hold buffer in the
                            west band (1.377, 94.5), with 225 feed points per rail
drc                         ``ran 236 of the die's 1176 windows``; no rule beyond the stock ones
                            (M9.W.5 and V6.S.1-2-3 are gone); 1,345,946 stock markers not judged
electrical                  13 of 13 items pass, ``port_buffers`` among them
record                      15 figures written with ``--record``
==========================  ==============================================================

=============================  ===========
figure                         measured
=============================  ===========
setup, func SS / TT / FF       +60.5 / +180.1 / +225.3 ps
hold, func SS / TT / FF        +19.9 / +10.2 / +5.3 ps
setup, shift SS                +414.3 ps
clock insertion at SS          395 ps (clk_core), 162 ps (clk_apb)
clock skew, all registers      86 ps
port register skew             4.8 ps
clock pin slew at TT           25.2 ps
power on the workload, TT      188.1 mW (88.7 mW in the eight tiles)
drop at 1.0x power             VDD 1.39%, VSS 1.54% (limit 1.8%)
router markers, DRC rules      0, 0
placed cells, top alone        88,375
cells at all levels            198,809
utilization                    54.7%
die                            485.784 x 231.12 um, 112,274 um2
=============================  ===========

Own scripts on this layout (``make own_signoff``: 9 passed, 0 failed):

- Flat timing, both levels with their extracted parasitics, func and shift at SS and FF, 48 items:
  worst setup +31.8 ps inside a tile at SS, worst hold +5.3 ps at FF (into a scan input in the merge
  tree), worst hold across the tile boundary +11.9 ps at FF.
- Flat drop per tile instance at 1.25 times the power: worst 2.21% (``g_region[1].u_tile``, VDD:
  top 1.39% and tile 0.38% at 1.0x) against 3%; every instance and rail is in
  ``srt_top_flat_ir.txt``.
- Configuration spread: the widest register spreads its bits' arrivals over 161.7 ps at SS (0.22 core
  periods, the mask of region 0) and 93.4 ps at FF, against 1.9 periods (1,407 ps).
- Scan shift through all 45 top chains and the 4 tile chains, four-state reset runs and clock figures
  pass as before.

Worst flat paths on this layout, functional mode (lines of ``make flat_timing``, slack first, with the
synthesized registers' name suffixes left out):

::

  setup_func_SS 31.8 ps, g_region[0].u_tile/buffer.g_partner[2].g_object[22].momentum_copy[2]/QN to
      g_region[0].u_tile/compare.inner_count[67]/D
  boundary_into_setup_func_SS 208.1 ps, u_reset_tree.tile_reset_n[7]/QN to
      g_region[7].u_tile/select.out_data[73]/D
  boundary_out_of_setup_func_SS 463.0 ps, g_region[7].u_tile/select.out_data[113]/QN to
      g_region[7].u_capture.capture_data[113]/D
  hold_func_FF 5.3 ps, u_merge_tree.g_level1[0].u_merge.merged_data[275]/QN to
      u_merge_tree.g_level1[0].u_merge.merged_data[276]/SI
  boundary_into_hold_func_FF 51.2 ps, g_region[1].u_filter.drive_data[167]/QN to
      g_region[1].u_tile/beat_data[167]/D
  boundary_out_of_hold_func_FF 11.9 ps, g_region[0].u_tile/select.out_data[227]/QN to
      g_region[0].u_capture.capture_data[227]/D
