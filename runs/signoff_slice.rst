Slice sign-off
==============

Whole runs of the sign-off command on ``lpm_slice`` in both revisions, made
with ``--record`` at commit d88ac1d on the slice RTL of the freeze (unchanged
since e503551), the slice's core inset one row from its die and its M6 supply
pins at 0.544 um every 2.7 um. They wrote the slice's rows of
``runs/signoff.csv``, and both end in SIGNOFF PASS. The later RTL changes of
the freeze are in top units only.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
     - first sign-off (c3193ea)
   * - setup at SS (ps)
     - +40.5
     - +52.3
     - +23.9 and +10.3
   * - hold at FF (ps)
     - +9.3
     - +7.3
     - +9.0 and +5.9
   * - synthesized cells, registers
     - 6,985, 2,025
     - 6,985, 2,025
     - 6,898, 2,011
   * - placed cells, cell area
     - 10,772, 1,628 um2
     - 11,034, 1,654 um2
     - 11,145 and 10,755
   * - static IR drop (share 1%)
     - 0.46%
     - 0.75%
     - 0.53% and 0.49%
   * - lines, branches, mutants (all, control)
     - 100%, 100%, 100%, 100%
     - the same
     - the same

The RTL change behind the new figures is the readback's own registers in the
table port (second review, R13): 14 more registers. The inset core keeps every
shape inside the outline, so the top is routed on the slice's own LEF, and the
wider M6 pins serve the top's drop (``runs/top_grid.rst``).

A first pair of runs at cc81b51 also passed, but its base slice had been built
before the inset reached its floorplan (the layout step then compared only the
netlist and SDC); the layout step now redoes every stage when any of its
inputs changes, and those runs are not counted.

Both revisions were run whole again, with ``--record``, at commit 2b11a06,
after the last RTL change of two top units (which the slice's bench
includes): SIGNOFF PASS in both, with the same figures.

From the base revision's report (d88ac1d)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  crossings    2 of 2 items passed, 88 s
    PASS  lvs          7 of 7 items passed, 99 s
    PASS  routing      6 of 6 items passed, 197 s
    PASS  macros       7 of 7 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  parasitics   3 of 3 items passed, 570 s
    PASS  electrical   13 of 13 items passed, 571 s
    PASS  slack        36 of 36 items passed, 571 s
    PASS  corners      11 of 11 items passed, 571 s
    PASS  rtl          7 of 7 items passed, 677 s
    PASS  power        3 of 3 items passed, 686 s
    PASS  bench        15 of 15 items passed, 704 s
    PASS  ir           2 of 2 items passed, 729 s
    PASS  coverage     3 of 3 items passed, 885 s
    PASS  exceptions   3 of 3 items passed, 925 s
    PASS  clocks       10 of 10 items passed, 925 s
    PASS  constrained  19 of 19 items passed, 925 s
    PASS  sdc          20 of 20 items passed, 926 s
    PASS  gatesim      24 of 24 items passed, 1417 s
    PASS  drc          3 of 3 items passed, 1426 s
    PASS  mutants      2 of 2 items passed, 1588 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=11 bench_lost_slots=0 synth_cells=6985 die_area_um2=20486 core_area_um2=20324 cell_area_um2=1627.6 wire_length_um=2.0388e+05 power_mw=66.034 period_ns=0.909 setup_slack_ns=0.040473 hold_slack_ns=0.009267 timed_endpoints=10790 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS lpm_slice-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The narrow revision's report has the same checks, ending::

    SIGNOFF PASS lpm_slice-narrow: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Whole runs with the third top layout
------------------------------------

The slice's layout did not change with the top's third layout (its DEF and
views are the same, byte for byte; only the GDS's date stamp moves), but the
flow files it reads did, so both revisions were run whole again at 0d7670b
and at a73f7fb, each after the top's runs had read the slice's report for
their power check. Both end ``SIGNOFF PASS`` with 27 checks passed and the
figures above: setup +40.5 ps (base) and +52.3 ps (narrow), hold +9.3 ps and
+7.3 ps, static IR drop 0.46% and 0.75%. The run's clock skew figure is
30.7 ps (base) and 27.3 ps (narrow), over the 25 ps that the plan sets inside
a slice; it is listed in ``signoff/pending``.
