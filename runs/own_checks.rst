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
     - routed slice, base; placed top with eight slice netlists
     - slice chains of 1,005 and 1,006 flip-flops pass; all 19 top chains
       pass (16 x 841 on the earlier slice netlist, 1,104, 1,105 and 392)
     - two map entries swapped, a chain one short, an SI tied low, a slice's
       two scan inputs crossed, an ``aclk`` flip-flop in a ``clk`` chain, a
       missing map
   * - four-state reset simulation (``tests/reset_x_tb.sv``)
     - RTL; synthesized top and slice netlists
     - control outputs known from cycle 3; 64 keys in the first cycle after
       reset miss with no parity report
     - ``res_valid`` left unreset; lookup enable set at reset; a missing
       simulator; a missing netlist
   * - Vt share (``scripts/vt_share.py``)
     - synthesized, placed and routed netlists and DEFs
     - SLVT 0 to 3.9%
     - 70% SLVT, an unknown cell, an unparsed line, a DEF without
       components, a missing file
   * - flat timing (``scripts/flat_timing.tcl``)
     - placed top with estimated parasitics only
     - runs end to end; no routed top yet, so no figure
     - a block SPEF with three nets, a truncated SPEF, a missing netlist, a
       killed run
   * - port-register skew (``scripts/clock_skew.tcl``)
     - placed top only (no clock tree yet)
     - runs end to end; no figure yet
     - a spread over the bound, a missing input
   * - floorplan and scan targets (``scripts/check_floorplan.py``)
     - placed and routed slice in both revisions, placed top
     - slice and top pass; chains of 1,005 and 1,006
     - a slice turned MX, a cell and an M5 stripe in the keep-out, a key pin
       on the wrong edge, a chain map cut to 17 entries
   * - pin comparison (``scripts/compare_pins.py``)
     - placed top, base against narrow
     - every north, south and west pin identical
     - a moved pin, a changed layer, a missing pin, a missing file
   * - placed-design check (``flow/common/check_placed.tcl``)
     - placed slice in both revisions
     - passes
     - an SDC naming ``key_vaild``, a flip-flop's VDD disconnected, an SRAM
       turned R90
