Own checks
==========

The sign-off command does not trace scan chains, simulate reset from unknown
states, time the hierarchy flat, measure the port registers' insertion delay
across levels, count the Vt mix or hold a layout to the floorplan. These
scripts do, and each was seen to fail on a bad input that was made for it.

.. list-table::
   :header-rows: 1

   * - check
     - run on
     - result
     - bad inputs it failed on
   * - scan shift simulation (``scripts/scan_harness.py``)
     - routed slice in both revisions; routed top in both revisions with
       the routed slice netlist in all eight slices
     - the slice's chains of 1,012 and 1,013 flip-flops pass; all 19 top
       chains pass in both revisions: 16 slice chains of 1,012 and 1,013,
       and the top's own 920 and 920 (``clk``) and 919 (525 ``clk``, one
       lockup latch, 394 ``aclk``), 18,959 flip-flops in all, 0 mismatches,
       with a pass for each clock running 1 ns late
     - two map entries swapped, a chain one short, an SI tied low, a slice's
       two scan inputs crossed, an ``aclk`` flip-flop in a ``clk`` chain, a
       missing map
   * - four-state reset simulation (``tests/reset_x_tb.sv``)
     - RTL of the freeze; synthesized top and slice netlists
     - passes on both: control outputs known from cycle 5, resets released
       after edge 5, core reset ended at edge 9; fails on the RTL before the
       reset change (ccb5656), as it should under the new specification
     - ``res_valid`` left unreset; lookup enable set at reset; a missing
       simulator; a missing netlist
   * - Vt share (``scripts/vt_share.py``)
     - the layouts of the last whole sign-off runs
     - SLVT 5.58% of the slice's cells, 25.02% of the base top's and
       17.30% of the narrow top's, under 32%
     - 70% SLVT, an unknown cell, an unparsed line, a DEF without
       components, a missing file
   * - flat timing (``scripts/flat_timing.tcl``)
     - routed top and slice netlists of the whole runs, each slice with the
       slice's own parasitics, func and shift at SS and FF
     - both revisions pass all four: func at SS setup +27.47 ps (base) and
       +16.35 ps (narrow), hold at FF +7.84 ps and +8.19 ps, hold at SS
       +21.17 and +21.96 ps
     - a block SPEF with three nets, a truncated SPEF, a missing netlist, a
       killed run, and (this session) parasitics under names that sign-off
       does not write
   * - port-register skew (``scripts/clock_skew.tcl``)
     - routed top and slices, insertion delay at every port register, and
       between each slice's result launch registers and the top's result
       registers for it
     - both revisions pass at SS and FF: base spread 32.0 and 32.5 ps
       against 45.5 ps (across a slice's edge at most 35.4 and 26.1 ps
       against 40 ps), narrow 26.8 and 36.6 ps (edge at most 25.2 and 25.1
       ps). The earlier base layout missed at FF by 0.2 ps (45.7 ps), when
       the routed-database ECO trimmed at SS only (runs/top_bus_slew.rst)
     - a spread over the bound, a missing input, the edge bound at 30 ps
       (narrow: res2 32.7 ps)
   * - floorplan and scan targets (``scripts/check_floorplan.py``)
     - routed slice and top in both revisions
     - slice passes (utilisation 49.9% over the core less the union of SRAM
       halos, channels 7 um, chains 1,012 and 1,013); top passes in both
       revisions: outline 800 x 246.24 um (narrow 776 x 246.24 um), column
       channels 11.66 um (6.48 um), row channel 11.88 um, keep-out 1.98%
       (2.04%), signal layers M2 to M7, 1,110 pins, chains of 920, 920 and
       919 with one latch against the slices' longest 1,013
     - a slice turned MX, a cell and an M5 stripe in the keep-out, a key pin
       on the wrong edge, a chain map cut to 17 entries
   * - pin comparison (``scripts/compare_pins.py``)
     - routed top, base against narrow
     - every north (656), south (306) and west (108) pin identical, the 40
       east pins 24 um west on the new edge (``runs/pin_comparison.rst``)
     - a moved pin, a changed layer, a missing pin, a missing file
   * - placed-design check (``flow/common/check_placed.tcl``)
     - placed slice in both revisions
     - passes
     - an SDC naming ``key_vaild``, a flip-flop's VDD disconnected, an SRAM
       turned R90

