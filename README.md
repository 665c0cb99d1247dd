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
netlists: `base` and `narrow`, which cedes the east 3% of the top's width.

![lpm_top, base revision, routed: eight slices in two rows over the south strip](runs/images/lpm_top_base_route.png)

The narrow top: [routed](runs/images/lpm_top_narrow_route.png).

The slice alone: [base](runs/images/lpm_slice_base_route.png), [narrow](runs/images/lpm_slice_narrow_route.png).

## Status

Not signed off. Both levels are built at full size (eight slices, 72 SRAMs)
from one RTL, and both revisions of both levels have a GDS and a whole
sign-off run from the same RTL and flow.

* RTL freeze: commit 8b882f7. The last RTL changes came from the second review
  of the plan (R10 to R13 in `doc/design_review.rst`) and from the first
  routed tops on that RTL (`runs/top_signoff.rst`), each with its reason.
* `lpm_slice`: SIGNOFF PASS in both revisions (`base` and `narrow`), whole
  runs at commit d88ac1d and again at 2b11a06 on the whole frozen RTL (same
  figures), recorded in `runs/signoff.csv` and `runs/signoff_slice.rst`.
* `lpm_top`: routed with no router violations in both revisions, after an
  ECO step on the routed database (`flow/lpm_top/eco.tcl`). Whole runs of
  both revisions at commit 2a187ea, after the slices' runs, recorded in
  `runs/signoff.csv` and `runs/top_signoff.rst`: base SIGNOFF PASS (30
  checks passed); narrow SIGNOFF OPEN, 29 passed and one open, the listed
  slew of two pins at SS. Setup, hold, port budgets, IR drop, routing, DRC,
  LVS, equivalence, crossings, gate-level simulation, coverage and mutants
  all pass in both. The layout flow changed after those runs (the
  scan-enable tree, and the clock trim and hold steps of the ECO, 08fc698 to
  1a2f842); layouts of that flow have no whole sign-off run yet.
* Open items, listed in `signoff/pending`: two slew misses of the narrow
  top, the spread of insertion delay at the top's port registers at SS
  (54.8 and 59.2 ps against 45.5), a 4.4 ps flat-timing miss of the narrow
  top at `key4_ready`, partition utilisation (50%
  planned, 29.7% and 33.8% measured, because the slice came to a third of its
  planned size and its row of nine SRAMs sets its width), and the top's two
  `clk` scan chains (1,182 and 1,183 flip-flops against about 1,000).
* Outlines at 50% partition utilisation, measured on the frozen design (the
  plan, Outline at 50% utilisation): 17,057 um2 for a slice (now 20,486) and
  195,600 um2 for the top (now 224,672). The one-row SRAM floorplan cannot
  take the slice to that area, so both revisions keep the present outline.
* The sign-off command's own checks are not wrapped or repeated here; the
  project's own checks (scan shift through all 19 chains, four-state reset,
  floorplan and chains, pin comparison of the revisions, flat timing, port
  register skew, SLVT share) are listed with their results in
  `runs/own_checks.rst`.

## Targets and results

Figures name their run (`runs/`). The slice's come from commit d88ac1d (and
again 2b11a06), the top's from 8388afc (and again 2a187ea), all on the RTL
frozen at 8b882f7. SRAM paths rest on a
typical-only model and are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, 30 ps uncertainty | 909 ps | slice +40.5 ps (base), +52.3 ps (narrow); top +15.5 ps (base), +39.4 ps (narrow) | slice sign-off, top sign-off |
| hold at FF, 8 ps uncertainty | >= 0 | slice +9.3 ps (base), +7.3 ps (narrow); top +6.1 ps (base), +5.5 ps (narrow) | slice sign-off, top sign-off |
| latency, key accepted to result | <= 13 cycles | 11 | testbench workload |
| throughput, lost slots beyond one per table write | 0 | 0 | testbench workload |
| testbench coverage, lines / branches | 90% | 100% / 100% (top bench: 598 of 598 lines, 251 of 251 branches) | slice and top sign-off |
| mutants caught, all / control | 85% / 70% | 100% / 100% (slice draw and top draw) | slice and top sign-off |
| ways per bucket (`WAYS`, 2 to 4) | planned 4 | 4, the largest and the one nearest the planned size | synthesis 1 |
| slice cells (planned about 22,000) | | 6,985 synthesized, 10,772 (base) and 11,034 (narrow) placed and routed | slice sign-off |
| top cells of its own (planned about 13,000) | | 8,927 synthesized (2,759 registers) | top sign-off |
| partition utilisation at RTL freeze | 50% (narrow at most 56%) | 29.7% (base), 33.8% (narrow) over the inset core; 50% needs 17,057 um2 a slice, which the one-row floorplan can't reach | own floorplan check, plan |
| top outline | about 3:1 | 826 x 272 um (3.04), narrow 801 x 272 um | own floorplan check |
| channels between partitions | <= 12 um | 11.88 um | own floorplan check |
| monitor keep-out | about 2% of the outline | 150 x 30 um, 2.00% (narrow 2.07%) | own floorplan check |
| SLVT share of cells | <= 32% | slice 4.04% (base), 2.03% (narrow); top 28.9% (base), 25.0% (narrow) | own Vt check |
| static IR drop, slice share | 1% | 0.46% (base), 0.75% (narrow) | slice sign-off |
| static IR drop, top share | 2% | 1.68% (VDD) and 1.49% (VSS) base, 1.70% and 0.76% narrow, with each slice at its own 66 mW (6.48% and 7.53% on the first grid) | top sign-off |
| key, result and AXI4-Lite port budgets | 410 ps, 900 ps | met in both revisions (setup check of the whole runs) | top sign-off |
| scan chains | about 1,000 flip-flops | slice 1,012 and 1,013; top 1,182, 1,183 and 394; shift simulation passes through all 19 | own scan check |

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

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), integration notes, the design review table, the
reference model and the testbench. Run records are in `runs/`.
