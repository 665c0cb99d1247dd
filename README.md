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

The slice alone: [base](runs/images/lpm_slice_base_route.png), [narrow](runs/images/lpm_slice_narrow_route.png).

## Status

Not signed off. Both levels are built at full size (eight slices, 72 SRAMs)
from one RTL, and both revisions of both levels have a GDS.

* RTL freeze: commit 79c606a. Every layout and figure below comes from that
  RTL (the slice's RTL has not changed since 77b1407).
* `lpm_slice`: SIGNOFF PASS in both revisions (`base` and `narrow`), from
  whole runs of the sign-off command at commit c3193ea, recorded in
  `runs/signoff.csv` and `runs/signoff_slice.rst`.
* `lpm_top`: routed with no router violations in both revisions. The first
  whole run of the base revision misses setup by 9.4 ps on `rst_n` from its
  pin to the east-most slices. Of the other checks it had finished, all pass
  but structure and crossings, which failed on a constant response bit, the
  unread address bits 1:0 and a constant bit of the slices' error target;
  these are now listed or stated in the constraints, with their reasons, and
  pass alone. IR drop and routing failed there. The slice's core now stands
  one row inside its die and the top is routed on the slice's own LEF, which
  cleared the routing markers at the slice edges, and the top's grid and the
  slice's M6 pins were redrawn for the drop (`runs/top_grid.rst`). The
  narrow revision has no whole run yet (`runs/top_route.rst`).
* The slice's layout changed after its whole runs: a whole run of the base
  slice with the inset core passed, and the present slice (new M6 pins) has
  passed the routing, electrical and slack checks in both revisions.
* Open items, listed in `signoff/pending`: the top's `rst_n` setup miss, its
  missing record row, partition utilisation (50% planned, 29.6% and 33.5%
  measured, because the slice came to a third of its planned size and its
  row of nine SRAMs sets its width), and the top's two `clk` scan chains
  (1,104 and 1,105 flip-flops against about 1,000).
* Outlines at 50% partition utilisation, measured on the frozen design (the
  plan, Outline at 50% utilisation): 17,119 um2 for a slice (now 20,486) and
  196,200 um2 for the top (now 224,672). The one-row SRAM floorplan cannot
  take the slice to that area, so both revisions keep the present outline.

## Targets and results

Figures name their run (`runs/`). The slice's come from commit c3193ea, the
top's from 89b5da4, both on the RTL frozen at 79c606a. SRAM paths rest on a typical-only model and are
estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, 30 ps uncertainty | 909 ps | slice +36.3 ps (base), +37.7 ps (narrow); top base -9.4 ps (`rst_n`) | slice route 2, top route 1 |
| hold at FF, 8 ps uncertainty | >= 0 | slice +9.0 ps (base), +5.9 ps (narrow); top open | slice sign-off |
| latency, key accepted to result | <= 13 cycles | 11 | testbench workload |
| throughput, lost slots beyond one per table write | 0 | 0 | testbench workload |
| testbench coverage, lines / branches | 90% | 100% / 100% | slice sign-off |
| mutants caught, all / control | 85% / 70% | 100% / 100% (slice draw and top draw) | slice sign-off, top bench |
| ways per bucket (`WAYS`, 2 to 4) | planned 4 | 4, the largest and the one nearest the planned size | synthesis 1 |
| slice cells (planned about 22,000) | | 6,907 synthesized, 11,145 placed and routed | synthesis 1, slice route 1 |
| placed WNS at SS, slice | within -45 ps | +1.6 ps (base), +25.5 ps (narrow) | slice place 1 |
| placed WNS at SS, top | within -45 ps | -81.1 ps (base) and -12.8 ps (narrow) after a trial repair on an interim abstract; -9.4 ps routed (base) | top place 1, top route 1 |
| top cells of its own (planned about 13,000) | | 8,230 synthesized | synthesis 1 |
| partition utilisation at RTL freeze | 50% (narrow at most 56%) | 29.6% (base), 33.5% (narrow) over the inset core; 50% needs 17,119 um2 a slice, which the one-row floorplan can't reach | slice route 2, plan |
| top outline | about 3:1 | 826 x 272 um (3.04), narrow 801 x 272 um | top place 1 |
| channels between partitions | <= 12 um | 11.88 um | top place 1 |
| monitor keep-out | about 2% of the outline | 150 x 30 um, 2.00% (narrow 2.07%) | top place 1 |
| SLVT share of cells | <= 32% | slice 2.0% (base), 3.9% (narrow) | slice route 1 |
| static IR drop, slice share | 1% | 0.49% (base, new pins), 0.49% (narrow, first pins) | slice sign-off, base slice whole run 2 |
| static IR drop, top share | 2% | 1.68% (VDD), 1.49% (VSS), with each slice at 66.0 mW (6.48% and 7.53% on the first grid) | top route 2 |
| key and result port budgets | 410 ps | met in the top's base run (only `rst_n` misses) | top route 1 |
| AXI4-Lite port budgets | 900 ps | met in the top's base run | top route 1 |
| scan chains | about 1,000 flip-flops | slice 1,005 and 1,006, shift simulation passes; top 1,104 and 1,105 | scan simulation |

## Building

The build needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout,
Verilator and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything below that CI runs |
| `make ci` | model tests, testbench and mutants, slice through placement with its checks, equivalence, early sign-off of both levels |
| `make model-test` | reference model against a brute-force match, and the generated cases against their generator |
| `make bench` | `signoff run --only lock,design,bench,mutants` on the top, `lock,design,bench` on the slice |
| `make synth-all` | synthesis of both levels |
| `make place-slice` | slice from the netlist through detailed placement |

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), integration notes, the design review table, the
reference model and the testbench. Run records are in `runs/`.
