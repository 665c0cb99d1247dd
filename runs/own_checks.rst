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
     - slice chains of 1,012 and 1,013 flip-flops pass in both revisions;
       all 19 top chains pass in both revisions: 16 slice chains of 1,012
       and 1,013, and the top's own 1,182, 1,183 (``clk``) and 394
       (``aclk``), 18,959 flip-flops in all, 0 mismatches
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
     - SLVT 4.04% of the base slice's cells and 2.03% of the narrow slice's;
       25.02% of the base top's and 25.01% of the narrow top's, under 32%
       (an earlier build of the base top came to 32.56% and failed; the
       routed-database ECO now moves SLVT cells with 60 ps of setup slack
       back to LVT)
     - 70% SLVT, an unknown cell, an unparsed line, a DEF without
       components, a missing file
   * - flat timing (``scripts/flat_timing.tcl``)
     - routed top and slice netlists of the whole runs, each slice with the
       slice's own parasitics, func and shift at SS and FF
     - both revisions pass all four: func at SS setup +28.35 ps (base) and
       +26.52 ps (narrow), hold at FF +7.19 ps and +5.54 ps; the narrow
       top's 4.4 ps miss at ``key4_ready`` of the earlier layout is gone
       (its slice's clock-pin buffer is SLVT after the clock trim)
     - a block SPEF with three nets, a truncated SPEF, a missing netlist, a
       killed run, and (this session) parasitics under names that sign-off
       does not write
   * - port-register skew (``scripts/clock_skew.tcl``)
     - routed top and slices, insertion delay at every port register, and
       between each slice's result launch registers and the top's result
       registers for it
     - both revisions pass at SS and FF: spread at all port registers 22.6
       and 22.7 ps (base), 41.8 and 38.6 ps (narrow) against 45.5 ps; across
       a slice's edge at most 18.5 and 22.5 ps (base), 32.7 and 28.4 ps
       (narrow) against 40 ps. The earlier layout spread 54.8 ps (base) and
       59.2 ps (narrow) at SS, before the routed-database ECO trimmed the
       clock tree
     - a spread over the bound, a missing input, the edge bound at 30 ps
       (narrow: res2 32.7 ps)
   * - floorplan and scan targets (``scripts/check_floorplan.py``)
     - routed slice and top in both revisions
     - slice passes (utilisation 29.7% and 33.8%, channels 8 um, chains
       1,012 and 1,013); top passes all but its two ``clk`` chains of 1,182
       and 1,183 (listed): outline 826 x 272 um (narrow 801 x 272 um),
       channels 11.88 um, keep-out 2.00% (2.07%), signal layers M2 to M7,
       1,110 pins
     - a slice turned MX, a cell and an M5 stripe in the keep-out, a key pin
       on the wrong edge, a chain map cut to 17 entries
   * - pin comparison (``scripts/compare_pins.py``)
     - routed top, base against narrow
     - every north (656), south (306) and west (108) pin identical, the 40
       east pins on the same edge
     - a moved pin, a changed layer, a missing pin, a missing file
   * - placed-design check (``flow/common/check_placed.tcl``)
     - placed slice in both revisions
     - passes
     - an SDC naming ``key_vaild``, a flip-flop's VDD disconnected, an SRAM
       turned R90

These figures come from the layouts of commit a73f7fb (flow) with the RTL of
the freeze, run on the whole sign-off runs of both levels at that commit; the
pin comparison read the two tops' routed DEFs of that commit. The
placed-design check was not run again on them.
