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
3% of the top's width. Release 1.1 added a clear to the counter snapshot.
Release 1.2 laid the function of release 1.1 out again at both levels, with
the same pins and outlines, and took out more than half of the hold buffers.
Release 1.3 mends `STATUS` and the write responses after a reset sampled at
a single `aclk` edge, and lays both tops out again around release 1.2's
slice.

![lpm_top release 1.3, base revision, routed: eight slices in two rows over the south strip](runs/images/lpm_top_base_v1_3_route.png)

Release 1.3's narrow top: [routed](runs/images/lpm_top_narrow_v1_3_route.png),
and its slice, which is release 1.2's: [routed](runs/images/lpm_slice_v1_2_route.png).
Release 1.2's tops: [base](runs/images/lpm_top_base_v1_2_route.png),
[narrow](runs/images/lpm_top_narrow_v1_2_route.png). Release 1.1's
tops: [base](runs/images/lpm_top_base_eco1_route.png),
[narrow](runs/images/lpm_top_narrow_eco1_route.png); release 1.0's:
[base](runs/images/lpm_top_base_route.png),
[narrow](runs/images/lpm_top_narrow_route.png), and their slice
[routed](runs/images/lpm_slice_route.png).

## Status

Release 1.3 (tag `v1.3`, release commit 132f5f6). The clean
`make signoff` of commit 2c6c4bc, from a fresh clone with an empty build
folder, laid out the slice and both tops at full size and gave SIGNOFF PASS
for `lpm_slice`, `lpm_top-base` and `lpm_top-narrow`; every own check passed
on both revisions, and every pin, outline and keep-out equals release 1.1's
(`runs/clean_signoff_1_3.rst`). The slice is release 1.2's, equal by DEF
checksum. The register unit's mend is covered by two testbench cases that
fail on release 1.2's RTL (`runs/release_1_3.rst`). Every target of release
1.2 is still met, the hold buffer bounds included.

Open, each with its figure in `signoff/pending` and the run records:

- The readback and error outputs of the slice keep a least output delay of
  0, and its results one of -15 ps, above what the tops of release 1.3
  allow (the readback and error outputs need 11.9 ps in the base and
  10.8 ps in the narrow top, the results 0.2 ps in the base). The flat
  timing proves the pairs (hold at FF +8.79 and +4.06 ps); the next slice
  layout must take -20 ps there.
- Carried from release 1.0: the top's clock distribution by construction (a
  matched trunk to the slice clock pins) missed the 45.5 ps spread at the
  port registers (best 64.1 ps, `runs/top_clock.rst`). The layouts use the
  tree builder's tree with the routed-database trim, and the spread is met
  at SS and FF in both revisions (at most 34.1 ps).

Also open, with no target behind it:

- The chip must deliver `aclk` at its pin no more than 8.8 ps before and
  12.7 ps after `clk` (`make clock-alignment`; integration notes, Clocks).
  That window is smaller than a chip can be expected to hold between a
  divided clock and its source without balancing the two as one group, and
  widening it needs a new layout with more hold slack on the crossings.
- Finding F13 of the design review (a mutant of the slice's table port that
  survives without a finished proof) stays listed in `doc/testbench.rst`.
  The sign-off command's own checks are not wrapped or repeated here.

## Targets and results

