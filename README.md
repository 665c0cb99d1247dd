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

Not signed off: the narrow top's clock-pin slew at TT is open (listed in
`signoff/pending`). Both levels are built at full size (eight slices, 72
SRAMs) from one RTL, and both revisions of both levels have a GDS and a whole
sign-off run from the same commit, a73f7fb (layout flow of 69761a0,
RTL of the freeze).

* RTL freeze: commit 8b882f7. The last RTL changes came from the second review
  of the plan (R10 to R13 in `doc/design_review.rst`) and from the first
  routed tops on that RTL (`runs/top_signoff.rst`), each with its reason.
* `lpm_slice`: SIGNOFF PASS in both revisions (`base` and `narrow`), whole
  runs at a73f7fb (and before at d88ac1d, 2b11a06 and 0d7670b, same
  figures), recorded in `runs/signoff.csv` and `runs/signoff_slice.rst`.
* `lpm_top`: whole runs of both revisions at a73f7fb on the third layout,
  recorded in `runs/signoff.csv` and `runs/top_signoff.rst`: base SIGNOFF
  PASS (30 checks passed); narrow SIGNOFF OPEN, 29 passed and the clock check
  open on the listed clock-pin slew at TT. Setup, hold, port budgets, data
  slew, IR drop, routing, DRC, LVS, equivalence, crossings, gate-level
  simulation, coverage, mutants and the level check pass in both.
* The routed top goes through a scripted ECO on the routed database
  (`flow/lpm_top/eco.tcl`, the fill step's hook): it trims the clock tree at
  the port registers by flavour swaps of clock buffers, moves SLVT cells with
  setup slack to spare back to LVT, swaps the logic of paths near the clock
  to SLVT, and mends hold by slower flavours; no cell moves and no wire
  changes. Its log is excerpted in `runs/top_signoff.rst`.
* Open items, listed in `signoff/pending` with their figures: the narrow
  top's clock-pin slew at TT (35 pins at 62.8 ps against 60, behind one
  59-load leaf of its tree); the slice's own clock skew (30.7 ps base, 27.3 ps
  narrow, against the plan's 25 ps); partition utilisation (50% planned,
  29.7% and 33.8% measured, because the slice came to a third of its planned
  size and its row of nine SRAMs sets its width); and the top's two `clk`
  scan chains (1,182 and 1,183 flip-flops against about 1,000, since the top
  has about 2,360 `clk` flip-flops and its scan ports give it two chains).
* Closed since the last record: the narrow top's two data slew misses, the
  spread of insertion delay at the port registers (54.8 and 59.2 ps at SS,
  now 22.6 and 41.8 ps against 45.5), and the narrow top's 4.4 ps flat-timing
  miss at `key4_ready`.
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

Figures name their run (`runs/`). Sign-off figures of both levels come from
the whole runs at commit a73f7fb, own checks from the same layouts, all on the
RTL frozen at 8b882f7. SRAM paths rest on a typical-only model and are
estimates.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, 30 ps uncertainty | 909 ps | slice +40.5 ps (base), +52.3 ps (narrow); top +24.5 ps (base), +41.5 ps (narrow) | slice sign-off 3, top sign-off 3 |
| hold, 8 ps uncertainty | >= 0 | slice +9.3 ps (base), +7.3 ps (narrow); top +7.2 ps (base), +5.9 ps (narrow), at FF | slice sign-off 3, top sign-off 3 |
| flat timing across the hierarchy, func at SS / hold at FF | >= 0 | +28.4 / +7.2 ps (base), +26.5 / +5.5 ps (narrow) | own flat-timing check |
| spread of insertion delay at the port registers, SS / FF | 5% of the clock (45.5 ps) | 22.6 / 22.7 ps (base), 41.8 / 38.6 ps (narrow) | own skew check |
| skew across a slice's edge (result launch, slice and top) | 40 ps (plan) | at most 18.5 / 22.5 ps (base), 32.7 / 28.4 ps (narrow) at SS / FF | own skew check |
| skew inside a slice | 25 ps (plan) | 30.7 ps (base), 27.3 ps (narrow), listed | slice sign-off 3 |
| clock-pin slew at TT | 60 ps | slice 30.0 ps (base), 30.8 ps (narrow); top 54.0 ps (base), 62.8 ps at 35 pins behind one leaf (narrow, listed) | slice sign-off 3, top sign-off 3 |
| latency, key accepted to result | <= 13 cycles | 11 | testbench workload |
| throughput, lost slots beyond one per table write | 0 | 0 | testbench workload |
| testbench coverage, lines / branches | 90% | 100% / 100% (top bench: 598 of 598 lines, 251 of 251 branches) | slice and top sign-off |
| mutants caught, all / control | 85% / 70% | 100% / 100% (slice draw and top draw) | slice and top sign-off |
| ways per bucket (`WAYS`, 2 to 4) | planned 4 | 4, the largest and the one nearest the planned size | synthesis 1 |
| slice cells (planned about 22,000) | | 6,985 synthesized, 10,772 (base) and 11,034 (narrow) placed and routed | slice sign-off |
| top cells of its own (planned about 13,000) | | 8,973 synthesized (2,759 registers) | top sign-off 3 |
| partition utilisation at RTL freeze | 50% (narrow at most 56%) | 29.7% (base), 33.8% (narrow) over the inset core; 50% needs 17,057 um2 a slice, which the one-row floorplan can't reach | own floorplan check, plan |
| top outline | about 3:1 | 826 x 272 um (3.04), narrow 801 x 272 um | own floorplan check |
| channels between partitions | <= 12 um | 11.88 um | own floorplan check |
| monitor keep-out | about 2% of the outline | 150 x 30 um, 2.00% (narrow 2.07%) | own floorplan check |
| SLVT share of cells | <= 32% | slice 4.04% (base), 2.03% (narrow); top 25.02% (base), 25.01% (narrow) | own Vt check |
| static IR drop, slice share | 1% | 0.46% (base), 0.75% (narrow) | slice sign-off |
| static IR drop, top share | 2% | 1.68% (VDD) and 1.49% (VSS) base, 1.70% and 0.76% narrow with each slice at its own 66 mW (6.48% and 7.53% on the first grid) | top sign-off 3 |
| key, result and AXI4-Lite port budgets | 410 ps, 900 ps | met in both revisions (setup check of the whole runs) | top sign-off 3 |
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
| `make slice`, `make top` | one revision (`VARIANT=base` or `narrow`) of a level to GDS, the slice with its views; a level is laid out again only where the content of its inputs changed |
| `make handoff` | lays out what is not yet laid out, then `make handoff-views` |
| `make handoff-views` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF for each corner and plain SDC for each mode, of both levels in both revisions, under `build/handoff`, from the existing layouts; each view read back once, then the pin comparison (`build/handoff/pins.rst`) |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command on both levels and revisions, and the own checks |
| `make own-checks`, `make flat-timing`, `make clock-skew`, `make vt-share` | the project's own checks on the last whole sign-off runs |

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), integration notes, the design review table, the
reference model and the testbench. Run records are in `runs/`.
