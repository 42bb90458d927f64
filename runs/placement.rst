First placements
================

Both levels were placed through detailed placement with scan flip-flops swapped in, chains stitched by
location, and the top built on the placed tile's abstract and SS timing view. Slack is at SS with 5%
derates and 22 ps uncertainty, on placement parasitics with ideal clocks.

Tile outline
------------

Run tile-p1 sized the outline from the synthesized cell area at 60%, which gave 104.22 x 52.11 um. The
scan swap after the floorplan turns each of the 4,241 DFFHQN cells into the larger SDFH, which adds
309 um2, so the floorplan really started at 65.9% and the tile was placed at 68%. The floorplan stage
now counts each DFFHQN at its SDFH area. Run tile-p2 starts at 59.5% on 108.0 x 54.0 um (194 rows of
1,980 sites) and is placed at 62%.

=================  =========  =========
figure             tile-p1    tile-p2
=================  =========  =========
die um             104.22 x   108.00 x
                   52.11      54.00
worst slack ps     +53.1      +46.4
cells              21,477     20,776
SLVT               11.5%      13.1%
overflow           0          0
=================  =========  =========

The worst tile path in both runs is the comparison and partial count: ``momentum_copy`` through a
12-bit compare and an 8-bit partial count into ``compare.outer_count``, 651 ps of the 718.7 ps budget
in tile-p1. The trial global route uses 41% of M4 and 37% of M6, and its tightest window is at 113% of
what detailed routing can fill, over 1.7% of the die.

Top
---

The top grew with the tile (run top-p2: die 485.784 x 231.12 um). Its worst path is now a level-2 merge
output in column 1 driving the level-3 compare stage at the east end, about 360 um away:

.. code-block:: text

   u_merge_tree.g_level2[0].u_merge.merged_data[287]  QN  52.7 ps
     9 x BUFx2 along the spine                          +396 ps
     compare and take logic                            +241 ps
   u_merge_tree.u_level3.g_slot[7].take_b_held[0]/D     arrival 689.4, required 689.2, slack -0.1 ps

This is one endpoint at -0.1 ps, within the 5% that placement is held to. The fix for the next run is
one register on that segment (``SPINE_LEVEL3_DEPTH`` = 1), which the RTL builds on both level-3 inputs
alike. The trial global route ends with no overflow. The first pass overflowed on 30,709 gcell edges,
mostly at the merge clusters, and the tightest window is at 113% over 3.4% of the die. Placement
added about 26,000 repeaters (74,282 cells against 45,646 synthesized). The drop estimate of the
placed top, at the router's default activity, is 1.30% on VDD and 1.00% on VSS. It is not sign-off's
figure, which needs the workload's activity.

Hold is -10.6 ps (tile) and -10.8 ps (top) on port paths before any clock tree, and is not repaired at
placement. Pictures: ``srt_tile_placed.png`` and ``srt_top_placed.png``.
