Clean sign-off of release 1.2
=============================

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit 21a84f7 with an empty build folder, on the 15-core machine, while
the working tree ran the port budget and hold class reports on its own
copies of the same layouts. It synthesized both levels, laid out the slice
and both tops, wrote the hand-off views of both revisions and compared every
pin with release 1.1's pin lists, ran the sign-off command on the slice and
then on both tops side by side, and ran the own checks on both revisions.
The slice's and both tops' DEFs equal, by checksum, those of the working
tree's last layouts, on which the Recovery run record's class counts and
port budgets were measured.

Stages
------

Times from the results' file dates (UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - end
   * - synthesis and slice layout to GDS, views
     - 14:26
     - 14:28
   * - both tops to GDS, side by side (narrow, base)
     - 14:28
     - 14:39, 14:42
   * - hand-off views of both revisions, read back, pin comparisons
     - 14:42
     - 14:46
   * - slice sign-off
     - 14:46
     - 15:06
   * - top sign-off, both revisions side by side (narrow, base)
     - 15:06
     - 16:26, 16:28
   * - own checks, base then narrow
     - 16:28
     - 16:36

The run took 2 h 10 min of wall time and ended with exit status 0. The
hand-off's pin comparisons passed: every pin of the slice (DEF and LEF) and
of each revision of the top is at release 1.1's coordinates, layer and order
(447 and 1,110 pins, 0 differences each), with the same outline and
blockages, and the north, south and west pins of the two revisions agree.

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

Release 1.1's figures from its clean sign-off (510afb9) are in brackets.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top base
     - top narrow
   * - setup at SS / hold at FF
     - +26.2 / +6.0 ps (+26.0 / +4.6)
     - +10.5 / +3.3 ps (+24.3 / +7.8)
     - +2.9 / +4.8 ps (+12.9 / +8.2)
   * - worst setup path at SS
     - ``key_valid`` to ``u_table_port.read_phase[3]`` (func)
     - ``bus_data[175]`` to ``u_slice0/upd_data[175]``
     - ``bus_data[200]`` to ``u_slice0/upd_data[200]``
   * - worst data slew at SS, against its limit
     - 314.1 ps at the scan enable tree (320 ps)
     - 298.6 ps at ``u_slice6/upd_data[84]`` (313.7 ps)
     - 297.9 ps at ``u_slice0/upd_data[73]`` (319.8 ps)
   * - clock-pin slew at TT (limit 60 ps)
     - 25.3 ps (28.3)
     - 46.7 ps (40.4)
     - 55.5 ps (45.1)
   * - static IR drop, VDD / VSS (share 1% slice, 2% top)
     - 0.59% / 0.54% (0.67% / 0.57%)
     - 1.74% / 1.19% (1.74% / 0.97%)
     - 1.72% / 1.71% (1.72% / 1.71%)
   * - power (workload, TT)
     - 66.3 mW (66.3)
     - 534.9 mW (535.6)
     - 534.9 mW (535.5)
   * - routed cells, cell area
     - 9,536, 1,542.3 um2 (11,034, 1,666.8)
     - 17,566, 2,547.0 um2 (23,985, 3,330.0)
     - 17,760, 2,533.7 um2 (23,805, 3,251.0)
   * - coverage lines / branches, mutants all / control
     - 100% / 100%, 100% / 100%
     - 100% / 100%, 100% / 100%
     - same bench and RTL
   * - DRC (kit deck), router violations
     - 0, 0
     - 0, 0
     - 0, 0

Own checks:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrow
   * - flat timing, func setup at SS / hold at FF
     - +18.25 / +3.28 ps (+28.73 / +7.78)
     - +10.65 / +4.70 ps (+16.68 / +8.17)
   * - flat timing, hold at SS (func) / at FF (shift)
     - +15.71 / +3.28 ps
     - +25.22 / +4.70 ps
   * - port-register spread at SS / FF (bound 45.5 ps)
     - 25.0 / 31.3 ps (31.7 / 31.7)
     - 23.9 / 23.8 ps (26.7 / 36.5)
   * - skew across a slice's edge at SS / FF, worst (bound 40 ps)
     - 21.3 / 18.9 ps (33.7 / 25.4)
     - 13.6 / 8.7 ps (25.3 / 25.1)
   * - skew among the slice's registers at SS / FF (bound 25 ps)
     - 21.9 / 18.6 ps (26.4 / 15.7)
     - the same slice
   * - hold buffers (bounds: slice 1,240, base 2,393, narrow 2,638)
     - slice 1,067 (2,480); top 2,055 (4,797)
     - top 2,477 (5,294)
   * - cells not to use in the final netlists
     - pass: slice 17 ICGx1 and 2,025 SDFH allowed by name; top 2,817
     - pass: top 2,817 allowed by name
   * - SLVT share (slice 3.81%, release 1.1 5.58%)
     - 18.43% (25.01%)
     - 13.47% (17.50%)
   * - floorplan and chains
     - pass: 800 x 246.24 um, channels 11.664 / 11.88 um, keep-out 1.98%,
       chains 923, 923, 923 (one latch)
     - pass: 776 x 246.24 um, column channels 6.48 um, keep-out 2.04%,
       chains 923, 923, 923 (one latch)
   * - scan shift, 19 chains, 18,969 flip-flops
     - pass
     - pass
   * - four-state reset (RTL, and the synthesized top and slice)
     - pass
     - pass

CI
--

``.ci/run`` with no ``HOME`` set, in a fresh clone of commit 21a84f7 with an
empty build folder, passed in 6 min 45 s: the model tests, the benches with
coverage and mutants, the slice through placement with its checks (the list
of cells not to use passing on the placed slice), equivalence and the early
sign-off of both levels.

Repeat on a new machine
-----------------------

On 2026-12-21 the machine had been replaced, and ``make signoff THREADS=7
SIGNOFF_FLAGS=--record`` ran again on a fresh clone of commit b4ad4d7 (the
release commit's flow and constraints, with record files added since) with
an empty build folder, from 17:02 to 18:17 UTC, and ended with exit status 0.
It gave SIGNOFF PASS for ``lpm_slice`` (28 checks), ``lpm_top-base`` and
``lpm_top-narrow`` (30 checks each), the hand-off's pin comparisons with 0
differences, and every own check passing. ``--record`` left
``runs/signoff.csv`` unchanged, so every sign-off figure of the run equals
release 1.2's, and the own checks printed the figures above (hold buffers
1,067, 2,055 and 2,477; slice skew 21.9 / 18.6 ps; flat timing +18.25 /
+3.28 ps base and +10.65 / +4.70 ps narrow; SLVT 3.81%, 18.43% and 13.47%;
scan shift through 19 chains and 18,969 flip-flops). The final DEFs, for
later comparison (SHA-256):

.. list-table::
   :header-rows: 1

   * - level
     - DEF checksum
   * - ``lpm_slice``
     - ``fcc8e440cf707d3b6c6f6146eb2bbb7a37dbc2a211a1f6698d939940511d2340``
   * - ``lpm_top`` base
     - ``83cb7544d442cdbf3ff11b653837b2175f87d70e954cf7a2b15128bff1a4223c``
   * - ``lpm_top`` narrow
     - ``25f5071a7521179bc579a8d0317479d3be313baf1e4b14a2a2a0d149fe8cd650``

``.ci/run`` with no ``HOME`` set, in a fresh clone of commit eecc52a (the
records above and the write data diagnosis added to b4ad4d7) with an empty
build folder, passed in 7 min 45 s on the same machine.
