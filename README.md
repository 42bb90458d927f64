# Greywacke-SRT

Greywacke-SRT is the global object sorter of a level-1 trigger processor, in ASAP7 at 1.35 GHz. Eight
regions each send one event of 32 objects as four 256-bit beats, eight hardened `srt_tile` instances
sort each region's objects by transverse momentum in one event every four cycles, and the top logic in
a central spine filters the objects by an APB-programmed threshold and mask and merges the eight sorted
lists into the global top eight. There are no macros. The specification is `doc/plan.rst`, and every
port and register is in `doc/interface.rst`.

<img src="runs/srt_top_routed.png" alt="routed top" width="600">

The routed top of release 1.2 (the layout of run top-r6): eight tiles in two rows about the spine,
object pins on the west edge and results on the east edge.

Release 1.2 gates the clocks of the top's spine registers. One command on a clean checkout, `make
signoff SIGNOFF_FLAGS=--release`, built both levels and signed each off: `SIGNOFF PASS srt_tile` and
`SIGNOFF PASS srt_top` (runs tile-1.2 and top-1.2, `runs/release.rst`), in 4 hours 28 minutes of wall time. The
layouts are byte for byte those of runs tile-r1 and top-r6; the tile is unchanged since release 1.0.
The top's own cells draw 75.6 mW on the workload at TT, against 101.8 mW in release 1.1 (goal at most
85 mW), and the top keeps more margin than release 1.1: setup +44.0 ps at SS (+11.0 ps), hold +8.0 ps
at FF (+5.2 ps). The top's GDS holds the tile's GDS for its eight instances. Every one of the project's
own scripts passes, among them the check of the tile's timing views against flat timing.

Release 1.1, the ungated top, is rebuilt from commit 5d5a40f with `make signoff` (its run is in
`runs/release.rst`). What is open is listed at the end of this page.

## Targets and measured results

Sign-off figures are those of the release 1.2 run (`runs/release.rst`): one clean checkout at commit
c36abe0 built both levels, signed each off with `--release`, ran the own scripts and wrote the
hand-off views. Release 1.1's figures stand beside them where the clock gates moved them.

| target | limit | measured, release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | PASS with `--release`, 28 checks, 6 not applicable | the same | tile-1.2 |
| top sign-off | SIGNOFF PASS | PASS with `--release`, 30 checks, 4 not applicable | PASS, 30 checks | top-1.2 |
| core clock at SS, 0.63 V, 100 C | 740.7 ps | setup slack tile +31.8 ps, top +44.0 ps | tile +31.8 ps, top +11.0 ps | tile-1.2, top-1.2 |
| hold at FF | 0 ps | tile +9.6 ps, top +8.0 ps | tile +9.6 ps, top +5.2 ps | tile-1.2, top-1.2 |
| top's own power on the workload, TT | at most 85 mW (goal `top_own_power_mw`) | 75.6 mW: clock tree 10.8, sequential 21.5, combinational 43.3 mW | 101.8 mW: 16.2, 38.9, 46.7 mW | top-1.2, top-1.1 |
| event rate | 4 cycles per event | 4.00 at both levels | the same | sign-off bench, tile-1.2, top-1.2 |
| tile latency | 6 cycles | 5 | the same | sign-off bench, tile-1.2 |
| tile cells | estimate 38,000, corrected to about 21,000 | 19,009 synthesized, 23,287 placed | the same | tile-1.2 |
| top cells | estimate 30,000, corrected to about 38,000 | 48,478 synthesized, 91,490 placed | 46,791, 89,351 | top-1.2 |
| cells at all levels | about 335,000 at N = 32 (8 x 38,000 + 30,000), corrected to about 206,000 (8 x 21,000 + 38,000) | 277,786 placed (8 x 23,287 + 91,490); 200,550 synthesized (8 x 19,009 + 48,478); N = 32, the largest legal N | 275,647 placed | tile-1.2, top-1.2 |
| SLVT share | 25% per level | tile 10.8%, top 11.3% (10,359 of 91,490 cells) | top 10.3% | `make clock_figures_tile`, `_top`, release 1.2 run |
| tile outline | 2:1, 60% at start, at most 5,832 um2 | 108.0 x 54.0 um (5,832 um2), 59.5% at start, 66.5% routed | the same | tile-1.2 |
| top outline, channels | at most 112,275 um2, 10 um channels | 485.784 x 231.12 um (112,274.4 um2), widest channel 9.94 um, 55.4% utilization | 54.9% | top-1.2, floorplan check |
| tile IR drop | 0.6% at 1.0x power | 0.46% | the same | tile-1.2 |
| top IR drop | 1.8% at 1.0x power | 1.45%, fed at the bumps' M9 straps | 1.45% | top-1.2 |
| flat IR, one solve over both levels | 3% per rail and instance at 1.25x power | worst 1.83% (VSS, the top's own cells at the west edge; 1.81% in release 1.1, so it did not fall with the power); tiles at most 1.15% on VDD (`g_region[2]`) and 1.32% on VSS (`g_region[0]`); `runs/srt_top_flat_ir.txt` | 1.81% | `make flat_ir`, release 1.2 run |
| power on the workload, TT | | tile 11.09 mW, top 164.3 mW (88.7 mW in the tiles at the tile bench's activity); 156.4 mW flat on the top bench's workload, 75.6 mW in the top's cells, 10.09 to 10.11 mW in each tile | top 190.5 mW; flat 182.6 mW | tile-1.2, top-1.2; `make flat_power`, release 1.2 run |
| port register skew | 5% of the period | 13.8 ps at SS (limit 37.0 ps) | 25.8 ps | top-1.2 |
| configuration register spread | under 1.9 core periods | 0.23 periods (169.9 ps) at SS, 104.8 ps at FF | 0.26 periods (196.3 ps) | `make config_spread`, release 1.2 run |
| coverage | 90% lines and branches | 100% and 100% at both levels | the same | sign-off coverage, tile-1.2, top-1.2 |
| mutants | 26 of 30 and 14 of 20 | tile 30 and 20, top 28 and 20 | top 29 and 19 | sign-off mutants, tile-1.2, top-1.2 |
| DRC | no marker beyond the stock rules | 0 at both levels; the top in 236 of 1,176 windows | 0, 348 windows over two draws | tile-1.2, top-1.2 |
| equivalence of the final netlists | proved | each level's final netlist equal to its synthesized one (sign-off: 17,544 registers, their clocks and resets, and 2,120 tile inputs at the top) and to the RTL (the tile as a black box at the top) | proved | sign-off equiv, tile-1.2, top-1.2; `make equiv_tile`, `equiv_top` in `make check` at 0bf15fe, whose final DEFs are those of release 1.2 |
| flat timing across the hierarchy | no negative slack | worst setup +31.8 ps (inside a tile), worst hold +8.0 ps, across the tile boundary +9.7 ps (48 items) | +11.0, +5.2, +5.7 ps | `make flat_timing`, release 1.2 run |
| tile views against flat timing | within 2 ps, every tile pin | every pin within 0.7 ps at SS setup and FF hold | 0.6 ps | `make view_check`, release 1.2 run |
| scan shift through every chain | every chain | tile 4 chains, top 45 chains pass; after a scan load the shortest reset clears `res_data` | chains pass | `make scan_flush_tile`, `scan_flush_top`, `scan_reset_top`, release 1.2 run |

Run names refer to `runs/README.rst`. The estimates are those of the locked limits, whose cell ceilings
are twice them. The corrected sizes are those of the specification's budget table (`doc/plan.rst`). The
first synthesis put the tile at half its estimate with N already at its largest legal value, and the
design review raised the top to about 38,000 cells for its flip-flops.

## Release 1.2

The release's figures come from one command, `make signoff SIGNOFF_FLAGS=--release`, on a clean
checkout at commit c36abe0 with an empty `build/` and an empty `HOME`, which ended with exit status 0
after 4 hours 28 minutes (`runs/release.rst`). It differs from release 1.1 in the top alone: 41 clock gates on the
spine registers (RTL freeze 1361bae), masking of absent lists at the merge inputs, and a flow that
places each gate at the centre of its registers, balances the gated trees against the tiles and aims
the ECO's hold at sign-off's extraction. The top's own power fell from 101.8 to 75.6 mW on the
workload at TT (the clock tree from 16.2 to 10.8 mW, flip-flops from 38.9 to 21.5 mW), the whole block's
from 190.5 to 164.3 mW. The record that `--release` compares with is top-r6's, from its whole sign-off
run with `--record` (c36abe0), the same layout.

Release 1.1 had the same tile and floorplan and an ungated top; its figures are in the table above and
in `runs/release.rst`. To rebuild it, check out commit 5d5a40f and run `make signoff`.

## Building

The test command is `make check`. It runs sign-off's source checks, coverage and mutants at both levels,
the project's own simulations, both layouts through detailed routing with sign-off's early checks on the
placed databases, the floorplan and scan check, the equivalence proof of each final netlist against the
RTL, and a check of each routed level for router markers, negative slack, unrouted nets and loose
supply pins. It ends with a count of passed and failed steps. On a clean checkout at commit 930fd1c,
with an empty HOME, it passed 12 of 12 steps in 40 minutes on 15 cores, and its final DEFs were byte for
byte those of release 1.2 (runs top-1.2 and tile-1.2); at 0bf15fe it passed 12 of 12 in 47 minutes. At 92b5ece it passed 12 of 12 with
the DEFs of the release 1.1 run.

`make signoff` builds both levels to GDS, runs both whole sign-off runs, then the project's own
scripts (`make own_signoff`) and the hand-off views (`make handoff`). It resumes from saved results:
`make signoff_tile` and `make signoff_top` redo a whole sign-off run only when the content of what it
reads has changed, and `SIGNOFF_FLAGS=--release` applies the release bars. From an empty `build/` it
took 4 hours 28 minutes on 15 cores that no other run used, in the release 1.2 run
(`runs/release.rst`): the tile to GDS and views 3 minutes, its sign-off 15, the top to GDS 26, its
sign-off 104, the own scripts 117 (flat timing 58 and flat power 27 of them) and the hand-off views 4. The own scripts and the damaged inputs that each must fail are in `checks/`; the flat drop
solve needs SciPy, and `make flat_ir` installs Debian's `python3-scipy` for the system's Python (as root,
or through `sudo`) when neither the `python3` on PATH nor `/usr/bin/python3` imports it. Where that
install fails, `make flat_ir` fails. On a clean checkout at commit 32e9b40, on a machine without
SciPy, `make signoff` installed it, signed off both levels, passed 12 of 12 own scripts and exited 0
after 3 hours 31 minutes (`runs/release.rst`, rebuild on a machine without SciPy).

| target | result |
|---|---|
| `make synth` | netlists of both levels |
| `make tile_place`, `make top_place` | placed databases and DEFs under `build/` |
| `make tile_final`, `make top_final` | routed databases, DEFs, GDS and pictures |
| `make equiv_tile`, `make equiv_top` | equivalence proofs of the final netlists |
| `make tile_views` | the tile's abstract LEF and a Liberty view per corner |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels under `build/handoff/` |
| `make signoff` | both levels to GDS, both whole sign-off runs, the own scripts and the hand-off views |
| `make top_drc_second_draw`, `runs/srt_top_drc_windows.txt` | another draw of the top's DRC windows, and the windows of both draws |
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
versions and steps in `tools/README.rst`. OpenROAD draws the layout pictures and extracts each
level's parasitics for its timing views and the hand-off, Verilator runs the benches as sign-off does
and the flat power simulation, OpenSTA times the own flat and view checks, SciPy solves the flat drop,
and ImageMagick scales the pictures. The kit is ASAP7 from the OpenROAD flow's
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

The RTL is frozen at commit 1361bae, which added the top's clock gates for release 1.2, the last change
to `rtl/`. Release 1.1 was built from the freeze at commit 4b479d5 (one level-3 spine register). Both
benches cover 100% of the lines and branches of the RTL at 1361bae (sign-off's coverage check). A later
RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Open items

- One mutant of the gated top survives that no simulation without delays can kill: the clock of
  region 1's capture gate inverted (`doc/verification.rst`). The other survivor at the top is the
  tile's framing reset, which the tile's own bench kills.
- The configuration spread is held to 1.9 core periods, the skew that the crossing's unit bench
  covers, rather than to a bound derived from the synchronizers' resolution window.
- Sign-off's DRC reads a sample of windows: 236 of the top's 1,176 in top-1.2; the second draw of
  release 1.1 ran on the ungated layout only.
- Flat power leaves out glitch power (no delays in the simulation) and averages the whole workload
  run, reset and drain included. The flat drop is static, with ideal feed points.
- The hand-off has one SPEF per level, since one set of extraction rules serves every corner.
- The flat drop did not fall with the power: 1.83% at its worst point (VSS under a hold buffer at the
  west edge), against 1.81% in release 1.1, within the 3% limit.
