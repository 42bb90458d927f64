Top sign-off, first whole run
=============================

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
