Pin comparison
==============

The narrow revision must keep every north, south and west pin of ``lpm_top``
at exactly the base's layer and coordinates, and may only slide its east pins
to the new east edge. ``scripts/compare_pins.py`` compares the two final DEFs
of the top and fails on any difference. ``make handoff-views`` runs it on the
handed-off DEFs and writes ``build/handoff/pins.rst``.

This record is of the release layouts, from the clean ``make signoff`` of
commit d9c254b (runs/clean_signoff.rst): the base top of 800 x 246.24 um and
the narrow top of 776 x 246.24 um, both around the same slice
(runs/handoff.rst).

Result
------

The comparison passed.

.. code-block:: text

   base build/handoff/base/lpm_top.def: die (0 0) to (800 246.24) um, 1110 pins
   narrow build/handoff/narrow/lpm_top.def: die (0 0) to (776 246.24) um, 1110 pins
   north: 656 pins, 656 with the same layer and coordinates (same layer and coordinates)
   south: 306 pins, 306 with the same layer and coordinates (same layer and coordinates)
   west: 108 pins, 108 with the same layer and coordinates (same layer and coordinates)
   east: 40 pins, 0 with the same layer and coordinates (same edge)
   east irq: (799.965 2.000) M6 to (775.965 2.000) M6, moved -24.000 +0.000 um
   ...
   east scan_out[9]: (799.965 11.600) M6 to (775.965 11.600) M6, moved -24.000 +0.000 um
   PASS 0 differences

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - same layer and coordinates
     - narrow against base
   * - north
     - 656
     - 656
     - unchanged (M5 and M7, x = 7.184 to 640.524 um)
   * - south
     - 306
     - 306
     - unchanged (M5, x = 127.692 to 771.756 um)
   * - west
     - 108
     - 108
     - unchanged (M6, y = 2.000 to 36.240 um)
   * - east
     - 40
     - 0
     - every pin 24 um west, same y (2.000 to 14.480 um) and layer (M6)

The base die is 800 x 246.24 um and the narrow one 776 x 246.24 um, with the
same west, south and north edges. The narrow die is 97.0% of the base width.
The eastmost fixed pin (``res7_tag[0]``, centre x = 771.756 um) lies 4.2 um
inside the narrow die's east edge.

Bad input
---------

A copy of the narrow DEF with ``key0_prefix[0]`` moved 0.144 um east (its
``FIXED`` point from 37404 to 37548 database units) failed, with exit code 1:

.. code-block:: text

   north: 656 pins, 655 with the same layer and coordinates (same layer and coordinates)
   FAIL key0_prefix[0] (north) moved: base M5 (37.392 246.156) (37.416 246.240), narrow M5 (37.536 246.156) (37.560 246.240)
   FAIL 1 differences

Not checked
-----------

The keep-out's location is not compared here. Both DEFs place it at
(440, 5) to (570, 35) um on M1 to M5 and for placement, and the floorplan
check of each revision holds it to the configuration.


Release 1.1
-----------

Release 1.1 (ECO 1) must keep every pin of each revision exactly as release
1.0 has it. ``make handoff-views`` now also runs
``compare_pins.py --releases`` on the release 1.0 DEF of each revision against
the handed-off DEF of release 1.1, writing ``build/handoff/pins_base.rst`` and
``pins_narrow.rst``; the option was seen to fail on a bad input (the base DEF
against the narrow one: 41 differences). In the clean ``make signoff`` of
commit 510afb9 (runs/clean_signoff_1_1.rst) all three comparisons passed:

.. code-block:: text

   pins.rst (base against narrow, release 1.1):  PASS 0 differences
   pins_base.rst (release 1.0 against 1.1):       PASS 0 differences, 1110 pins, die (0 0) to (800 246.24)
   pins_narrow.rst (release 1.0 against 1.1):     PASS 0 differences, 1110 pins, die (0 0) to (776 246.24)
   north 656, south 306, west 108 and east 40 pins, all with the same layer and coordinates in each revision
