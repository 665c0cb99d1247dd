Slice sign-off
==============

Whole runs of the sign-off command on ``lpm_slice`` in both revisions, made
with ``--record`` at commit c3193ea, which wrote the slice's rows of
``runs/signoff.csv``. Both end in SIGNOFF PASS. The layout is the one of the
slice routing record, rebuilt by the same flow with identical results.

From the base revision's report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  lvs          7 of 7 items passed, 111 s
    PASS  macros       7 of 7 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  crossings    2 of 2 items passed, 135 s
    PASS  routing      6 of 6 items passed, 184 s
    PASS  rtl          7 of 7 items passed, 201 s
    PASS  parasitics   3 of 3 items passed, 339 s
    PASS  electrical   13 of 13 items passed, 339 s
    PASS  corners      11 of 11 items passed, 340 s
    PASS  slack        36 of 36 items passed, 340 s
    PASS  exceptions   3 of 3 items passed, 707 s
    PASS  constrained  19 of 19 items passed, 707 s
    PASS  clocks       10 of 10 items passed, 707 s
    PASS  sdc          20 of 20 items passed, 708 s
    PASS  coverage     3 of 3 items passed, 722 s
    PASS  bench        14 of 14 items passed, 804 s
    PASS  power        3 of 3 items passed, 824 s
    PASS  gatesim      22 of 22 items passed, 1084 s
    PASS  drc          3 of 3 items passed, 1117 s
    PASS  ir           2 of 2 items passed, 1151 s
    PASS  mutants      2 of 2 items passed, 1222 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpm_slice-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The narrow revision's report has the same lines, ending::

    SIGNOFF PASS lpm_slice-narrow: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
   * - setup / hold slack
     - +23.9 / +9.0 ps
     - +10.3 / +5.9 ps
   * - power at the workload, static IR drop
     - 66.1 mW, 0.53%
     - 66.0 mW, 0.49%
   * - clock latency, skew, port-register skew at SS
     - 262, 31, 15 ps
     - 273, 29, 13 ps
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Notes the command printed, kept here because they limit what the pass means:

* Paths that touch ``fakeram_256x128`` are estimates, because its timing view
  is typical only (derated by 10%), and its power is what its Liberty and the
  4 mW a macro of the limits state.
* ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and the SRAMs, which have no layout in the kit, were taken as their
  LEF pins. The DRC deck ran on 44 of the die's 220 windows.
* Equivalence and the RTL comparison were made with ``scan_en`` at 0; the
  scan chains are checked by the project's own shift simulation.
* IR drop is with ideal supplies on the slice's M6 pins; the top's share is
  judged at the top from its bumps.
