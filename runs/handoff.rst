Hand-off views
==============

``make handoff-views`` derives every view of both levels in both revisions
from the final layouts and reads each one back. The figures below are from
its run inside the clean ``make signoff`` of commit d9c254b
(runs/clean_signoff.rst), on the layouts of the release: the one slice of
``build/orfs/results/asap7/lpm_slice/base`` (188.352 x 91.8 um) and the tops
of 800 x 246.24 um (base) and 776 x 246.24 um (narrow). The hand-off scripts
were those of commit 732767a, unchanged since. The target took 3 minutes on
4 threads. It wrote the slice's views once and 24 views for each revision,
read every one back, and ended with the pin comparison
(runs/pin_comparison.rst). Every step passed.

The target lays nothing out. Its dry run (``make -n handoff-views``) lists
only copies of the layout results, the view and read-back sessions and the
pin comparison, and the run itself started no layout step.

Read-back
---------

Every netlist linked against the kit's and the slice's LEF and Liberty with
no cell left without a timing model. With the handed-off SPEF of each corner,
the handed-off SDC gave exactly the worst slacks that the source constraints,
read with the port-budget helper, gave on the database:

.. code-block:: text

   handoff: lpm_slice func ss setup 25.209 (written from 25.209) hold 22.966 (written from 22.966)
   handoff: lpm_top func ss setup 16.866 (written from 16.866) hold 9.777 (written from 9.777)
   handoff: lpm_top func ss setup 7.109 (written from 7.109) hold 19.156 (written from 19.156)
   handoff: lpm_slice block 188.352 x 91.8 um, 447 signal pins in LEF, Liberty and netlist alike
   handoff: lpm_top block 800.0 x 246.24 um, 1110 signal pins in LEF, Liberty and netlist alike
   handoff: lpm_top block 776.0 x 246.24 um, 1110 signal pins in LEF, Liberty and netlist alike
   handoff: lpm_top.lef: 11 layers opened over 1 keep-out areas
   handoff: build/handoff/base/lpm_top.gds: top cell lpm_top, 800.000 x 246.240 um, 290 cells below it, holding lpm_slice, fakeram_256x128
   handoff: build/handoff/narrow/lpm_top.gds: top cell lpm_top, 776.000 x 246.240 um, 282 cells below it, holding lpm_slice, fakeram_256x128

The second and third lines are the base and the narrow top. The worst
functional slacks, against those of the third layout (b87275a):

.. list-table:: Worst slack in functional mode, ps (SS / TT / FF)
   :header-rows: 1

   * - level, revision
     - setup, b87275a
     - setup, final
     - hold, b87275a
     - hold, final
   * - slice (both)
     - 39.0 / 104.5 / 136.7
     - 25.2 / 89.6 / 114.8
     - 18.5 / 13.0 / 9.6
     - 23.0 / 14.4 / 5.4
   * - top base
     - 22.2 / 164.4 / 235.2
     - 16.9 / 148.0 / 219.3
     - 7.5 / 8.2 / 7.5
     - 9.8 / 10.8 / 6.3
   * - top narrow
     - 11.0 / 153.4 / 227.2
     - 7.1 / 182.4 / 261.3
     - 7.0 / 1.1 / 0.6
     - 19.2 / 14.4 / 8.1

In shift mode the hold slacks are the same, and setup has at least 4,783
ps. These come from the hand-off's own extraction and the whole-corner SDC,
not from sign-off, so they are a check of the views and no sign-off figure.
The three SPEF files of a level hold the same extraction, repeated, because
the kit has one rules model. The repeats are not bit-identical: of the base
top's 4.0 million SPEF lines, 252 lines of the SS file differ from the TT
file and 706 from the FF file, in the node numbering and values of a few
nets.

KLayout read each GDS with one top cell that fills its LEF outline. The
narrow top's GDS now holds the same slice as the base, so the failure of the
previous record (the narrow slice inside the narrow GDS) is gone.

Bad input
---------

With ``lpm_top_tt.spef`` of the narrow revision moved away,
``make handoff-check-revision VARIANT=narrow`` stopped before reading
anything, and the file was put back afterwards:

.. code-block:: text

   handoff: FAIL missing view build/handoff/narrow/lpm_top_tt.spef
   make: *** [scripts/handoff.mk:139: handoff-check-present] Error 1

Not checked
-----------

- Sign-off was not run on the handed-off views. The tops' sign-off runs are
  separate and are not part of this record.
- The Liberty models are written in functional mode (``scan_en`` at 0). They
  have no arcs on ``scan_en`` or on the top's ``scan_out`` ports, which are
  held at 0 in that mode. They check the top's ``scan_in`` ports in one
  cycle (297 ps of setup at SS on ``scan_in[18]``) where the SDC gives 11, so
  they are tighter there than the SDC.
- The kit has no layout of the SRAM, so its cell in both GDS files is empty.


Release 1.1
-----------

Since release 1.1 the hand-off takes the tops after ECO 1
(``build/eco1/orfs/results/asap7/lpm_top/<revision>``); the slice's views are
unchanged. In the clean ``make signoff`` of commit 510afb9
(runs/clean_signoff_1_1.rst) the target wrote the slice's views once and 24
views for each revision, read every one back, and ended with the three pin
comparisons (runs/pin_comparison.rst). Every step passed:

.. code-block:: text

   handoff: lpm_top func ss setup 14.317 (written from 14.317) hold 9.898 (written from 9.898)
   handoff: lpm_top block 800.0 x 246.24 um, 1110 signal pins in LEF, Liberty and netlist alike
   handoff: build/handoff/base/lpm_top.gds: top cell lpm_top, 800.000 x 246.240 um, 302 cells below it, holding lpm_slice, fakeram_256x128
   handoff: lpm_top func ss setup 6.108 (written from 6.108) hold 15.863 (written from 15.863)
   handoff: lpm_top block 776.0 x 246.24 um, 1110 signal pins in LEF, Liberty and netlist alike
   handoff: build/handoff/narrow/lpm_top.gds: top cell lpm_top, 776.000 x 246.240 um, 293 cells below it, holding lpm_slice, fakeram_256x128

The first three lines are the base top and the last three the narrow one;
release 1.0 read back +16.866 / +9.777 ps and +7.109 / +19.156 ps in the
hand-off's own timing.
