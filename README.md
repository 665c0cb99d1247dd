# Emblica-LPM

Emblica-LPM is the IPv6 longest-prefix-match engine of a router line-card ASIC.
Eight hardened lookup slices (`lpm_slice`, nine 256x128 SRAMs each, 72 in all)
each take one 64-bit destination prefix per cycle from their port pipeline and
return a 20-bit next-hop index 11 cycles later. The top (`lpm_top`) holds the
slices, an AXI4-Lite slave, a table-update engine that writes all eight slices
in the same cycle, the 8:1 readback, parity error logging and per-slice hit and
miss counters. The lookup is a binary search on prefix length in three hashed
stages and a compressed trie with an 8-bit stride. The kit is ASAP7 and the
core clock is 1.1 GHz (909 ps). Two floorplan revisions are built from the same
netlists and the same hardened slice: `base` and `narrow`, which cedes the east
3% of the top's width. Release 1.1 adds a clear to the counter snapshot, made
as a functional ECO on the routed top of release 1.0.

![lpm_top release 1.1, base revision, routed: eight slices in two rows over the south strip](runs/images/lpm_top_base_eco1_route.png)

The narrow top of release 1.1: [routed](runs/images/lpm_top_narrow_eco1_route.png).
Release 1.0's tops: [base](runs/images/lpm_top_base_route.png),
[narrow](runs/images/lpm_top_narrow_route.png). The slice:
[routed](runs/images/lpm_slice_route.png).

## Status

Release 1.1 (tag `v1.1`, release commit e27dc44). The clean `make signoff`
of commit 510afb9, from a
fresh clone with an empty build folder, rebuilt the slice and both tops of
release 1.0 at full size (their DEFs equal to release 1.0's by checksum), made
ECO 1 on both tops, and gave SIGNOFF PASS for `lpm_slice` and for
`lpm_top_eco1-narrow`, and SIGNOFF OPEN for `lpm_top_eco1-base`, whose one
failing item is listed in `signoff/pending`. The own checks pass on both
ECO'd layouts (`runs/clean_signoff_1_1.rst`).

Release 1.1 is not signed off against every target. Open, each with its
figure and cause in `signoff/pending` and `runs/eco1.rst`:

- ECO 1's own ceiling of 180 cells added: 191 in the base top (179 in the
  narrow one), after three placements of the restart registers.
- Only the changed nets routed again: the detailed router also moved wires of
  unchanged nets next to the new cells (`nets_rerouted` 1,777 base, 1,785
  narrow).
- Carried from release 1.0: the top's clock distribution designed by
  construction (a matched trunk to the slice clock pins) missed the 45.5 ps
  spread at the port registers in six routed builds (best 64.1 ps,
  `runs/top_clock.rst`); the layouts use the tree builder's tree with the
  routed-database ECO's trim, and the spread is met at SS and FF in both
  revisions.

Also open from the release review (`doc/design_review.rst`, F7 and F8): hold
buffers are about a fifth of each level's cells, and the slice's reported
worst setup path is a scan path. The sign-off command's own checks are not
wrapped or repeated here.

## Targets and results

