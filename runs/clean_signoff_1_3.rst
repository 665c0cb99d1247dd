Clean sign-off of release 1.3
=============================

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit 2c6c4bc with an empty build folder, on the 15-core machine. It
synthesized both levels, laid out the slice and both tops, wrote the
hand-off views of both revisions and compared every pin with release 1.1's
pin lists, ran the sign-off command on the slice and then on both tops side
by side, and ran the own checks on both revisions. It ended with exit
status 0.

Stages
------

Times from the results' file dates (UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - end
   * - synthesis and slice layout to GDS, views
     - 04:52
     - 04:52
   * - both tops to GDS, side by side (narrow, base)
     - 04:52
     - 04:56, 04:58
   * - hand-off views of both revisions, read back, pin comparisons
     - 04:58
     - 05:00
   * - slice sign-off
     - 05:00
     - 05:07
   * - top sign-off, both revisions side by side (narrow, base)
     - 05:07
     - 05:40, 05:42
   * - own checks, base then narrow
     - 05:42
     - 05:49

The hand-off's pin comparisons passed: every pin of the slice (DEF and LEF)
and of each revision of the top is at release 1.1's coordinates, layer and
order (447 and 1,110 pins, 0 differences each), with the same outline and
blockages, and the north, south and west pins of the two revisions agree.

The final DEFs (SHA-256). The slice's equals release 1.2's, and the narrow
top's equals that of the clean sign-off of 131215b, whose flow differs only
in the base's settings.

.. list-table::
   :header-rows: 1

   * - level
     - DEF checksum
   * - ``lpm_slice``
     - ``fcc8e440cf707d3b6c6f6146eb2bbb7a37dbc2a211a1f6698d939940511d2340``
   * - ``lpm_top`` base
     - ``a581fa2c1935c90c7b4e942539c27cd8d99f654e3f97c64d0f0570dbb574f514``
   * - ``lpm_top`` narrow
     - ``24ad5c7e544893df013350b7e1c4e38f631062dba6caa0c46995f8c3074c19ca``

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
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpm_top-narrow: 30 passed; not applicable: frozen, antenna, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpm_top-base: 30 passed; not applicable: frozen, antenna, faults, record

Figures
-------

The slice's figures equal release 1.2's (``runs/signoff.csv`` unchanged for
it). Release 1.2's figures of the tops, from its clean sign-off (21a84f7),
are in brackets.

.. list-table::
   :header-rows: 1

   * - figure
     - top base
     - top narrow
   * - setup at SS / hold at FF
     - +12.7 / +8.8 ps (+10.5 / +3.3)
     - +23.5 / +4.0 ps (+2.9 / +4.8)
   * - worst setup path at SS
     - ``bus_data[201]`` to ``u_slice0/upd_data[201]``
     - ``bus_data[148]`` to ``u_slice6/upd_data[148]``
   * - worst data slew at SS, against its limit
     - 283.3 ps at ``u_slice0/upd_data[59]`` (318.6 ps)
     - 294.5 ps at ``u_slice4/upd_data[95]`` (309.8 ps)
   * - clock-pin slew at TT (limit 60 ps)
     - 42.4 ps (46.7)
     - 56.9 ps (55.5)
   * - static IR drop, VDD / VSS (share 2%)
     - 1.74% / 1.27% (1.74% / 1.19%)
     - 1.72% / 1.71% (1.72% / 1.71%)
   * - power (workload, TT)
     - 535.0 mW (534.9)
     - 535.0 mW (534.9)
   * - synthesized cells, routed cells, cell area
     - 9,098, 16,463, 2,580.3 um2 (9,069, 17,566, 2,547.0)
     - 9,098, 17,222, 2,498.0 um2 (9,069, 17,760, 2,533.7)
   * - coverage lines / branches, mutants all / control
     - 100% / 100%, 100% / 100%
     - same bench and RTL
   * - DRC (kit deck), router violations
     - 0, 0
     - 0, 0

Own checks:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrow
   * - flat timing, func setup at SS / hold at FF
     - +12.39 / +8.79 ps (+18.25 / +3.28)
     - +26.50 / +4.06 ps (+10.65 / +4.70)
   * - flat timing, hold at SS (func) / at FF (shift)
     - +25.36 / +8.79 ps
     - +7.36 / +4.06 ps
   * - ``aclk`` may lag / lead ``clk`` at the pins, SS
     - 49.67 / 57.77 ps
     - 14.22 / 173.43 ps
   * - ``aclk`` may lag / lead ``clk`` at the pins, FF
     - 28.57 / 8.85 ps
     - 12.75 / 65.79 ps
   * - port-register spread at SS / FF (bound 45.5 ps)
     - 33.2 / 34.1 ps (25.0 / 31.3)
     - 32.4 / 33.3 ps (23.9 / 23.8)
   * - skew across a slice's edge at SS / FF, worst (bound 40 ps)
     - 24.2 / 23.9 ps (21.3 / 18.9)
     - 22.4 / 22.0 ps (13.6 / 8.7)
   * - skew among the slice's registers at SS / FF (bound 25 ps)
     - 21.9 / 18.6 ps
     - the same slice
   * - hold buffers (bounds: slice 1,240, base 2,393, narrow 2,638)
     - slice 1,067; top 990 (2,055)
     - top 1,828 (2,477)
   * - cells not to use in the final netlists
     - pass: slice 2,042 and top 2,818 allowed by name
     - pass: top 2,818 allowed by name
   * - SLVT share (slice 3.81%)
     - 19.90% (18.43%)
     - 15.15% (13.47%)
   * - floorplan and chains
     - pass: channels 11.664 / 11.88 um, keep-out 1.98%, chains 923, 924,
       923 (one latch)
     - pass: column channels 6.48 um, keep-out 2.04%, chains 923, 924, 923
       (one latch)
   * - scan shift, 19 chains, 18,970 flip-flops
     - pass
     - pass
   * - four-state reset (RTL, and the synthesized top and slice)
     - pass
     - pass

Port budgets
------------

``make port-budgets`` on the same layouts, at FF: the largest least delay
that each revision allows the slice's port groups, against the slice's own
(Emblica-LPM plan, Port budgets).

.. list-table::
   :header-rows: 1

   * - group
     - slice's least delay
     - base allows
     - narrow allows
   * - key inputs
     - -25
     - -14.8
     - -16.1
   * - update bus
     - 35
     - 47.3
     - 41.4
   * - ``rb_word``
     - 55
     - 83.7
     - 92.1
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - 0
     - 10.7
     - 27.4
   * - ``key_ready``
     - 30
     - 40.1
     - 42.6
   * - results
     - -15
     - -15.2
     - -12.4
   * - readback and error outputs
     - 0
     - -11.9
     - -10.8

Every input group keeps its budget. Of the outputs, the readback and error
outputs need 11.9 ps (base) and 10.8 ps (narrow) more than the slice's
least output delay, and the results 0.2 ps more in the base. The flat
timing proves both pairs (hold at FF +8.79 and +4.06 ps), and both stay in
``signoff/pending``.

What did not run
----------------

The hold classes of the narrow top and the port budgets at SS were not run.
The clock alignment figures come from the own check on these layouts; no
timing of the chip's clock pins was made.

CI
--

``.ci/run`` with no ``HOME`` set (``env -i`` with the tools' ``PATH``), in a
fresh clone of commit 131215b with an empty build folder, passed in
4 min 43 s: the model tests, the benches with coverage and mutants, the
slice through placement with its checks, equivalence and the early
sign-off of both levels.

The same command in a fresh clone of commit 6b6ca7d (the release records
added) passed in 6 min 6 s.
