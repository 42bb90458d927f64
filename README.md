# Greywacke-SRT

Greywacke-SRT is the global object sorter of a level-1 trigger processor, in ASAP7 at 1.35 GHz. Eight
regions each send one event of 32 objects as four 256-bit beats, eight hardened `srt_tile` instances
sort each region's objects by transverse momentum in one event every four cycles, and the top logic in
a central spine filters the objects by an APB-programmed threshold and mask and merges the eight sorted
lists into the global top eight. There are no macros. The specification is `doc/plan.rst`, and every
port and register is in `doc/interface.rst`.

![routed top](runs/srt_top_routed.png)

The design is **not signed off**. The tile is signed off at its own level (`SIGNOFF PASS srt_tile`, run
tile-r1). The top is routed to GDS with the tile's GDS merged in. Its first whole sign-off run ends in
`SIGNOFF FAIL srt_top` with 26 checks passing and four open, each listed in `signoff/pending` and
described in `runs/top_signoff.rst`. Open work is listed at the end of this page.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | PASS, 27 of 27 checks | tile-r1, 8702496 |
| core clock at SS, 0.63 V, 100 C | 740.7 ps | setup slack tile +31.8 ps, top +58.8 ps (sign-off) | tile-r1, top sign-off run |
| hold at FF | 0 ps | tile +9.6 ps, top +4.1 ps (sign-off) | tile-r1, top sign-off run |
| top sign-off | SIGNOFF PASS | FAIL: drop not computed, 2 DRC rules, 7 ports unbuffered, no record row | top sign-off run |
| event rate | 4 cycles per event | 4.00 at both levels | sign-off bench |
| tile latency | 6 cycles | 5 | sign-off bench |
| tile cells | estimate 38,000 | 19,009 synthesized, 23,287 routed (N = 32, the largest legal N) | tile-r1 |
| top cells | estimate 30,000 | 46,791 synthesized, 91,363 routed; 198,809 at all levels | top sign-off run |
| SLVT share | 25% per level | tile 10.8% routed, top 7.5% placed | tile-r1, top-p2 |
| tile outline | 2:1, 60% at start | 108.0 x 54.0 um, 59.5% at start, 66.5% routed | tile-r1 |
| top outline, channels | 10 um channels | 485.784 x 231.12 um, widest channel 9.94 um | top-p2, floorplan check |
| tile IR drop | 0.6% at 1.0x power | 0.46% (VSS), 0.38% (VDD) | tile-r1 |
| top IR drop | 1.8% at 1.0x power | not computed: the feed points miss the M9 straps | top sign-off run |
| flat IR per tile instance | 3% at 1.25x power | not measured yet (needs the top's drop) | |
| clock skew, spine to tile | | 5.7 ps at most at SS | top-r1 |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | tile 30 and 20, top 29 and 19 | sign-off mutants |
| equivalence of the final netlists | proved | both levels proved, the tile as a black box at the top | make check |
| flat timing across the hierarchy | no negative slack | worst setup +31.8 ps, worst hold +4.1 ps (48 items pass) | `make flat_timing` on the routed layouts |
| scan shift through every chain | every chain | tile 4 chains, top 45 chains pass | `make scan_flush_tile`, `scan_flush_top` |

Run names refer to `runs/README.rst`.

## Building

The test command is `make check`. It runs sign-off's source checks, coverage and mutants at both levels,
the project's own simulations, both layouts through detailed routing with sign-off's early checks on the
placed databases, the floorplan and scan check, the equivalence proof of each final netlist against the
RTL, and a check of each routed level for router markers, negative slack, unrouted nets and loose
supply pins. It ends with a count of passed and failed steps. On a clean checkout at commit f199688 it
passed 12 of 12 steps in 36 minutes on 15 cores.

| target | result |
|---|---|
| `make synth` | netlists of both levels |
| `make tile_place`, `make top_place` | placed databases and DEFs under `build/` |
| `make tile_final`, `make top_final` | routed databases, DEFs, GDS and pictures |
| `make equiv_tile`, `make equiv_top` | equivalence proofs of the final netlists |
| `make tile_views` | the tile's abstract LEF and a Liberty view per corner |
| `make tile_report`, `make top_report` | placed timing, SLVT share and trial global route |
| `make pictures` | the layout pictures under `runs/` |
| `make tile-sim`, `make top-sim` | the benches in both simulators, from random starts and at N = 16, 24, 32 |
| `make check_floorplan_tile`, `make check_floorplan_top` | the floorplan and scan check |

`build/` may be a link to a folder on a larger disk. Each layout stage is redone only when the content of
its inputs changes.

## Tools

The project needs the `signoff` command (1.6d), which is its sign-off: only `SIGNOFF PASS` signs a level
off. Synthesis, layout, simulation and equivalence run on the machine's own tools, listed with their
versions and steps in `tools/README.rst`. OpenROAD draws the layout pictures, Verilator runs the benches
as sign-off does, and ImageMagick scales the pictures. The kit is ASAP7 from the OpenROAD flow's
platforms.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | benches, the reference model, directed cases generated by the model |
| `constraints/` | SDC per level and mode |
| `flow/` | layout stages of both levels |
| `checks/` | the floorplan and scan check and its damaged inputs |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, test plan |
| `runs/` | run table, run records and layout pictures |
| `tools/` | everything that names the machine tools |

## RTL freeze

The RTL is frozen at commit 4b479d5, the last change to `rtl/` (one level-3 spine register). Both
benches cover 100% of its lines and branches. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.

## Open items

- The top's four failing sign-off checks (`signoff/pending`): the drop, which needs feed points on the
  routed M9 straps, the M9 width and V6 spacing rules of the deck, buffers on seven ports, and the
  record row. With the drop, the flat IR drop per tile instance at 1.25 times the peak power.
- `make signoff` rebuilds both levels to GDS, runs both whole sign-off runs and then the project's own
  scripts (`checks/signoff.mk`). It has not yet run end to end in one go: the tile's and the top's
  sign-off runs and the own scripts were run one by one on the same layouts.
- The arrival spread inside each configuration register on the routed top, which the crossing's
  three-sample rule needs under two core periods, is not measured yet.
