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
3% of the top's width.

![lpm_top, base revision, routed: eight slices in two rows over the south strip](runs/images/lpm_top_base_route.png)

The narrow top: [routed](runs/images/lpm_top_narrow_route.png). The slice:
[routed](runs/images/lpm_slice_route.png).

## Status

Release 1.0 (tag `v1.0`). The clean `make signoff` of commit d9c254b, from a
fresh clone with an empty build folder, laid out the slice and both
revisions of the top at full size (eight slices, 72 SRAMs) and gave SIGNOFF
PASS for `lpm_slice` and for `lpm_top` in both revisions, with every own
check passing on those layouts (`runs/clean_signoff.rst`).

The release is not signed off against every target of the plan. One is
missed and listed in `signoff/pending` with its figure and cause: the top's
clock distribution designed by construction (a matched trunk to the slice
clock pins). Six routed builds of such a trunk missed the 45.5 ps spread at
the port registers before the ECO (best 64.1 ps, `runs/top_clock.rst`), so
the layouts use the tree builder's tree with bounded leaves and the
routed-database ECO's trim. The spread is met at SS and FF in both
revisions (own skew check: 32.0 and 32.5 ps in the base, 26.8 and 36.6 ps in
the narrow revision). In the base the tree met it before the trim (33.9 and
34.0 ps in the ECO's model, no move made); the narrow top needed the trim
(49.6 and 46.7 ps before it).

Also not reached: fewer hold buffers in the slice from its balanced tree
(2,248 before, 2,480 after; the tree is balanced at SS but spreads by about
52 ps at FF, `runs/slice_floorplan.rst`). The sign-off command's own checks
are not wrapped or repeated here.

## Targets and results

Sign-off figures come from the clean sign-off of commit d9c254b
(`runs/clean_signoff.rst`, whole runs with `--record`), own checks from the
same layouts. SRAM paths rest on a typical-only model and are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | slice PASS; top PASS (base), PASS (narrow) | clean sign-off |
| core clock, setup at SS with 5% OCV, 30 ps uncertainty | 909 ps | slice +26.0 ps; top +26.4 ps (base), +13.2 ps (narrow) | clean sign-off |
| hold, 8 ps uncertainty, at FF | >= 0 | slice +4.6 ps; top +8.0 ps (base), +8.2 ps (narrow) | clean sign-off |
| flat timing across the hierarchy, func setup at SS / hold at FF | >= 0 | +27.47 / +7.84 ps (base), +16.35 / +8.19 ps (narrow) | own flat-timing check |
| spread of insertion delay at the port registers, SS / FF | 5% of the clock (45.5 ps) | 32.0 / 32.5 ps (base), 26.8 / 36.6 ps (narrow) | own skew check |
| skew across a slice's edge (result launch, slice and top), SS / FF | 40 ps (plan) | at most 35.4 / 26.1 ps (base), 25.2 / 25.1 ps (narrow) | own skew check |
| skew inside a slice | 25 ps (plan) | 23.0 ps | clean sign-off |
| data slew and capacitance against the Liberty limits | met | met at every level; worst data slew at SS 285.1 ps against 319.8 ps (base top), 302.0 ps against 311.2 ps (narrow top), both at slice update pins | clean sign-off |
| key, result and AXI4-Lite port budgets | 410 ps, 900 ps | met in both revisions (the slack check) | clean sign-off |
| clock-pin slew at TT | 60 ps | slice 28.3 ps; top 29.4 ps (base), 43.6 ps (narrow) | clean sign-off |
| latency, key accepted to result | <= 13 cycles | 11 | testbench workload |
| throughput, lost slots beyond one per table write | 0 | 0 | testbench workload |
| testbench coverage, lines / branches | 90% | 100% / 100% | clean sign-off |
| mutants caught, all / control | 85% / 70% | 100% / 100% | clean sign-off |
| ways per bucket (`WAYS`, 2 to 4) | planned 4 | 4 | synthesis 1 |
| slice cells (planned 7,000; at most 14,000 logic cells) | | 6,985 synthesized, 11,034 placed and routed | clean sign-off |
| top cells of its own (planned 9,000; at most 18,000) | | 8,935 synthesized (2,759 registers); 23,794 (base) and 23,626 (narrow) placed and routed | clean sign-off |
| slice die area | at most 17,300 um2 | 188.352 x 91.8 um = 17,291 um2 | clean sign-off |
| top die area | at most 200,000 um2 | 800 x 246.24 um = 196,992 um2 (narrow 776 x 246.24 um = 191,082 um2) | clean sign-off |
| partition utilisation at RTL freeze | 50% (narrow at most 56%) | 49.9% (cells over the core less the union of SRAM halos); the narrow revision uses the same slice | own floorplan check |
| top outline | about 3:1 | 3.25 (narrow 3.15) | own floorplan check |
| channels between partitions | <= 12 um | 11.66 um columns, 11.88 um rows (narrow 6.48 um columns) | own floorplan check |
| monitor keep-out | about 2% of the outline | 130 x 30 um, 1.98% (narrow 2.04%) | own floorplan check |
| SLVT share of cells | <= 32% | slice 5.58%; top 25.02% (base), 17.30% (narrow) | own Vt check |
| static IR drop, slice share | 1% | 0.67% (VDD), 0.57% (VSS) | clean sign-off |
| static IR drop, top share | 2% | 1.74% (VDD) and 0.97% (VSS) base, 1.72% and 1.71% narrow, with every SRAM at 4 mW | clean sign-off |
| DRC (kit deck) and router violations | 0 | 0 at every level | clean sign-off |
| scan chains | about 1,000 flip-flops, no top chain longer than a slice's | slice 1,012 and 1,013; top 920, 920 and 919 (chain 18 clk then aclk through one lockup latch); shift simulation passes through all 19 | own scan check |

## Release 1.0

Release 1.0 is the tag `v1.0`. Its design, flow and constraints are those
of commit d9c254b, whose clean `make signoff` is recorded in
`runs/clean_signoff.rst` (1 h 39 min on 7 threads a level, exit 0). The
tagged commit adds the records and documents of that run. As the status
above says, every level in both revisions is signed off by the sign-off
command and the own checks pass, and one target of the plan (the top's clock
distribution by construction) is missed and listed, so the release is not
signed off against every target.

## Building

The build needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout,
Verilator and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything below that CI runs |
| `make ci` | model tests, testbench with coverage and mutants, slice through placement with its checks, equivalence, early sign-off of both levels |
| `make model-test` | reference model against a brute-force match, and the generated cases against their generator |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on the top, `lock,design,bench,coverage` on the slice |
| `make synth-all` | synthesis of both levels |
| `make place-slice` | slice from the netlist through detailed placement |
| `make slice` | the one slice to GDS, with its views (laid out under the name `base`, used by both revisions) |
| `make top` | one revision of the top (`VARIANT=base` or `narrow`) to GDS; a level is laid out again only where the content of its inputs changed |
| `make handoff` | lays out what is not yet laid out, then `make handoff-views` |
| `make handoff-views` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF for each corner and plain SDC for each mode, of both levels in both revisions, under `build/handoff`, from the existing layouts; each view read back once, then the pin comparison (`build/handoff/pins.rst`) |
| `make signoff THREADS=7` | everything from a clean checkout to GDS, the sign-off command on the slice and then on both revisions of the top side by side, and the own checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make own-checks`, `make flat-timing`, `make clock-skew`, `make vt-share` | the project's own checks on the last whole sign-off runs |

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), integration notes, the design review table, the
reference model and the testbench. Run records are in `runs/`.