The figures are those of release 1.3, from the clean sign-off of commit
2c6c4bc (`runs/clean_signoff_1_3.rst`, whole runs with `--record`) and the
own checks on the same layouts; where release 1.2 differed, its figure from
the clean sign-off of 21a84f7 (`runs/clean_signoff_1_2.rst`) follows in
brackets. The slice's figures are release 1.2's. SRAM paths rest on a typical-only model and are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | slice PASS; top PASS (base), PASS (narrow) | clean sign-off |
| hold buffers, counted in each final netlist | at most half of release 1.0's: slice 1,240, top 2,393 (base), 2,638 (narrow) | slice 1,067; top 990 (base), 1,828 (narrow) [2,055, 2,477] | own hold buffer check |
| cells not to use in the final netlists | none but the scan swap's flip-flops and the clock gates | none at either level | own check of the list |
| core clock, setup at SS with 5% OCV, 30 ps uncertainty | 909 ps | slice +26.2 ps; top +12.7 ps (base), +23.5 ps (narrow) [+10.5, +2.9] | clean sign-off |
| slice's worst setup path at SS in func | a functional path | `key_valid` to the table port's readback phase | clean sign-off |
| hold, 8 ps uncertainty, at FF | >= 0 | slice +6.0 ps; top +8.8 ps (base), +4.0 ps (narrow) [+3.3, +4.8] | clean sign-off |
| flat timing across the hierarchy, func setup at SS / hold at FF, and hold in shift at FF | >= 0 | +12.39 / +8.79 ps and +8.79 ps (base), +26.50 / +4.06 ps and +4.06 ps (narrow) [+18.25 / +3.28, +10.65 / +4.70] | own flat-timing check |
| skew among the slice's registers, SS / FF | 25 ps | 21.9 / 18.6 ps | own slice skew check |
| spread of insertion delay at the port registers, SS / FF | 5% of the clock (45.5 ps) | 33.2 / 34.1 ps (base), 32.4 / 33.3 ps (narrow) [25.0 / 31.3, 23.9 / 23.8] | own skew check |
| skew across a slice's edge (result launch, slice and top), SS / FF | 40 ps (plan) | at most 24.2 / 23.9 ps (base), 22.4 / 22.0 ps (narrow) [21.3 / 18.9, 13.6 / 8.7] | own skew check |
| data slew and capacitance against the Liberty limits | met | met at every level; worst data slew at SS 283.3 ps against 318.6 ps (base top), 294.5 ps against 309.8 ps (narrow top), both at slice update pins, and 314.1 ps against 320 ps in the slice's scan enable tree | clean sign-off |
| key, result and AXI4-Lite port budgets | 410 ps, 900 ps | met in both revisions (the slack check) | clean sign-off |
| clock-pin slew at TT | 60 ps | slice 25.3 ps; top 42.4 ps (base), 56.9 ps (narrow) [46.7, 55.5] | clean sign-off |
| latency, key accepted to result | <= 13 cycles | 11 | testbench workload |
| throughput, lost slots beyond one per table write | 0 | 0 | testbench workload |
| testbench coverage, lines / branches | 90% | 100% / 100% | clean sign-off |
| mutants caught, all / control | 85% / 70% | 100% / 100% | clean sign-off |
| ways per bucket (`WAYS`, 2 to 4) | planned 4 | 4 | synthesis 1 |
| slice cells (planned 7,000; at most 14,000 logic cells) | | 6,985 synthesized, 9,536 routed | clean sign-off |
| top cells of its own (planned 9,000; at most 18,000) | | 9,098 synthesized (2,770 registers); 16,463 (base) and 17,222 (narrow) routed [9,069; 17,566 and 17,760] | clean sign-off |
| cell area | | slice 1,542.3 um2; top 2,580.3 um2 (base), 2,498.0 um2 (narrow) [2,547.0, 2,533.7] | clean sign-off |
| slice die area | at most 17,300 um2 | 188.352 x 91.8 um = 17,291 um2 | clean sign-off |
| top die area | at most 200,000 um2 | 800 x 246.24 um = 196,992 um2 (narrow 776 x 246.24 um = 191,082 um2) | clean sign-off |
| pins, outlines and keep-out | release 1.1's | every pin of the slice and both tops at release 1.1's coordinates, layer and order; outlines and keep-out unchanged | hand-off pin comparison |
| top outline | about 3:1 | 3.25 (narrow 3.15) | own floorplan check |
| channels between partitions | <= 12 um | 11.66 um columns, 11.88 um rows (narrow 6.48 um columns) | own floorplan check |
| monitor keep-out | about 2% of the outline | 130 x 30 um, 1.98% (narrow 2.04%) | own floorplan check |
| SLVT share of cells | <= 32% | slice 3.81%; top 19.90% (base), 15.15% (narrow) [18.43%, 13.47%] | own Vt check |
| static IR drop, slice share | 1% | 0.59% (VDD), 0.54% (VSS) | clean sign-off |
| static IR drop, top share | 2% | 1.74% (VDD) and 1.27% (VSS) base, 1.72% and 1.71% narrow, with every SRAM at 4 mW [base VSS 1.19%] | clean sign-off |
| power (workload, TT) | | slice 66.3 mW; top 535.0 mW in both revisions [534.9] | clean sign-off |
| DRC (kit deck) and router violations | 0 | 0 at every level | clean sign-off |
| scan chains | about 1,000 flip-flops, no top chain longer than a slice's | slice 1,012 and 1,013; top 923, 924 and 923 (chain 18 clk then aclk through one lockup latch) [923, 923, 923]; ordered again after the tree; shift simulation passes through all 19 | own scan check |

