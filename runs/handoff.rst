Hand-off views
==============

``make handoff-views`` derives every view of both levels in both revisions
from the final layouts and reads each one back. We ran it on copies of the
layouts that were current at commit b87275a, with the scripts of commit
732767a. It took 2.5 minutes on 4 threads and wrote 24 views for each
revision. Every read-back of the base revision passed. The narrow revision
failed on its GDS only (below), so the target stopped before the pin
comparison, which we then ran by hand on the same DEFs
(runs/pin_comparison.rst).

Read-back
---------

Every netlist linked against the kit's and the slice's LEF and Liberty with
no cell left without a timing model. With the handed-off SPEF of each corner,
the handed-off SDC gave exactly the worst slacks that the source constraints,
read with the port-budget helper, gave on the database.

.. list-table::
   :header-rows: 1

   * - level, revision
     - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - slice (both)
     - func
     - 39.0 / 104.5 / 136.7
     - 18.5 / 13.0 / 9.6
   * - top base
     - func
     - 22.2 / 164.4 / 235.2
     - 7.5 / 8.2 / 7.5
   * - top narrow
     - func
     - 11.0 / 153.4 / 227.2
     - 7.0 / 1.1 / 0.6

These come from the hand-off's own extraction and the whole-corner SDC, not
from sign-off, so they are a check of the views and no sign-off figure. The
SPEF files of the three corners hold the same extraction (the kit has one
rules model). Repeated extractions differ in about 50 values of two nets,
because of the extractor's threads.

The top's LEF abstract blocks every layer in use over the outline, except
M1 to M5 and the cell layers over the keep-out, which the view step opens
(``lpm_top.lef: 11 layers opened over 1 keep-out areas``).

Placed as blocks, both levels showed the same signal pins in LEF, Liberty and
netlist (447 for the slice, 1,110 for the top). KLayout read each GDS with one
top cell that fills its LEF outline.

What failed
-----------

- The narrow top's GDS failed its read-back. It holds the narrow slice of the
  third layout (189.000 x 105.030 um) and not the slice that is handed off
  (195.048 x 105.030 um). This is expected until the narrow top is laid out
  again around the one base slice.
- With ``lpm_top_tt.spef`` of the narrow revision moved away,
  ``make handoff-check-revision VARIANT=narrow`` stopped before reading
  anything: ``handoff: FAIL missing view build/handoff/narrow/lpm_top_tt.spef``.

Not checked
-----------

- Sign-off was not run on the handed-off views.
- The Liberty models are written in functional mode (``scan_en`` at 0). They
  have no arcs on ``scan_en``, and they leave out the multicycle paths to the
  top's ``scan_out`` ports (the tool warns of it), so they are tighter there
  than the SDC.
- The kit has no layout of the SRAM, so its cell in both GDS files is empty.
