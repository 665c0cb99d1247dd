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

Not signed off. The slice and both revisions of the top are laid out at full
size (eight slices, 72 SRAMs) on the second floorplans from the RTL frozen at
8b882f7, with the layout flow of commit e544819.

* `lpm_slice` (one hardened slice for both revisions, 188.35 x 91.8 um, 49.9%
  utilisation): SIGNOFF PASS in a whole run with `--record`
  (`runs/slice_floorplan.rst`).
* `lpm_top` base (800 x 246.24 um) and narrow (776 x 246.24 um): whole runs
  with `--record` at commit a8c1dfa: narrow SIGNOFF PASS (30 checks); base SIGNOFF
  FAIL, 29 checks passed and the electrical check failed on 10 slice update
  pins over their slew limit at SS (worst 351.1 ps against 319.7 ps), now
  listed (`runs/top_second_floorplan.rst`).
* Own checks on those layouts (`runs/own_checks.rst`): scan shift through all
  19 chains, four-state reset, floorplan and chains, pin comparison, flat
  timing and the SLVT share pass in both revisions; the skew check passes in
  the narrow top and misses by 0.2 ps at FF in the base.
* Open, listed in `signoff/pending` with its figure and cause:
  * the base top's slew at 10 slice update pins at SS (the broadcast bus runs
    300 um from its mid-span stage to the outer columns of the 800 um base);
  * the port-register spread of the base top at FF, 45.7 ps against 45.5 ps
    (the routed-database ECO trims at SS only);
  * the designed clock distribution that the plan asks for at RTL freeze: six
    routed builds of a matched trunk to the slice pins missed the spread by
    construction (best 64.1 ps before the ECO), so the layouts use the tree
    builder's tree with bounded leaves and the ECO trim (`runs/top_clock.rst`).
* Not reached this round: fewer hold buffers from the slice's balanced tree
  (2,248 before, 2,480 after; the tree is balanced at SS but spreads by about
  52 ps at FF), and a clean `make signoff` from a fresh clone with the 1.0
  release, which waits for these items.
* The sign-off command's own checks are not wrapped or repeated here.

## Targets and results

Figures name their run (`runs/`). Sign-off figures come from the whole runs
of the slice (layout flow d45984a, reproduced byte for byte by e544819) and of
both tops (flow e544819); own checks from the same layouts. SRAM paths rest on
a typical-only model and are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, 30 ps uncertainty | 909 ps | slice +26.0 ps; top +13.4 ps (base), +42.3 ps (narrow) | slice sign-off 4, top sign-off 4 |
| hold, 8 ps uncertainty, at FF | >= 0 | slice +4.6 ps; top +9.8 ps (base), +8.0 ps (narrow) | slice sign-off 4, top sign-off 4 |
| flat timing across the hierarchy, func setup at SS / hold at FF | >= 0 | +13.98 / +8.60 ps (base), +39.15 / +8.00 ps (narrow) | own flat-timing check |
| spread of insertion delay at the port registers, SS / FF | 5% of the clock (45.5 ps) | 37.5 / 45.7 ps (base, listed), 29.3 / 30.3 ps (narrow) | own skew check |
| skew across a slice's edge (result launch, slice and top), SS / FF | 40 ps (plan) | at most 36.9 / 30.6 ps (base), 29.4 / 24.0 ps (narrow) | own skew check |
| skew inside a slice | 25 ps (plan) | 23.0 ps | slice sign-off 4 |
| data slew and capacitance against the Liberty limits | met | slice and narrow top pass; base top: 10 slice update pins over at SS, worst 351.1 ps against 319.7 ps (listed) | slice and top sign-off 4 |
| key, result and AXI4-Lite port budgets | 410 ps, 900 ps | met in both revisions (the slack check of the whole runs) | top sign-off 4 |
| clock-pin slew at TT | 60 ps | slice 28.3 ps; top 31.3 ps (base), 34.9 ps (narrow) | slice and top sign-off 4 |
| latency, key accepted to result | <= 13 cycles | 11 | testbench workload |
| throughput, lost slots beyond one per table write | 0 | 0 | testbench workload |
| testbench coverage, lines / branches | 90% | 100% / 100% | slice and top sign-off 4 |
| mutants caught, all / control | 85% / 70% | 100% / 100% | slice and top sign-off 4 |
| ways per bucket (`WAYS`, 2 to 4) | planned 4 | 4 | synthesis 1 |
| slice cells (planned 7,000; at most 14,000 logic cells) | | 6,985 synthesized, 11,034 placed and routed | slice sign-off 4 |
| top cells of its own (planned 9,000; at most 18,000) | | 8,935 synthesized (2,759 registers) | top sign-off 4 |
| slice die area | at most 17,300 um2 | 188.352 x 91.8 um = 17,291 um2 | slice sign-off 4 |
| top die area | at most 200,000 um2 | 800 x 246.24 um = 196,992 um2 (narrow 776 x 246.24 um) | top sign-off 4 |
| partition utilisation at RTL freeze | 50% (narrow at most 56%) | 49.9% (cells over the core less the union of SRAM halos); the narrow revision uses the same slice | own floorplan check |
| top outline | about 3:1 | 3.25 (narrow 3.15) | own floorplan check |
| channels between partitions | <= 12 um | 11.66 um columns, 11.88 um rows (narrow 6.48 um columns) | own floorplan check |
| monitor keep-out | about 2% of the outline | 130 x 30 um, 1.98% (narrow 2.04%) | own floorplan check |
| SLVT share of cells | <= 32% | slice 5.58%; top 24.94% (base), 25.01% (narrow) | own Vt check |
| static IR drop, slice share | 1% | 0.67% (VDD), 0.57% (VSS) | slice sign-off 4 |
| static IR drop, top share | 2% | 1.74% (VDD) and 0.97% (VSS) base, 1.72% and 1.71% narrow, with every SRAM at 4 mW | top sign-off 4 |
| scan chains | about 1,000 flip-flops, no top chain longer than a slice's | slice 1,012 and 1,013; top 920, 920 and 919 (chain 18 clk then aclk through one lockup latch); shift simulation passes through all 19 | own scan check |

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
| `make signoff` | everything from a clean checkout to GDS, the sign-off command on the slice and on both revisions of the top, and the own checks |
| `make own-checks`, `make flat-timing`, `make clock-skew`, `make vt-share` | the project's own checks on the last whole sign-off runs |

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), integration notes, the design review table, the
reference model and the testbench. Run records are in `runs/`.