## Release 1.3

Release 1.3 changes the register unit alone in the RTL (`ID` stays
0x4C504D02). `STATUS` and the B responses of `CMD`, `CNT_SELECT`,
`ERR_FIRST` and `ERR_SLICE` now follow the core's acknowledgement, taken
from the second `aclk` edge after `aclk_up` rises. After a core reset that
samples `rst_n` low at one `aclk` edge, a `CMD` accepted at A0 read as
under way at r1+2 though the core had dropped it. After `aresetn` sampled
low at one edge, a `CMD` or `CNT_SELECT` write in the first accepting
cycle could be answered before the core had taken it. Both cases are in the
testbench (`reset_transfer`, `reset_axi`) and failed on release 1.2's
register unit (`runs/release_1_3.rst`). The specification was corrected in
the same release where it was false of the design or left a reader to guess
(counter snapshot timing, B bounds, readback slot, slice bus spacing, pin
order and layers), and the integration notes give the alignment of `aclk`
to `clk` that the chip must meet.

The slice is release 1.2's. Both tops were laid out again with release
1.2's flow, pins, outlines and keep-out, and two new settings, each from a
miss in the first layouts (`doc/plan.rst`, Release 1.3):

- the base top repairs hold after global route on the placement estimate
  and holds 20 ps of hold at the routed repair (3,377 hold buffers, over
  its bound, became 990);
- the narrow top's routed repair aims 25 ps past the clock (setup at SS
  went from -15.1 ps, on one bus net into slice 6, to +23.5 ps).

The clean `make signoff` of commit 2c6c4bc took 57 min and exited 0, with
SIGNOFF PASS at every level, every own check passing and 0 pin differences
against release 1.1 (`runs/clean_signoff_1_3.rst`). Release 1.3 is the tag
`v1.3`, release commit 132f5f6, which adds the records of that run to
2c6c4bc.

## Release 1.2

Release 1.2 is the function of release 1.1 (RTL and testbench unchanged,
`ID` 0x4C504D02) laid out again at both levels and in both revisions, with
every pin, the outlines and the keep-out of release 1.1, so that the chip
can take it in place of 1.1 without a floorplan change (`doc/plan.rst`,
Recovery; `doc/integration.rst`, Release 1.2). ECO 1's machinery has left
the tree: the counter clear is in `rtl/` and `tb/`. To rebuild release
1.2, check out e0d684b in a checkout of its own, with an empty build folder,
and run `make signoff THREADS=7`.

The flow changes, each at a cause found on release 1.1's hold buffers
(`runs/recovery.rst`):

- hold repair pads only the ends under its margin, after the tree, at
  global route and on the routed database;
- the clock tree is built and first timed on M5's wire figures, near the
  routed clock nets, in place of the platform's 51 ohm/um;
- the scan chains are ordered again after the tree, by clock leaf and then
  by place, run by run between lockup latches;
- the slice's least port delays come from the earliest arrival and hold
  requirement that the tops of release 1.1 give each port group at FF, less
  10 ps;
- the slice's tree leaves out BUFx4, and the narrow top's tree is bounded to
  40 ps of skew;
- every stage that sizes or inserts cells applies the list of cells not to
  use, and the top's routed repair times the scan enable's nets for slew.

| hold buffers by class | release 1.1 | release 1.2 |
|---|---|---|
| slice: scan links | 805 | 45 |
| slice: update bus and key inputs | 632 | 289 |
| slice: SRAM write data, address and enables | 790 | 641 |
| slice: register to register across branches, other inputs | 253 | 92 |
| slice, all | 2,480 | 1,067 |
| base top: across two gated branches | 2,485 | 1,450 |
| base top: scan links, register to output, slice to top | 1,783 | 202 |
| base top: inputs and the rest | about 530 | 403 |
| base top, all | 4,797 | 2,055 |
| narrow top, all | 5,294 | 2,477 |

