Routed top
==========

Run top-r1 (commit 7b6e539) takes the placed top through the clock tree, routing, the ECO stage and
GDS, on the routed tile's views, from a clean copy of the repository in 13 minutes for stages 6 to
final. The figures are the flow's own, on parasitics that the router extracted. Sign-off's whole run
on the same layout had not finished when this record was written.

==================================  =====================
figure                              top-r1
==================================  =====================
setup, SS / FF                      +15.5 / +182.9 ps
hold, SS / FF                       +19.5 / +5.2 ps
router DRC (final database)         0
global-route overflow               0 (1 track on the
                                    last pass but one)
components in the final DEF         316,682
==================================  =====================

Clock tree
----------

``clk_core`` rises through the channel between columns 1 and 2 and runs along the spine with a tap at
each column. Each tap's tree is built to the tile's measured insertion delay, so the spine registers
and the tile registers of a column see the same clock. The table gives the arrival at the tile's clock
pin, the tile's own insertion from its routed view, their sum, the mean arrival at the spine registers
of that region and the difference, at SS.

======  ========  ==========  ========  =========  =======
region  pin ps    inside ps   tile ps   spine ps   skew ps
======  ========  ==========  ========  =========  =======
0       224.9     172.1       397.0     395.9      1.1
1       225.7     172.1       397.8     395.5      2.3
2       226.7     172.5       399.3     398.4      0.8
3       226.9     173.3       400.2     398.3      1.9
4       219.9     172.1       391.9     386.2      5.7
5       219.6     172.0       391.6     386.8      4.8
6       218.2     173.5       391.7     386.7      5.0
7       217.8     173.5       391.3     387.3      4.0
======  ========  ==========  ========  =========  =======

At FF the same differences lie between -2.6 and +2.6 ps for regions 0 to 3.

CI gate
-------

``make check`` now builds both levels through routing, proves each final netlist equal to the RTL, and
holds each routed level to no router marker, no negative extracted slack, no signal net without wires
and no supply pin on no net (``checks/routed.py``), unless ``signoff/pending`` lists the item. A
damaged copy of the routed tile, with one net's wires removed and one marker added, fails on both
items.
Picture: ``srt_top_routed.png``.
