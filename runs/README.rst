Runs
====

Each row is one layout run that decided something. Slack is at SS with 5% derates and the setup
uncertainty of the specification, on placement parasitics and ideal clocks until a clock tree is
built, and as sign-off measures it on extracted parasitics after routing. Hold is before the clock tree
for placed runs, and at FF for routed ones. Overflow is the trial global route's final count. Area is the
cell area that the placer reports, with its utilization where only that was kept.

==========  ========  ========  ===============  ========  =======  ========  ========  =====  ===========  ======
run         level     commit    stage reached    WNS ps    TNS ps   hold ps   overflow  DRC    area um2     cells
==========  ========  ========  ===============  ========  =======  ========  ========  =====  ===========  ======
tile-p1     srt_tile  fce64ca   placement        +53.1     0        -11.1     0         n/a    68% of 5208  21,477
top-p1      srt_top   df28b02   placement        +17.5     0        -10.8     0         n/a    not kept     74,381
tile-p2     srt_tile  cb6ce06   placement        +46.4     0        -10.6     0         n/a    3,499        20,776
top-p2      srt_top   cb6ce06   placement        -0.1      -0.1     -10.8     0         n/a    59,148       74,282
tile-r1     srt_tile  8702496   GDS, sign-off    +31.8     0        +9.6      0         0      3,699        23,287
top-r1      srt_top   7b6e539   GDS              +15.5     0        +5.2      0         0      n/a          316,682
top-r2      srt_top   80a28a1   GDS, sign-off    +60.5     0        +5.3      0         0      13,642       88,375
tile-1.0    srt_tile  a99673a   GDS, release     +31.8     0        +9.6      0         0      3,699        23,287
top-1.0     srt_top   a99673a   GDS, release     +60.5     0        +5.3      0         0      13,642       88,375
top-r4      srt_top   a992355   GDS, record      +11.0     0        +5.2      0         0      13,901       89,351
tile-1.1    srt_tile  a992355   GDS, release     +31.8     0        +9.6      0         0      3,699        23,287
top-1.1     srt_top   5d5a40f   GDS, release     +11.0     0        +5.2      0         0      13,901       89,351
trial-clr   srt_top   cf12a06   GDS, power       +46.4     0        +6.9      0         n/a    n/a          n/a
top-r5      srt_top   cf12a06   GDS, sign-off    +34.7     0        +2.0      0         0      14,267       91,396
top-r6      srt_top   0bf15fe   GDS, record      +44.0     0        +8.0      0         0      14,444       91,490
tile-1.2    srt_tile  c36abe0   GDS, release     +31.8     0        +9.6      0         0      3,699        23,287
top-1.2     srt_top   c36abe0   GDS, release     +44.0     0        +8.0      0         0      14,444       91,490
==========  ========  ========  ===============  ========  =======  ========  ========  =====  ===========  ======

RTL freeze: commit 4b479d5 for release 1.1 and 1361bae (the top's clock gates) since, each with 100%
line and branch coverage at both levels. DRC is n/a until
detailed routing. The cells of top-r1 count every component of its DEF, fill and
taps included, since its placed area was not kept. The area and cells of top-r2 are sign-off's
cell area (fill, decap and taps left out) and placed cells of the top alone, as for the later top
runs. Top-r4 is the top rebuilt on the tile's views written from sign-off's extraction, with the ECO
stage's hold margin; its figures are sign-off's placement, slack, power and routing checks, run with
``--record``. Tile-1.1 and top-1.1 are release 1.1, whose DEFs are byte for byte those of tile-r1 and
top-r4. Trial-clr is the clock-gated top with clearing in place of masking (``power.rst``), in a
second checkout, and its slack and hold are the router's extraction after routing; only sign-off's
power check ran on it. Top-r5 is the clock-gated top of release 1.2's RTL (commit 1361bae), whose whole
sign-off run was given ``--record``. Top-r6 is the same RTL built by the flow of commit 0bf15fe; its
first whole sign-off run passed every check but the record, whose wire length was top-r5's, and its
second, given ``--record``, ended ``SIGNOFF PASS srt_top: 29 passed``. Tile-1.2 and top-1.2 are release
1.2, one clean-checkout ``make signoff SIGNOFF_FLAGS=--release``, whose DEFs are byte for byte those of
tile-r1 and top-r6. Records:

- ``synthesis.rst``: first synthesis of both levels, cell counts, and the split of the merge unit.
- ``placement.rst``: first placements of both levels, the tile outline after the scan swap.
- ``tile_signoff.rst``: the routed tile and its whole sign-off run.
- ``top_routed.rst``: the routed top, its clock tree and the CI gate on routed levels.
- ``top_signoff.rst``: the top's two whole sign-off runs: the first with its four failing checks and
  their causes, the second (top-r2) with SIGNOFF PASS, and the own scripts on its layout.
- ``srt_top_flat_ir.txt``: the drop of the top's cells and of each tile instance per rail at 1.25
  times the power, from one flat solve of both levels, written by ``make flat_ir_report`` after the release
  1.2 run, from its results.
- ``power.rst``: the top's power split of release 1.1, the trial of clearing against masking, and
  the gated top's power.
- ``top_gated.rst``: the gated top top-r5: its clock tree, the causes and fixes of the lost setup
  margin and of the port register skew of top-r4, the ECO's hold aim, and its sign-off figures.
- ``srt_top_power_split.txt``: the top's own power by cell group, unit and instance name, top-1.2
  against top-1.1, written by ``make power_split`` from sign-off's per-instance reports.
- ``signoff.csv``: the figures written by sign-off's ``--record``: the tile's from its passing whole
  run tile-r1 and the top's from top-r6. Each release's figures were compared with the record of its
  day and agree.
- ``release.rst``: releases 1.2, 1.1 and 1.0, each a clean-checkout ``make signoff`` with both whole
  sign-off runs given ``--release``, the own scripts and the hand-off views: 1.2 (runs tile-1.2 and
  top-1.2, the layouts of tile-r1 and top-r6 rebuilt byte for byte, as one command), 1.1 (tile-1.1 and
  top-1.1, those of tile-r1 and top-r4) and 1.0 (tile-1.0 and top-1.0, those of tile-r1 and top-r2),
  with the damaged inputs; and release 1.2 rebuilt by ``make signoff`` without flags at commit 32e9b40
  on a machine without SciPy, the same DEFs and figures.
- ``srt_top_drc_windows.txt``: the top's rule-check windows of release 1.1's whole sign-off and of a
  second draw on the same layout (top-r4), with their union, written by ``make
  runs/srt_top_drc_windows.txt``.
- ``srt_tile_pins.txt``: the tile's pin order, written by ``make tile_pins`` from the release 1.1 run,
  the same as from release 1.0.
