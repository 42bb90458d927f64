First synthesis
===============

Both levels were synthesized at full size at SS with LVT and SLVT cells, registers kept as written,
and a 10% late derate during synthesis only. The top is synthesized with the tiles as black boxes.

========================================  ========  ========  ==========  =======  ===========
netlist                                   cells     flops     area um2    SLVT     worst ps
========================================  ========  ========  ==========  =======  ===========
``srt_tile``, N = 32 (commit 3f75f86)     19,009    4,241     3,023.0     5.3%     +12.0
``srt_top``, one-stage merge (e7e0d93)    37,154    11,831    6,129.0     4.3%     +6.4
``srt_top``, two-stage merge (2708f38)    45,646    16,902    7,834.1     1.5%     +30.8
========================================  ========  ========  ==========  =======  ===========

Tile size
---------

The tile comes to 19,009 cells at N = 32, half the 38,000 of the estimate, with the comparison matrix
and partial counts at about 10,500, the select array at 6,300 and the event buffer with its momentum
copies at 5,900. N is already at the top of its range, so it stays at 32 and the corrected planned size
of a tile is about 19,000 to 21,000 cells (21,000 as placed). Nothing was added to reach the estimate.
The eight placed tiles and the placed top then come to about 240,000 cells, not 335,000.

Merge unit
----------

The first top netlist met 740.7 ps by 6.4 ps with no wire at all. The worst path ran from a level-2
merge output through the level-3 compare, one-hot select and the AND-OR tree:

.. code-block:: text

   u_merge_tree.g_level2[1].u_merge.g_output[3].stored_entry[2]
     -> u_level3.g_output[3].stored_entry[29]   arrival 689 ps, required 695 ps

Every merge input comes over the spine from the previous level or from the capture registers, so no
placement could close it. The unit was split into a compare stage, which registers the 16 entries and
the 72 one-hot select lines, and a select stage. That costs 5,071 flops and three cycles of latency
(no limit applies at the top), and the worst path moved to the filter at +30.8 ps.
