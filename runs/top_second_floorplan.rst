Top on the second floorplans
============================

The top was laid out again around the slice of the second floorplan
(``runs/slice_floorplan.rst``): 800 x 246.24 um in the base (196,992 um2,
against the specification's goal of at most 200,000 um2) and 776 x 246.24 um
in the narrow revision, which takes its 3% from the column channels (6.48 um)
and the edge margins and uses the same slice. The keep-out is 130 x 30 um at x
440 to 570, y 5 to 35, in both revisions. The clock is the tree builder's tree
with bounded leaves (``runs/top_clock.rst``), and the top's scan chains are the
three balanced chains with a lockup latch on chain 18.

Builds to the layouts of record
-------------------------------

After the clock builds, three more builds mended what the routed layouts and
a first whole run of the narrow top showed:

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - fix
   * - base: -29.0 ps after the ECO, ``bus_data`` at mid-span to
       ``u_slice0/upd_data``
     - the broadcast bus runs 300 um from the mid-span stage to the outer
       columns, and detailed routing took about 40 ps more from those paths
       than global routing had
     - the base's repair aims 40 ps past the clock instead of 10
   * - narrow sign-off (first whole run, stopped): slew 372.7 ps at
       ``scan_out_buffer_16/Y`` against 320, and 322.3 ps at
       ``u_slice0/upd_data[179]`` against the slice pin's 319.8
     - chain 16 ends 700 um from its port on the east edge, and the stitch's
       buffer there was kept from repair; the bus net had been repaired to
       just under the limit
     - the top's scan_out buffers are left to repair, with repeaters at most
       100 um apart on those nets, and repair keeps 10% below each slew and
       capacitance limit
   * - narrow sign-off: the two rows of the narrow top's clock-pin slew at TT
       in ``signoff/pending`` had nothing left under them
     - the bounded leaves
     - rows removed

From the layout step of the layouts of record (commit a8c1dfa, the fill
step's ECO in the layout step's own extraction at SS)::

    base
    [INFO FLW-0954] clock trim: 8 slices and 45 leaves of result registers, spread 61.8 ps at SS
    [INFO FLW-0956] clock trim: spread 39.2 ps at SS (from 61.8), latest 503.4, earliest 464.2
    [INFO FLW-0962] ECO: 5904 of 23676 cells SLVT; 0 with 60 ps of setup slack or more to LVT; worst setup 11.8 ps
    [INFO FLW-0951] ECO: 0 cells to SLVT; worst setup 11.8 ps, worst hold 5.1 ps
    narrow
    [INFO FLW-0954] clock trim: 8 slices and 40 leaves of result registers, spread 47.8 ps at SS
    [INFO FLW-0956] clock trim: spread 31.0 ps at SS (from 47.8), latest 494.4, earliest 463.4
    [INFO FLW-0962] ECO: 6571 of 24498 cells SLVT; 447 with 60 ps of setup slack or more to LVT; worst setup 36.7 ps
    [INFO FLW-0951] ECO: 0 cells to SLVT; worst setup 36.7 ps, worst hold 8.0 ps

Both routed with no violation. The floorplan check passes on both (channels
11.66 and 6.48 um, row channel 11.88 um, keep-out 1.98% and 2.04%, chains of
920, 920 and 919 flip-flops with one latch against the slices' longest
1,013).

Sign-off
--------

Whole runs of the sign-off command on both revisions with ``--record`` at
commit a8c1dfa, on the layouts above and the slice of sign-off 4
(``runs/signoff.csv``, rows ``lpm_top-base`` and ``lpm_top-narrow``). A first
whole run of the narrow top on the previous build was stopped after its
electrical check failed (the table above).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
   * - verdict
     - SIGNOFF FAIL, 29 passed, electrical failed
     - SIGNOFF PASS, 30 passed
   * - setup at SS / hold at FF
     - +13.4 / +9.8 ps
     - +42.3 / +8.0 ps
   * - clock-pin slew at TT
     - 31.3 ps
     - 34.9 ps
   * - port skew at the top's port registers at SS, clk / aclk (sign-off,
       at most 45.5 / 90.9 ps)
     - 28.8 / 63.3 ps
     - 11.3 / 42.0 ps
   * - static IR drop, VDD / VSS (share 2%)
     - 1.74% / 0.97%
     - 1.72% / 1.71%
   * - power (workload, TT)
     - 535.5 mW
     - 535.5 mW
   * - placed cells, cell area
     - 23,668, 3,289 um2
     - 24,490, 3,136 um2
   * - die area (goal at most 200,000 um2)
     - 196,992 um2
     - 191,082 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0

The base run's failure::

    FAIL  electrical   11 of 13 items passed, 356 s
            fail slew/func/SS: 10 pins over; worst u_slice4/upd_data[166] 0.3511 ns (at most 0.3197),
              u_slice2/upd_data[84] 0.3358 ns (at most 0.3112)
    SIGNOFF FAIL lpm_top-base (not signed off): 29 passed; failed: electrical; not applicable: frozen,
      antenna, faults, record

The pins are slices' update inputs at the ends of the broadcast bus, which
runs 300 um from the mid-span stage to the outer columns of the 800 um base.
Repair left 10% below each slew limit at global route, and in the base its
40 ps setup margin resized the same nets; after detailed routing ten of them
ended 5 to 10% over. The narrow top, 24 um narrower with 6.48 um channels,
passes the same check. The slew is listed in ``signoff/pending``; the next
step is a repeater tree for the bus designed like the scan_out repeaters, or
the bus on M4 to M7 in the placement hook's layer list, and an ECO round that
sizes those drivers on the routed database.

The failure was closed in later builds, with a wider slew margin at repair
and a repair on the routed database after detailed routing
(runs/top_bus_slew.rst); the release's whole runs pass
(runs/clean_signoff.rst).

The narrow run, end of the report::

    PASS  drc          3 of 3 items passed, 4431 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS lpm_top-narrow: 30 passed; not applicable: frozen, antenna, faults, record
