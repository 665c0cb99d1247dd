Pin comparison
==============

The narrow revision must keep every north, south and west pin of ``lpm_top``
at exactly the base's layer and coordinates, and may only slide its east pins
to the new east edge. ``scripts/compare_pins.py`` compares the two final DEFs
of the top and fails on any difference. ``make handoff-views`` runs it on the
handed-off DEFs and writes ``build/handoff/pins.rst``.

This record is of the layouts that were current at commit b87275a (the third
layout, in which the narrow top still holds the narrow slice). It is to be
refreshed on the layouts with the new floorplans.

Result
------

The comparison passed.

.. code-block:: text

   base build/handoff/base/lpm_top.def: die (0 0) to (826 272) um, 1110 pins
   narrow build/handoff/narrow/lpm_top.def: die (0 0) to (801 272) um, 1110 pins
   north: 656 pins, 656 with the same layer and coordinates (same layer and coordinates)
   south: 306 pins, 306 with the same layer and coordinates (same layer and coordinates)
   west: 108 pins, 108 with the same layer and coordinates (same layer and coordinates)
   east: 40 pins, 0 with the same layer and coordinates (same edge)
   east irq: (825.965 2.000) M6 to (800.965 2.000) M6, moved -25.000 +0.000 um
   ...
   east scan_out[9]: (825.965 11.600) M6 to (800.965 11.600) M6, moved -25.000 +0.000 um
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
     - unchanged
   * - south
     - 306
     - 306
     - unchanged
   * - west
     - 108
     - 108
     - unchanged
   * - east
     - 40
     - 0
     - every pin 25 um west, same y and layer (M6)

The base die is 826 x 272 um and the narrow one 801 x 272 um, with the same
west, south and north edges.

Bad input
---------

A copy of the narrow DEF with ``key0_prefix[0]`` moved 0.144 um east (its
``FIXED`` point from 37404 to 37548 database units) failed, with exit code 1:

.. code-block:: text

   north: 656 pins, 655 with the same layer and coordinates (same layer and coordinates)
   FAIL key0_prefix[0] (north) moved: base M5 (37.392 271.916) (37.416 272.000), narrow M5 (37.536 271.916) (37.560 272.000)
   FAIL 1 differences

Not checked
-----------

The keep-out's location is not compared here. The floorplan check of each
revision holds it to the configuration.