Most of what remained in release 1.2's tops was one class: the 256-bit
write data from the AXI register file to the update engine, padded against
the global route's estimate of the update engine's clock. Release 1.3's
base top repairs that hold on the placement estimate (Release 1.3).

The clean `make signoff` of commit 21a84f7 took 2 h 10 min and exited 0:
SIGNOFF PASS for `lpm_slice`, `lpm_top-base` and `lpm_top-narrow`, every own
check passing, and the hand-off's pin comparisons against release 1.1 with 0
differences (`runs/clean_signoff_1_2.rst`). The diagnosis, the trials and
the before-and-after table are in `runs/recovery.rst`, and the review of
the recovery plan in `doc/design_review.rst` (R1 to R10). Release 1.2 is
the tag `v1.2`, release commit e0d684b, which adds the records of that run
to 21a84f7.

## Release 1.1

Release 1.1 added the clearing snapshot: `CNT_SELECT` bit 8 restarts both
counters of the selected slice at the snapshot edge, each with that edge's
increment alone, and `ID` reads 0x4C504D02 (`doc/interface.rst`, Clearing
snapshot). It was made as ECO 1 on the routed top of release 1.0 in both
revisions (`doc/plan.rst`, ECO 1), which kept every pin, the outline and
every placed cell of release 1.0. ECO 1 added 191 cells in the base top and
179 in the narrow one (its ceiling was 180). Its clean `make signoff` of
commit 510afb9 gave SIGNOFF PASS for `lpm_slice` and `lpm_top_eco1-narrow`
and SIGNOFF OPEN for `lpm_top_eco1-base` on the ECO's cell ceiling
(`runs/eco1.rst`, `runs/clean_signoff_1_1.rst`). Release 1.1 is the tag
`v1.1`, release commit e27dc44. To rebuild it, check that commit out in a
checkout of its own, with an empty build folder, and run
`make signoff THREADS=7`; it lays out release 1.0's slice and tops, checks
their DEFs against release 1.0's checksums and makes ECO 1 on both tops.

## Release 1.0

Release 1.0 is the tag `v1.0`, release commit bc74594. Its design, flow and
constraints are those of commit d9c254b, whose clean `make signoff` is
recorded in `runs/clean_signoff.rst` (1 h 39 min on 7 threads a level, exit
0). Every level in both revisions was signed off by the sign-off command and
the own checks passed; the top's clock distribution by construction was
missed and listed. To rebuild release 1.0, check out bc74594 in a checkout of
its own, with an empty build folder, and run `make signoff THREADS=7`.

## Building

The build needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, KLayout,
Verilator and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything below that CI runs |
| `make ci` | model tests, testbench with coverage and mutants, slice through placement with its checks (cells not to use included), equivalence, early sign-off of both levels |
| `make model-test` | reference model against a brute-force match, and the generated cases against their generator |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on the top, `lock,design,bench,coverage` on the slice |
| `make synth-all` | synthesis of both levels |
| `make place-slice` | slice from the netlist through detailed placement |
| `make slice` | the one slice to GDS, with its views (laid out under the name `base`, used by both revisions) |
| `make top` | one revision of the top (`VARIANT=base` or `narrow`) to GDS; a level is laid out again only where the content of its inputs changed |
| `make handoff` | lays out what is not yet laid out, then `make handoff-views` |
| `make handoff-views` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF for each corner and plain SDC for each mode, of both levels in both revisions, under `build/handoff`, from the existing layouts; each view read back once, then the pin comparisons (`build/handoff/pins.rst` across revisions, and each level and revision against the pin lists of release 1.1) |
| `make signoff THREADS=7` | everything from a clean checkout to GDS, the sign-off command on the slice and then on both tops side by side, and the own checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make own-checks VARIANT=...`, `make flat-timing`, `make clock-skew`, `make clock-alignment`, `make slice-skew`, `make hold-buffers`, `make dont-use-final`, `make vt-share` | the project's own checks on the last whole sign-off runs (`scripts/checks.mk`) |
| `make hold-classes VARIANT=...`, `make port-budgets VARIANT=...`, `make write-data-stages VARIANT=...` | hold buffers by the class of path they pad, the port budgets that a top gives the slice, and the write data's hold and clocks stage by stage, at FF (`scripts/recovery.mk`) |

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), integration notes, the design review table, the
reference model and the testbench. Run records are in `runs/`.