These figures come from the clean ``make signoff`` of commit d9c254b
(runs/clean_signoff.rst), which ran every check in this table on the release
layouts and on the whole sign-off runs of both levels, except the
placed-design check, which runs in CI on the placed slice. The pin
comparison read the two tops' routed DEFs. The four-state reset simulation
ran on the RTL and the synthesized netlists. The floorplan check's utilisation now counts the free area
as the core less the union of the SRAM halos; it was seen to fail on
``tests/cases/floorplan``.


Release 1.1
-----------

``make own-checks-eco1`` runs the same checks on the tops after ECO 1: the
floorplan and chain check on the ECO'd DEF and its chain map, the scan shift
through all 19 chains of the ECO'd netlist, the four-state reset on the
patched RTL and on the ECO'd top and slice netlists, flat timing, clock skew
and spread, and the Vt share. In the clean ``make signoff`` of commit 510afb9
every one passed in both revisions; the figures are in
runs/clean_signoff_1_1.rst. Before that run, the floorplan check of the
working tree's ECO'd base top failed on the missing routing blockages over
the keep-out (the final report's DEF leaves them out), which the ECO now
writes again from the final database.


Release 1.2
-----------

Release 1.2 adds three checks of the recovery: the count of hold repair
cells, the flow's list of cells not to use, and the clock skew inside the
slice. We ran each on the release 1.1 layouts of the clean ``make signoff``
of commit 510afb9 (runs/clean_signoff_1_1.rst), on which each must fail.

.. list-table::
   :header-rows: 1

   * - check
     - run on
     - result on release 1.1
     - bad inputs it failed on
   * - hold repair cells (``scripts/hold_buffers.py``, ``make
       hold-buffers``), instances named ``hold<N>``
     - final netlists of the slice and of both ECO'd tops (the top's own
       cells, the slices counted once in the slice)
     - FAIL on all three: slice 2,480 against 1,240, base top 4,797
       against 2,393, narrow top 5,294 against 2,638
     - a missing, empty, truncated and non-Verilog file, a module without
       instances
   * - cells not to use (``scripts/dont_use_check.py``, ``make
       dont-use-final`` and ``make dont-use-placed-slice``)
     - placed and final slice against the synthesized slice, both ECO'd
       tops against the synthesized top, with the list of each level's
       ``config.mk``
     - the slice passes at placement and at the end: 17 ICGx1 and 2,025
       SDFH are allowed by name (4 SDFHx2 and 1 SDFHx3 from the swap of
       DFFHQNx2 and DFFHQNx3), and the placed netlist's 3,301 tap cells
       are listed apart. Both tops FAIL: base 3,675 instances of 23
       listed masters (1,228 INVxp33, 123 NAND2xp67, 2,169 SDFHx1 at RVT
       and 1 at SLVT, the SDFH that ECO 1 added, 35 HB1xp67 to HB4xp67),
       narrow 3,746 of 20
     - a slice netlist with an SDFH resized in drive and another in Vt, an
       ICG resized, a hold cell turned HB1xp67 and an INVxp33; a filler
       cell in a final netlist; settings without the list, a list built
       from make variables, a missing synthesized netlist
   * - slice clock skew (``scripts/slice_skew.tcl``, ``make slice-skew``),
       spread of the late rising clock arrival over flip-flops, latches
       and SRAMs, bound 25 ps
     - netlist and SPEF of the slice's sign-off run, func constraints, SS
       and FF
     - SS FAIL: 26.4 ps over 2,025 flip-flops and 9 SRAMs (SRAMs alone
       12.6 ps, early arrival 21.2 ps), from 257.0 ps at a free flip-flop
       to 283.4 ps behind ``u_s2.u_ways_gate``. FF passes at 15.7 ps
       (SRAMs 9.2 ps, early 13.2 ps)
     - a missing SPEF, a truncated SPEF, one clock net taken out of the
       SPEF, constraints without ``clk``, a clock gate held off

The slice has no lockup latch, so the skew check reports none.

On the layouts of release 1.2 each of the three passes in both revisions
(runs/clean_signoff_1_2.rst): hold repair cells 1,067 (slice), 2,055 (base
top) and 2,477 (narrow top); no listed cell outside the exceptions; slice
skew 21.9 ps at SS and 18.6 ps at FF.
