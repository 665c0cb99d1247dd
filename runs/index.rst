Runs
====

Each row is one run that decided something. Setup is the worst slack at SS
with 5% OCV and 30 ps uncertainty; hold is at FF where the run reached a clock
tree. Figures on an interim slice abstract are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level, revision
     - stage reached
     - setup WNS / TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - cells / cell area
     - record
   * - synthesis 1
     - slice, top
     - synthesis
     - +7 / 0 (estimate)
     - 
     - 
     - 
     - 6,907 / 1,134 um2; top 8,230 / 1,263 um2
     - synthesis.rst
   * - slice place 1
     - slice base
     - clock tree
     - +26.5 / 0
     - +10.0 (SS)
     - none past capacity
     - 
     - 9,182
     - slice_placement.rst
   * - slice place 1
     - slice narrow
     - clock tree
     - +23.2 / 0
     - +10.0 (SS)
     - none past capacity
     - 
     - 9,059
     - slice_placement.rst
   * - top place 1
     - top base
     - placement
     - -81.1 after a trial repair
     - 
     - 1,527 (trial route)
     - 
     - 8,230 + repair buffers
     - top_placement.rst
   * - top place 1
     - top narrow
     - placement
     - -12.8 after a trial repair
     - 
     - 182 (trial route)
     - 
     - 8,230 + repair buffers
     - top_placement.rst
   * - slice route 1
     - slice base
     - GDS, sign-off subset
     - +23.9 / 0
     - +9.0
     - 0
     - 0
     - 11,145 / 1,659 um2
     - slice_route.rst
   * - slice route 1
     - slice narrow
     - GDS, sign-off subset
     - +10.3 / 0
     - +5.9
     - 0
     - 0
     - 10,755 / 1,634 um2
     - slice_route.rst
   * - top route 1
     - top base
     - GDS, whole sign-off started
     - -9.4 / -15.7 (``rst_n`` to three slices)
     - 
     - 0
     - 0
     - 
     - top_route.rst
   * - slice sign-off
     - slice base and narrow
     - SIGNOFF PASS
     - +23.9 and +10.3 / 0
     - +9.0 and +5.9
     - 0
     - 0
     - 11,145 and 10,755
     - signoff_slice.rst
   * - slice route 2
     - slice base and narrow
     - GDS, sign-off subset
     - +36.3 and +37.7 / 0
     - +7.3 and +2.8
     - 3 edges at capacity, free tracks
     - 0
     - 
     - slice_route.rst
   * - top route 2
     - top base
     - GDS, routing check, IR 1.68% (VDD) and 1.49% (VSS)
     - 
     - 
     - 4 edges short at the north slices' reset pins
     - 0
     - 
     - top_grid.rst
   * - slice sign-off 2
     - slice base and narrow
     - SIGNOFF PASS
     - +40.5 and +52.3 / 0
     - +9.3 and +7.3
     - 0
     - 0
     - 10,772 and 11,034 / 1,628 and 1,654 um2
     - signoff_slice.rst
   * - top sign-off
     - top base and narrow
     - GDS, whole runs: every check passes but the level check (stale slice report); narrow slew open
     - +15.5 and +39.4 / 0
     - +6.1 and +5.5
     - 0
     - 0
     - 8,927 synthesized
     - top_signoff.rst
   * - top sign-off 2
     - top base and narrow
     - GDS, whole runs at 2a187ea after the slices' runs at 2b11a06: base SIGNOFF PASS; narrow SIGNOFF OPEN (listed slew)
     - +15.5 and +39.4 / 0
     - +6.1 and +5.5
     - 0
     - 0
     - 8,973 synthesized
     - top_signoff.rst
   * - slice sign-off 3
     - slice base and narrow
     - SIGNOFF PASS at a73f7fb (same layout as sign-off 2)
     - +40.5 and +52.3 / 0
     - +9.3 and +7.3
     - 0
     - 0
     - 10,772 and 11,034
     - signoff_slice.rst
   * - top sign-off 3
     - top base and narrow
     - GDS, whole runs at a73f7fb on the third layout (scan-enable tree, clock trim, hold and Vt steps): base SIGNOFF PASS; narrow SIGNOFF OPEN (listed clock-pin slew at TT)
     - +24.5 and +41.5 / 0
     - +7.2 and +5.9
     - 0
     - 0
     - 8,973 synthesized
     - top_signoff.rst
   * - slice trials A, C, B
     - slice, second floorplan
     - global route
     - +30.7, +25.5, +22.5 / 0
     - 
     - none past capacity
     - 
     - 1,803, 1,772, 1,736 um2 (taps included)
     - slice_floorplan.rst
   * - slice trial B to GDS
     - slice, second floorplan
     - GDS (flow report)
     - +31.2 / 0
     - 
     - none
     - 4 (SRAM backs 0.02 um apart)
     - 1,639 um2, 50.3%
     - slice_floorplan.rst
   * - slice sign-off 4
     - slice (both revisions)
     - whole run with ``--record``: SIGNOFF PASS
     - +26.0 / 0
     - +4.6
     - none
     - 0
     - 11,034 / 1,667 um2, 49.9%
     - slice_floorplan.rst
   * - top clock builds 1 to 6
     - top base and narrow, second floorplan
     - GDS with the ECO (flow report)
     - best +20.4 (narrow, build 4)
     - best -0.6 (narrow, build 5)
     - none
     - 0
     - 
     - top_clock.rst
   * - slice sign-off 4 and top sign-off 4
     - slice; top base and narrow
     - whole runs with ``--record``: slice SIGNOFF PASS; top narrow SIGNOFF PASS; top base SIGNOFF FAIL (10 slew pins, listed)
     - +26.0; +13.4 and +42.3 / 0
     - +4.6; +9.8 and +8.0
     - none
     - 0
     - 11,034; 23,668 and 24,490 / 1,667; 3,289 and 3,136 um2
     - slice_floorplan.rst, top_second_floorplan.rst
   * - top bus builds 1 to 3
     - top base and narrow, second floorplan
     - GDS with the routed repair and the ECO; partial sign-off (parasitics, slack, clocks, electrical) on builds 2 and 3
     - build 3: +26.4 and +13.2 / 0
     - build 3: +8.0 and +8.2
     - none
     - 0
     - 
     - top_bus_slew.rst
   * - clean sign-off (release 1.0)
     - slice; top base and narrow
     - clean ``make signoff`` of d9c254b, whole runs with ``--record``: SIGNOFF PASS at every level, own checks pass
     - +26.0; +26.4 and +13.2 / 0
     - +4.6; +8.0 and +8.2
     - none
     - 0
     - 11,034; 23,794 and 23,626 / 1,667; 3,308 and 3,231 um2
     - clean_signoff.rst
   * - ECO 1 trials 1 to 8
     - top base and narrow, from release 1.0
     - ECO to routing (router's timing), one frozen check and one partial sign-off (narrow); see the trial table
     - last trial before the final script: base -31 ps on a restart D after repair; others met
     - met
     - none after routing
     - 0
     - 196 to 211 (base), 144 to 188 (narrow) cells added
     - eco1.rst
   * - ECO 1 final, working tree
     - top base and narrow
     - whole sign-off runs: every check passed but levels and record (stale slice report, no recorded row) and, in the base, the cell ceiling
     - +24.3 and +12.9 / 0
     - +7.8 and +8.2
     - none
     - 0
     - 191 and 179 added; 23,985 and 23,805 placed
     - eco1.rst
   * - clean sign-off (release 1.1)
     - slice; ECO'd top base and narrow
     - clean ``make signoff`` of 510afb9, whole runs with ``--record``: slice PASS, narrow PASS, base OPEN (cell ceiling listed), own checks pass
     - +26.0; +24.3 and +12.9 / 0
     - +4.6; +7.8 and +8.2
     - none
     - 0
     - 11,034; 23,985 and 23,805 / 1,667; 3,330 and 3,251 um2
     - clean_signoff_1_1.rst
   * - recovery trials (release 1.2)
     - slice; top base and narrow
     - routed layouts of the trials in the Recovery run record, judged by
       hold buffers, own skew checks and sign-off's slack, clocks and
       electrical checks
     - slice +26.2; narrow +2.9 (bounded tree)
     - slice +6.0
     - none
     - 0
     - hold buffers: slice 1,182, 1,013, 1,067; tops 2,055 (base), 1,577,
       2,477 and 2,694 (narrow)
     - recovery.rst
   * - clean sign-off (release 1.2)
     - slice; top base and narrow
     - clean ``make signoff`` of 21a84f7, whole runs with ``--record``: slice, base and narrow PASS, own checks pass
     - +26.2; +10.5 and +2.9 / 0
     - +6.0; +3.3 and +4.8
     - none
     - 0
     - 9,536; 17,566 and 17,760 / 1,542; 2,547 and 2,534 um2
     - clean_signoff_1_2.rst
   * - clean sign-off repeat (release 1.2, new machine)
     - slice; top base and narrow
     - clean ``make signoff`` of b4ad4d7 on 2026-12-21, whole runs with ``--record``: slice, base and narrow PASS, own checks pass, figures unchanged
     - +26.2; +10.5 and +2.9 / 0
     - +6.0; +3.3 and +4.8
     - none
     - 0
     - 9,536; 17,566 and 17,760 / 1,542; 2,547 and 2,534 um2
     - clean_signoff_1_2.rst
   * - trial: hold at global route on the placement estimate (after release 1.2, not released)
     - top base and narrow
     - routed layouts with ``flow/trials/grt_hold_placement.tcl``, judged by sign-off's slack, electrical and clocks groups and the own flat timing and skew checks (trial 2)
     - +55.8 and +0.2
     - +7.0 and +3.7
     - none
     - not checked
     - hold buffers 808 (base) and 604 (narrow); 16,378 and 15,893 instances
     - recovery.rst
   * - first layouts of release 1.3 (register unit of 92ad1cb, flow of release 1.2)
     - top base and narrow
     - sign-off of both tops, stopped after the mutants; narrow fails slack on the bus into slice 6
     - +31.2 (base, flow) and -15.1 (narrow)
     - 
     - none
     - not checked
     - 
     - release_1_3.rst
   * - clean sign-off of 131215b (narrow routed setup margin 25 ps)
     - slice; top base and narrow
     - clean ``make signoff``: slice, base and narrow PASS; the own hold buffer count fails on the base (3,377 against 2,393), and the own checks of the narrow top did not run
     - +26.2; +31.0 and +23.5
     - +6.0; +5.3 and +4.0
     - none
     - 0
     - hold buffers 3,377 (base) and 1,828 (narrow)
     - release_1_3.rst
   * - release 1.3, base hold after global route on the placement estimate, routed hold 10 ps
     - top base
     - sign-off's slack, electrical and clocks groups
     - +13.2
     - -1.4 (4 write data bits)
     - none
     - not checked
     - hold buffers 573
     - release_1_3.rst
   * - release 1.3, base routed hold 20 ps (2c6c4bc)
     - top base
     - sign-off's slack, electrical and clocks groups
     - +12.7
     - +8.8
     - none
     - not checked
     - hold buffers 990
     - release_1_3.rst
   * - clean sign-off (release 1.3)
     - slice; top base and narrow
     - clean ``make signoff`` of 2c6c4bc, whole runs with ``--record``: slice, base and narrow PASS, own checks pass
     - +26.2; +12.7 and +23.5 / 0
     - +6.0; +8.8 and +4.0
     - none
     - 0
     - 9,536; 16,463 and 17,222 / 1,542; 2,580 and 2,498 um2; hold buffers 1,067; 990 and 1,828
     - clean_signoff_1_3.rst
