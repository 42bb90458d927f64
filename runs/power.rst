Top power and its clock gates
=============================

Release 1.1 signed off with the top's own cells drawing 101.8 mW on the workload at TT (sign-off's
``power_mw`` 190.5 mW minus ``macro_power_mw`` 88.7 mW, run top-1.1), more than the eight tiles together.
Sign-off's per-instance report splits it as below (``make power_split``, ``runs/srt_top_power_split.txt``).
No register of the top was gated, although the capture registers, the merge tree, the level-3 spine
stage and the result register take new data once per event, one cycle in four.

==========================  ========  ======
group (top-1.1)             cells     mW
==========================  ========  ======
flip-flops                  17,544    38.9
clock tree                  847       16.2
other cells                 300,334   46.7
of them repair buffers      27,300    33.2
==========================  ========  ======

The flip-flops split as merge tree 17.4, filters 6.9, input ports 5.7, capture registers 5.1,
configuration crossing 3.0 and result register 0.7 mW.

Choice of design
----------------

The gated registers must never show a value that the ungated design would not. Two designs meet that
rule (``doc/plan.rst``, scan and clock gating). Clearing loads the zeros after each list through the
gate, so every data gate opens two cycles in four. Masking ANDs each merge input with its valid, so a
gated register may hold its last list and every data gate opens one cycle in four. The plan's estimate
gave about 88 mW for clearing and 81 mW for masking.

Both were built from the same flow (commit cf12a06) through GDS, and sign-off's power check ran on each.
The clearing trial differs from the committed RTL in four lines: no mask at the merge inputs, and the
enables ``tile_valid | list_valid``, ``a_valid | b_valid | compare_valid``, ``compare_valid |
merged_valid`` and ``input_valid | stage_valid`` (each with the reset term). Run trial-clear is that
build, in a second checkout; run top-r5 is the committed design.

==========================  ========  ===========  ======  ========
figure, mW at TT            top-1.1   trial-clear  top-r5  top-1.2
==========================  ========  ===========  ======  ========
top's own cells             101.8     85.8         71.5    75.6
clock (sign-off)            16.2      13.6         11.0    10.8
sequential (sign-off)       38.9      28.2         21.3    21.5
combinational (sign-off)    46.7      44.1         39.3    43.3
==========================  ========  ===========  ======  ========

Masking was chosen. It saves 14.3 mW more than clearing, for 4,480 AND gates at the merge inputs and
one gate delay on the compare path. Beyond the clock pins, a held list changes the merge tree's wires
once per event instead of twice. The repair buffers, most of which drive spine wires, fell from 33.2 to
28.1 mW, and the clock tree from 16.2 to 11.0 mW.

========================  ========  ========  ========  ========  ==================
unit, flip-flops only     flops     top-1.1   top-r5    top-1.2   change, 1.1 to 1.2
========================  ========  ========  ========  ========  ==================
merge tree                7,880     17.4      5.1       5.1       -12.3
capture registers         2,376     5.1       1.6       1.6       -3.5
filters                   2,736     6.9       6.1       6.2       -0.7
configuration crossing    1,760     3.0       2.4       2.4       -0.6
result register           321       0.7       0.4       0.4       -0.3
input ports               2,064     5.7       5.5       5.7       0.0
========================  ========  ========  ========  ========  ==================

Sign-off of top-r5 judges the top's own power with the goal ``top_own_power_mw`` (``power_mw -
macro_power_mw``, at most 85 mW): 71.5 mW passes, 30.2 mW or 29.7% under release 1.1. The whole design
reads 160.3 mW against 190.5 mW. The static drop fell from 1.45% to 1.36%.

Release 1.2 (run top-1.2) has the layout of top-r6, whose flow gives the port registers their early
clock back (``top_gated.rst``). Its top draws 75.6 mW of its own, 26.2 mW or 25.7% under release 1.1
and 9.4 mW under the goal, and the whole design 164.3 mW. Against top-r5 it has 4.1 mW more, 2.6 mW of
it in repair buffers and 1.0 mW in hold buffers (``top_gated.rst``). ``runs/srt_top_power_split.txt`` now sets top-1.2 beside top-1.1.

What was not checked: both figures leave out glitch power, since sign-off's activity comes from a
simulation without cell delays. The trial's routed hold met the ECO stage's aim, so it had no ECO
repair, while top-r5 had one (28 hold buffers in three rounds).
