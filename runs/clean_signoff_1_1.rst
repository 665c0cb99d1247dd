Clean sign-off of release 1.1
=============================

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit 510afb9 with an empty build folder, on the 15-core machine, while the
working tree's whole sign-off runs of the same ECO'd layouts were finishing
their DRC. It synthesized both levels, laid out the slice and both tops of
release 1.0, checked their DEFs against release 1.0's checksums, made the
patched copies, synthesized the patched top, ran ECO 1 on both tops, wrote
the hand-off views of release 1.1, ran the sign-off command on the slice and
then on both ECO'd tops side by side, and ran the own checks on the ECO'd
layouts.

Stages
------

Times from the results' file dates (UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - end
   * - synthesis and slice layout to GDS, views
     - 09:12
     - 09:15
   * - both tops of release 1.0 to GDS, side by side (narrow, base)
     - 09:15
     - 09:33, 09:41
   * - release 1.0 DEF checksums, patched copies and their synthesis, ECO 1
       on both tops side by side (narrow, base)
     - 09:41
     - 09:48, 09:50
   * - hand-off views of both revisions, read back, pin comparisons
     - 09:50
     - 09:55
   * - slice sign-off
     - 09:55
     - 10:10
   * - ECO'd top sign-off, both revisions side by side
     - 10:11
     - 11:15
   * - own checks, base then narrow
     - 11:15
     - 11:16

The rebuilt release 1.0 DEFs matched ``eco/eco1/release_1.0.sha256``
(slice, base, narrow). The ECO's cell lists (``eco1_cells.tsv``) and final
netlists of both revisions are byte for byte those of the working tree's
last ECO runs, whose whole sign-off runs gave the same figures.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - ``lpm_slice``
     - SIGNOFF PASS
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
       record
   * - ``lpm_top_eco1`` narrow
     - SIGNOFF PASS
     - 31 passed; not applicable: antenna, faults, record
   * - ``lpm_top_eco1`` base
     - SIGNOFF OPEN
     - 30 passed; open: goals (``cells_added`` 191, at most 180, listed in
       ``signoff/pending``); not applicable: antenna, faults, record

End of each report::

    SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpm_top_eco1-narrow: 31 passed; not applicable: antenna, faults, record
            fail cells_added: 191 (at most 180) [open: the ECO's own ceiling of 180 cells added is missed in the base top ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lpm_top_eco1-base (not signed off): 30 passed; open: goals; not applicable: antenna, faults, record

Figures
-------

Release 1.0's figures from its clean sign-off (d9c254b) are in brackets.

.. list-table::
   :header-rows: 1

   * - figure
     - top base
     - top narrow
   * - setup at SS / hold at FF
     - +24.3 / +7.8 ps (+26.4 / +8.0)
     - +12.9 / +8.2 ps (+13.2 / +8.2)
   * - worst setup path at SS
     - ``bus_data[135]`` to ``u_slice6/upd_data[135]``
     - ``bus_data[210]`` to ``u_slice0/upd_data[210]``
   * - worst data slew at SS, against its limit
     - 285.1 ps at ``u_slice4/upd_data[161]`` (319.8 ps)
     - 302.3 ps at ``u_slice2/upd_data[84]`` (311.2 ps)
   * - clock-pin slew at TT
     - 40.4 ps at ``u_regs.snap_clear`` (29.4)
     - 45.1 ps (43.6)
   * - static IR drop, VDD / VSS (top share 2%)
     - 1.74% / 0.97% (1.74% / 0.97%)
     - 1.72% / 1.71% (1.72% / 1.71%)
   * - power (workload, TT)
     - 535.6 mW
     - 535.5 mW
   * - placed cells, cell area
     - 23,985, 3,330.0 um2 (23,794, 3,307.8)
     - 23,805, 3,250.9 um2 (23,626, 3,230.6)
   * - synthesized cells of the patched top, registers
     - 9,069, 2,769 (8,935, 2,759)
     - same netlist
   * - frozen check: cells added / removed / moved / resized, nets rerouted
     - 191 / 0 / 0 / 33, 1,777
     - 179 / 0 / 0 / 0, 1,785
   * - coverage lines / branches, mutants all / control
     - 100% / 100%, 100% / 100%
     - same bench and RTL
   * - DRC (kit deck), router violations
     - 0, 0
     - 0, 0

The slice is unchanged; its figures equal release 1.0's.

Own checks on the ECO'd layouts:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrow
   * - flat timing, func setup at SS / hold at FF
     - +28.73 / +7.78 ps (+27.47 / +7.84)
     - +16.68 / +8.17 ps (+16.35 / +8.19)
   * - port-register spread at SS / FF (bound 45.5 ps)
     - 31.7 / 31.7 ps (32.0 / 32.5)
     - 26.7 / 36.5 ps (26.8 / 36.6)
   * - skew across a slice's edge at SS / FF, worst (bound 40 ps)
     - 33.7 / 25.4 ps (35.4 / 26.1)
     - 25.3 / 25.1 ps (25.2 / 25.1)
   * - SLVT share (slice 5.58%)
     - 25.01% (25.02%)
     - 17.50% (17.30%)
   * - floorplan and chains
     - pass: 800 x 246.24 um, channels 11.664 / 11.88 um, keep-out 1.98%,
       chains 924, 924, 921 (one latch)
     - pass: 776 x 246.24 um, column channels 6.48 um, keep-out 2.04%,
       chains 924, 924, 921 (one latch)
   * - scan shift, 19 chains, 18,969 flip-flops
     - pass
     - pass
   * - four-state reset (patched RTL, and the ECO'd top and slice netlists)
     - pass
     - pass

The run took 2 h 4 min of wall time (09:12 to 11:16) and ended with exit
status 0. The hand-off's pin comparisons passed: north, south and west pins
of the two revisions unchanged, and every pin of each revision unchanged
from release 1.0 (1,110 pins, 0 differences each).

CI
--

``.ci/run`` with an empty ``HOME`` in a clean work tree of commit 2942c08
passed in 9 min 57 s, with the bench of release 1.1 on the patched copies,
and again on commit d346afa (after the release commit) in 9 min 36 s.
