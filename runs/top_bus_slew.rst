Update bus slew and the port-register spread at FF
==================================================

The base top's whole run on the second floorplan failed one check: ten
slice update pins over their slew limit at SS (worst ``u_slice4/upd_data[166]``
at 351.1 ps against the slice pin's 319.7 ps), and the own skew check missed
the port-register spread at FF by 0.2 ps (45.7 ps against 45.5 ps)
(``runs/top_second_floorplan.rst``, ``runs/own_checks.rst``). Both are closed
here in three builds of both revisions. Floorplan, grid, clock tree settings
and netlists are unchanged.

Cause
-----

The failing nets are the update bus from the mid-span stage to the outer
columns. Each is a buffer driving two slice pins and the next repeater,
routed on M4 to M7 through the strip and the channels. In the routed base the
detailed router took them well round their global routes and changed layer
often:

.. list-table::
   :header-rows: 1

   * - net (base, sign-off layout of a8c1dfa)
     - pins span
     - routed wire
     - vias (V4 / V5 / V6)
     - extracted R
   * - ``net6289`` to ``u_slice1/upd_data[135]``
     - 161 x 3 um
     - 194 um, 118 um of it on M4
     - 108 / 46 / 6
     - 5.4 kOhm
   * - ``net6482`` to ``u_slice4/upd_data[166]``
     - 88 x 110 um
     - 270 um
     - 38 / 20 / 39
     - 4.9 kOhm

Repair at global route had left these nets 10% under their limit on the
estimate of the global routes, which has neither the detours nor the vias.
The ECO on the routed database could only change cell flavours, which keeps
wires and footprints, so nothing after detailed routing could add a repeater.

The spread at FF came from the ECO's clock trim, which judged the spread at
SS alone: it brought SS to 37.5 ps and left FF at 45.7 ps in the own check.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - result
   * - 1
     - repair at placement and global route keeps 25% under each slew limit
       (was 10%)
     - base: 4 pins over at SS in the flow's final report, worst
       ``load_slew5890/A`` at 390.9 ps against 320 ps, a net of 357 um of
       wire over pins 134 x 110 um apart; narrow: none
   * - 2
     - after detailed routing, the router's own repair on the routed
       database extracts the wires, buffers where a limit is broken and
       routes the changed nets again (``tools/README.rst``)
     - base: 10 violations found, 14 buffers, none left; partial sign-off
       passes electrical. Narrow: the repair saw none over, and sign-off's
       extraction put ``u_slice4/upd_data[185]`` at 322.6 ps against 318.3 ps
   * - 3
     - the repair's rounds hold every pin to 288 ps (10% under the kit's
       320 ps), since it prices most nets quickly and sign-off's extraction
       read up to 5% more
     - base: 22 pins at or over 288 ps, 39 violations found and 65 buffers
       in two rounds; narrow: 8 pins, 13 buffers in one round; both end with
       none over 288 ps before the fill step

The clock trim now narrows the larger of the two corners' spreads. The
fast corner's late arrival at a pin is its early arrival (the minimum over
the loaded corners) times the ratio of the constraints' late and early
derates, and the slices' insertion delay comes from their FF table
(``flow/lpm_slice/views.tcl``). On build 3 the trim ended at 33.9 / 34.0 ps
(base, SS / FF, no move needed) and 30.9 / 33.8 ps (narrow, from 49.6 /
46.7 ps), in its own model.

Partial sign-off runs on build 3 (parasitics, slack, clocks, electrical):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
   * - electrical
     - 13 of 13 items passed
     - 13 of 13 items passed
   * - worst data slew at SS against its limit
     - ``u_slice4/upd_data[161]`` 285.1 ps (limit 319.8 ps)
     - ``u_slice2/upd_data[84]`` 302.0 ps (limit 311.2 ps)
   * - setup at SS / hold at FF
     - +26.4 / +8.0 ps
     - +13.2 / +8.2 ps

The whole runs of these layouts are the clean ``make signoff`` of the release
(``runs/clean_signoff.rst``).

Placement and routing repeat exactly only at the same thread count, so the
count is now fixed for each level (6 for the slice, 7 for the top). The slice
rebuilt at 6 threads gave a DEF identical to that of the slice of record.
