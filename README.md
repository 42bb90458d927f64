# Greywacke-SRT

Greywacke-SRT is the global object sorter of a level-1 trigger processor, in ASAP7 at 1.35 GHz. Eight
regions each send one event of 32 objects as four 256-bit beats, eight hardened `srt_tile` instances
sort each region's objects by transverse momentum in one event every four cycles, and the top logic in
a central spine filters the objects by an APB-programmed threshold and mask and merges the eight sorted
lists into the global top eight. There are no macros. The specification is `doc/plan.rst`, and every
port and register is in `doc/interface.rst`.

![routed top](runs/srt_top_routed.png)

Both levels are signed off by the `signoff` command: `SIGNOFF PASS srt_tile` (run tile-r1) and
`SIGNOFF PASS srt_top` (run top-r2), each a whole run with the figures recorded in `runs/signoff.csv`.
The top's GDS holds the tile's GDS for its eight instances. No sign-off item is open, so there is no
`signoff/pending`.
What is still open is listed at the end of this page.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | PASS, 27 of 27 checks | tile-r1, 8702496 |
| top sign-off | SIGNOFF PASS | PASS, 29 checks, 5 not applicable | top-r2, 80a28a1 |
| core clock at SS, 0.63 V, 100 C | 740.7 ps | setup slack tile +31.8 ps, top +60.5 ps | tile-r1, top-r2 |
| hold at FF | 0 ps | tile +9.6 ps, top +5.3 ps | tile-r1, top-r2 |
| event rate | 4 cycles per event | 4.00 at both levels | sign-off bench, tile-r1, top-r2 |
| tile latency | 6 cycles | 5 | sign-off bench, tile-r1 |
| tile cells | estimate 38,000 | 19,009 synthesized, 23,287 routed (N = 32, the largest legal N) | tile-r1 |
| top cells | estimate 30,000 | 46,791 synthesized, 88,375 placed; 198,809 at all levels | top-r2 |
| SLVT share | 25% per level | tile 10.8% routed, top 12.0% routed (10,563 of 88,375 cells) | `make clock_figures_tile`, `_top` on tile-r1 and top-r2 |
| tile outline | 2:1, 60% at start | 108.0 x 54.0 um, 59.5% at start, 66.5% routed | tile-r1 |
| top outline, channels | 10 um channels | 485.784 x 231.12 um, widest channel 9.94 um, 54.7% utilization | top-r2, floorplan check |
| tile IR drop | 0.6% at 1.0x power | 0.46% (VSS), 0.38% (VDD) | tile-r1 |
| top IR drop | 1.8% at 1.0x power | 1.54% (VSS), 1.39% (VDD), fed at the bumps' M9 straps | top-r2 |
| flat IR per tile instance | 3% at 1.25x power | 2.21% at worst (`g_region[1].u_tile`, VDD), `runs/srt_top_flat_ir.txt` | `make flat_ir` on tile-r1 and top-r2 |
| power on the workload, TT | | tile 11.09 mW, top 188.1 mW (88.7 mW in the tiles) | tile-r1, top-r2 |
| clock skew, spine to tile | | 5.7 ps at most at SS | top-r1 |
| port register skew | 5% of the period | 4.8 ps at SS (limit 37.0 ps) | top-r2 |
| configuration register spread | under 1.9 core periods | 0.22 periods (161.7 ps) at SS, 93.4 ps at FF | `make config_spread` on top-r2 |
| coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage, tile-r1, top-r2 |
| mutants | 26 of 30 and 14 of 20 | tile 30 and 20, top 29 and 19 | sign-off mutants, tile-r1, top-r2 |
| equivalence of the final netlists | proved | both levels proved, the tile as a black box at the top | make check |
| flat timing across the hierarchy | no negative slack | worst setup +31.8 ps, worst hold +5.3 ps, across the tile boundary +11.9 ps (48 items) | `make flat_timing` on tile-r1 and top-r2 |
| scan shift through every chain | every chain | tile 4 chains, top 45 chains pass | `make scan_flush_tile`, `scan_flush_top` |

Run names refer to `runs/README.rst`.

## Building

The test command is `make check`. It runs sign-off's source checks, coverage and mutants at both levels,
the project's own simulations, both layouts through detailed routing with sign-off's early checks on the
placed databases, the floorplan and scan check, the equivalence proof of each final netlist against the
RTL, and a check of each routed level for router markers, negative slack, unrouted nets and loose
supply pins. It ends with a count of passed and failed steps. On a clean checkout at commit bbacc22,
with an empty HOME, it passed 12 of 12 steps in 29 minutes on 15 cores, and its final DEFs of both
levels were byte for byte those of runs tile-r1 and top-r2.

`make signoff` builds both levels to GDS, runs both whole sign-off runs and then the project's own
scripts (`make own_signoff`). The own scripts and the damaged inputs that each must fail are in
`checks/`.

| target | result |
|---|---|
| `make synth` | netlists of both levels |
| `make tile_place`, `make top_place` | placed databases and DEFs under `build/` |
| `make tile_final`, `make top_final` | routed databases, DEFs, GDS and pictures |
| `make equiv_tile`, `make equiv_top` | equivalence proofs of the final netlists |
| `make tile_views` | the tile's abstract LEF and a Liberty view per corner |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels under `build/handoff/` |
| `make signoff` | both levels to GDS, both whole sign-off runs, then the own scripts |
| `make own_signoff`, `make own_faults_tile`, `make own_faults_top` | the own sign-off scripts, and each on its damaged input |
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
| `checks/` | the floorplan and scan check, the own sign-off scripts, and the damaged inputs that each must fail |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review, test plan |
| `runs/` | run table, run records and layout pictures |
| `tools/` | everything that names the machine tools |

## RTL freeze

The RTL is frozen at commit 4b479d5, the last change to `rtl/` (one level-3 spine register). Both
benches cover 100% of its lines and branches. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.

## Open items

- `make signoff` has not run end to end in one go. Its parts ran one by one on the same layouts: the
  tile's whole run (tile-r1), the top's whole run (top-r2) and `make own_signoff` (9 of 9 passed).
- The top's hold margin at FF is 5.3 ps, on a path into a scan input in the merge tree.
- Of six M9 straps asked for under each bump column, the grid builder placed three without a message;
  the script now asks for those three. The drop was measured on what was built.
- The configuration spread is held to 1.9 core periods, the skew that the crossing's unit bench
  covers, rather than to a bound derived from the synchronizers' resolution window.
- The tile's timing views keep the 5% derates, so the top derates tile arcs twice (pessimistic).
- The flat drop adds the top's worst drop at a tile's supply pins to the tile's own worst drop, one
  value per instance and rail; it does not solve one mesh across both levels.
- Sign-off's DRC ran on 236 of the top's 1,176 windows of 10 um, as it draws them.
