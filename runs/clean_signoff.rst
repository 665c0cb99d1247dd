Clean sign-off of release 1.0
=============================

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit d9c254b with an empty build folder, on the 15-core machine with
nothing else running but one CI run (below). It synthesized both levels,
laid out the slice and both revisions of the top to GDS with the routed
repair and the routed-database ECO, wrote the hand-off views, ran the
sign-off command on the slice and then on both tops side by side, and ran
the own checks on those layouts.

A first attempt, on commit cb10772, stopped after 10 minutes: both
revisions' layouts inherited the parallel job server of ``make -j 2``, and
the layout flow's make found no rule for ``2_1_floorplan.sdc``, which another
of its rules writes as a side effect. The working tree had those files from
earlier builds, so only a clean build showed it. Commit d9c254b runs each
revision's steps one at a time while the two revisions still run side by
side.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - end
   * - synthesis and slice layout to GDS, views
     - 02:28
     - 02:30
   * - both tops to GDS, side by side (narrow, base)
     - 02:30
     - 02:43, 02:51
   * - hand-off views of both revisions, read back, pin comparison
     - 02:51
     - 02:54
   * - slice sign-off
     - 02:54
     - 03:06
   * - top sign-off, both revisions side by side
     - 03:06
     - 04:04
   * - own checks, base then narrow
     - 04:04
     - 04:07

The layouts are byte for byte those of the working tree's build 3 of
``runs/top_bus_slew.rst`` (the three ``6_final.def`` files compared equal),
and the slice's figures equal those of its earlier whole run.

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
   * - ``lpm_top`` base
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, faults, record
   * - ``lpm_top`` narrow
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, faults, record

End of each report::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 3466 s
    SIGNOFF PASS lpm_top-narrow: 30 passed; not applicable: frozen, antenna, faults, record
    PASS  drc          3 of 3 items passed, 3483 s
    SIGNOFF PASS lpm_top-base: 30 passed; not applicable: frozen, antenna, faults, record

Not applicable means: no configuration entry freezes anything, the kit has
no antenna rules, the slice has no committed rebuilt view and no block
below it, no project fault is listed, and ``--record`` writes the figures
instead of comparing them.

Figures
-------

Each figure was compared with the README's table, which now carries them.
The earlier whole runs of the tops (a8c1dfa) are shown for the change.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top base (a8c1dfa)
     - top narrow (a8c1dfa)
   * - setup at SS / hold at FF
     - +26.0 / +4.6 ps
     - +26.4 / +8.0 ps (+13.4 / +9.8)
     - +13.2 / +8.2 ps (+42.3 / +8.0)
   * - worst data slew at SS, against its limit
     - 224.5 ps (320 ps)
     - 285.1 ps at ``u_slice4/upd_data[161]`` (319.8 ps); 10 pins over
       before
     - 302.0 ps at ``u_slice2/upd_data[84]`` (311.2 ps)
   * - clock-pin slew at TT
     - 28.3 ps
     - 29.4 ps (31.3)
     - 43.6 ps (34.9)
   * - static IR drop, VDD / VSS (share 1% slice, 2% top)
     - 0.67% / 0.57%
     - 1.74% / 0.97%
     - 1.72% / 1.71%
   * - power (workload, TT)
     - 66.3 mW
     - 535.6 mW
     - 535.5 mW
   * - placed cells, cell area
     - 11,034, 1,666.8 um2
     - 23,794, 3,307.8 um2 (23,668, 3,288.6)
     - 23,626, 3,230.6 um2 (24,490, 3,136.0)
   * - die area
     - 17,291 um2
     - 196,992 um2
     - 191,082 um2
   * - DRC (kit deck), router violations
     - 0, 0
     - 0, 0 (deck 3,466 s)
     - 0, 0 (deck 3,483 s)

Own checks, all passing on these layouts:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrow
   * - flat timing, func setup at SS / hold at FF
     - +27.47 / +7.84 ps
     - +16.35 / +8.19 ps
   * - port-register spread at SS / FF (bound 45.5 ps)
     - 32.0 / 32.5 ps
     - 26.8 / 36.6 ps
   * - skew across a slice's edge at SS / FF, worst (bound 40 ps)
     - 35.4 / 26.1 ps
     - 25.2 / 25.1 ps
   * - SLVT share (slice 5.58%)
     - 25.02%
     - 17.30%
   * - floorplan and chains
     - pass: 800 x 246.24 um, channels 11.664 / 11.88 um, keep-out 1.98%,
       chains 920, 920, 919 (one latch); slice 49.9%
     - pass: 776 x 246.24 um, column channels 6.48 um, keep-out 2.04%
   * - scan shift, 19 chains, 18,959 flip-flops
     - pass
     - pass
   * - four-state reset (RTL and synthesized netlists)
     - pass
     - pass

The base top's earlier failure (ten update pins over their slew limit at
SS) and its port-register spread at FF are closed (runs/top_bus_slew.rst).
The narrow top's setup fell from +42.3 to +13.2 ps. Its worst path is now
the ``clk`` to ``aclk`` crossing from the readback's ``row_known[5]`` to the
AXI read data register ``s_axi_rdata[16]``, which carries three hold
buffers. Its worst clock-pin slew at TT rose from 34.9 to 43.6 ps, at
``u_readback.gen_word[6].word_q[28]``, under the 60 ps limit. The causes of
these two moves were not traced further.

The run took 1 h 39 min of wall time and ended with exit status 0; the
largest process held 11.7 GB.

CI
--

``.ci/run`` on commit d9c254b in a clean work tree with an empty ``HOME``
passed in 8 min 42 s, started while the slice's sign-off ran.