The figures are those of release 1.1, from the clean sign-off of commit
510afb9 (`runs/clean_signoff_1_1.rst`, whole runs with `--record`) and the own
checks on the same layouts; where release 1.0 differed, its figure from the
clean sign-off of d9c254b (`runs/clean_signoff.rst`) follows in brackets.
SRAM paths rest on a typical-only model and are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | slice PASS; top OPEN (base, ECO 1's cell ceiling listed), PASS (narrow) [1.0: PASS, PASS] | clean sign-off |
| ECO 1: cells added / removed / moved | at most 180 / 0 / 0 (the ECO's own goals) | 191 / 0 / 0 (base), 179 / 0 / 0 (narrow); pins, pin order, outline and placement unchanged | clean sign-off, frozen check |
| ECO 1: only the changed nets routed again | | not held: `nets_rerouted` 1,777 (base), 1,785 (narrow), most within 10 um of a new cell | clean sign-off, frozen check |
| core clock, setup at SS with 5% OCV, 30 ps uncertainty | 909 ps | slice +26.0 ps; top +24.3 ps (base), +12.9 ps (narrow) [1.0: +26.4, +13.2] | clean sign-off |
| hold, 8 ps uncertainty, at FF | >= 0 | slice +4.6 ps; top +7.8 ps (base), +8.2 ps (narrow) [1.0: +8.0, +8.2] | clean sign-off |
| flat timing across the hierarchy, func setup at SS / hold at FF | >= 0 | +28.73 / +7.78 ps (base), +16.68 / +8.17 ps (narrow) [1.0: +27.47 / +7.84, +16.35 / +8.19] | own flat-timing check |
| spread of insertion delay at the port registers, SS / FF | 5% of the clock (45.5 ps) | 31.7 / 31.7 ps (base), 26.7 / 36.5 ps (narrow) [1.0: 32.0 / 32.5, 26.8 / 36.6] | own skew check |
| skew across a slice's edge (result launch, slice and top), SS / FF | 40 ps (plan) | at most 33.7 / 25.4 ps (base), 25.3 / 25.1 ps (narrow) [1.0: 35.4 / 26.1, 25.2 / 25.1] | own skew check |
| skew inside a slice | 25 ps (plan) | 23.0 ps | clean sign-off |
| data slew and capacitance against the Liberty limits | met | met at every level; worst data slew at SS 285.1 ps against 319.8 ps (base top), 302.3 ps against 311.2 ps (narrow top), both at slice update pins [1.0: 285.1, 302.0] | clean sign-off |
| key, result and AXI4-Lite port budgets | 410 ps, 900 ps | met in both revisions (the slack check) | clean sign-off |
| clock-pin slew at TT | 60 ps | slice 28.3 ps; top 40.4 ps (base, at the new `snap_clear`), 45.1 ps (narrow) [1.0: 29.4, 43.6] | clean sign-off |
| latency, key accepted to result | <= 13 cycles | 11 | testbench workload |
| throughput, lost slots beyond one per table write | 0 | 0 | testbench workload |
| testbench coverage, lines / branches | 90% | 100% / 100% | clean sign-off |
| mutants caught, all / control | 85% / 70% | 100% / 100% | clean sign-off |
| ways per bucket (`WAYS`, 2 to 4) | planned 4 | 4 | synthesis 1 |
| slice cells (planned 7,000; at most 14,000 logic cells) | | 6,985 synthesized, 11,034 placed and routed | clean sign-off |
| top cells of its own (planned 9,000; at most 18,000) | | 9,069 synthesized from the patched RTL (2,769 registers); 23,985 (base) and 23,805 (narrow) placed and routed [1.0: 8,935 synthesized; 23,794 and 23,626] | clean sign-off |
| slice die area | at most 17,300 um2 | 188.352 x 91.8 um = 17,291 um2 | clean sign-off |
| top die area | at most 200,000 um2 | 800 x 246.24 um = 196,992 um2 (narrow 776 x 246.24 um = 191,082 um2) | clean sign-off |
| partition utilisation at RTL freeze | 50% (narrow at most 56%) | 49.9% (cells over the core less the union of SRAM halos); the narrow revision uses the same slice | own floorplan check |
| top outline | about 3:1 | 3.25 (narrow 3.15) | own floorplan check |
| channels between partitions | <= 12 um | 11.66 um columns, 11.88 um rows (narrow 6.48 um columns) | own floorplan check |
| monitor keep-out | about 2% of the outline | 130 x 30 um, 1.98% (narrow 2.04%) | own floorplan check |
| SLVT share of cells | <= 32% | slice 5.58%; top 25.01% (base), 17.50% (narrow) [1.0: 25.02%, 17.30%] | own Vt check |
| static IR drop, slice share | 1% | 0.67% (VDD), 0.57% (VSS) | clean sign-off |
| static IR drop, top share | 2% | 1.74% (VDD) and 0.97% (VSS) base, 1.72% and 1.71% narrow, with every SRAM at 4 mW (as in 1.0) | clean sign-off |
| DRC (kit deck) and router violations | 0 | 0 at every level | clean sign-off |
| scan chains | about 1,000 flip-flops, no top chain longer than a slice's | slice 1,012 and 1,013; top 924, 924 and 921 (chain 18 clk then aclk through one lockup latch; 1.0: 920, 920, 919); shift simulation passes through all 19 | own scan check |

## Release 1.1

Release 1.1 adds the clearing snapshot: `CNT_SELECT` bit 8 restarts both
counters of the selected slice at the snapshot edge, each with that edge's
increment alone, and `ID` reads 0x4C504D02 (`doc/interface.rst`, Clearing
snapshot). It is made as ECO 1 on the routed top of release 1.0 in both
revisions (`doc/plan.rst`, ECO 1): the RTL and testbench of release 1.0 stay
as they are, patches under `eco/eco1/` apply to copies, and
`flow/lpm_top/eco1.tcl` writes the logic onto the release 1.0 database,
which make rebuilds and checks against the release's DEF checksums. The
slices, every pin, the outline and every placed cell of the top are those of
release 1.0 (sign-off's frozen check, and the hand-off's pin comparison of
each revision against release 1.0).

ECO 1 added 191 cells in the base top and 179 in the narrow one (105 of them
the change's logic, the rest repair's buffers and hold pads), removed and
moved none, and kept ports, pins, pin order, outline and placement; the
sign-off's equivalence check proves each ECO'd netlist against the
resynthesized patched RTL. The new flip-flops (`snap_clear`, `clear_q` and a
restart register per slice) joined the top chains on leaves of their own
clock with no new lockup latch. The worst paths of the tops are still the
update bus (setup at SS +24.3 ps base, +12.9 ps narrow; hold at FF +7.8 and
+8.2 ps); the worst paths through the new cells have +145 ps of setup at SS
and +45 ps of hold at FF (`runs/eco1.rst`). The clean `make signoff` of commit
510afb9 took 2 h 4 min and exited 0: SIGNOFF PASS for `lpm_slice` and
`lpm_top_eco1-narrow`, SIGNOFF OPEN for `lpm_top_eco1-base` (the ECO's cell
ceiling), and every own check passing (`runs/clean_signoff_1_1.rst`).
Release 1.1 is the tag `v1.1`, release commit e27dc44, which adds the
records of that run to 510afb9.

## Release 1.0

Release 1.0 is the tag `v1.0`, release commit bc74594. Its design, flow and
constraints are those of commit d9c254b, whose clean `make signoff` is
recorded in `runs/clean_signoff.rst` (1 h 39 min on 7 threads a level, exit
0). The release commit adds the records and documents of that run. Every
level in both revisions was signed off by the sign-off command and the own
checks passed, and one target of the plan (the top's clock distribution by
construction) was missed and listed, so release 1.0 is not signed off
against every target. `make signoff-1.0` signs off its tops again, and
`make top-layout-base` and `top-layout-narrow` rebuild them, since they are
ECO 1's start.

## Building

The build needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout,
Verilator and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything below that CI runs |
| `make ci` | model tests, testbench with coverage and mutants, the bench of release 1.1 on the patched copies, slice through placement with its checks, equivalence, early sign-off of both levels |
| `make model-test` | reference model against a brute-force match, and the generated cases against their generator |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on the top, `lock,design,bench,coverage` on the slice |
| `make synth-all` | synthesis of both levels |
| `make place-slice` | slice from the netlist through detailed placement |
| `make slice` | the one slice to GDS, with its views (laid out under the name `base`, used by both revisions) |
| `make top` | one revision of the release 1.0 top (`VARIANT=base` or `narrow`) to GDS; a level is laid out again only where the content of its inputs changed |
| `make eco1` | the slice, both release 1.0 tops, the patched copies and their synthesis, and ECO 1 on both tops (`scripts/eco.mk`) |
| `make bench-eco1` | `signoff run --only lock,design,bench` of release 1.1 on the patched copies |
| `make eco1-images VARIANT=...` | pictures of an ECO'd top and of the new cells |
| `make handoff` | lays out what is not yet laid out (ECO 1 included), then `make handoff-views` |
| `make handoff-views` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF for each corner and plain SDC for each mode, of both levels in both revisions of release 1.1, under `build/handoff`, from the existing layouts; each view read back once, then the pin comparisons (`build/handoff/pins.rst` across revisions, `pins_base.rst` and `pins_narrow.rst` against release 1.0) |
| `make signoff THREADS=7` | everything from a clean checkout to GDS, ECO 1 included, the sign-off command on the slice and then on both ECO'd tops side by side, and the own checks on the ECO'd layouts; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make signoff-1.0 THREADS=7` | the same for the tops of release 1.0 |
| `make own-checks-eco1`, `make own-checks`, `make flat-timing`, `make clock-skew`, `make vt-share` | the project's own checks on the last whole sign-off runs (`own-checks-eco1` on release 1.1's tops) |

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), integration notes, the design review table, the
reference model and the testbench. Run records are in `runs/`.
