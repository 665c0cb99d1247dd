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


Release 1.2
-----------

Release 1.2 lays out the slice and both tops again and must keep every pin of
release 1.1 (layer, rectangle, direction, edge and place along the edge), the
die and the keep-out. The reference is a pin list of each release 1.1 layout,
committed in ``tests/cases/pins_release_1.1/`` and written by
``scripts/pin_list.py`` from the DEFs of the clean build of commit 510afb9
(runs/clean_signoff_1_1.rst):

- ``lpm_slice.tsv`` from ``build/orfs/results/asap7/lpm_slice/base/6_final.def``
  (447 pins, north 82 and south 365, no blockages);
- ``lpm_top-base.tsv`` and ``lpm_top-narrow.tsv`` from
  ``build/eco1/orfs/results/asap7/lpm_top/{base,narrow}/6_final.def``
  (1,110 pins each, and the keep-out as six blockages, placement and M1 to M5
  routing, at (440, 5) to (570, 35) um).

``compare_pins.py --list`` holds a DEF or LEF to such a list. It fails on any
difference, and on a list that it can't read completely (no pins, an unknown
column, an unparsed line). ``make handoff-views`` now runs it after the base
against narrow comparison, on the handed-off ``lpm_slice.def`` and
``lpm_slice.lef`` and on each revision's ``lpm_top.def``, and writes
``build/handoff/pins_release_1.1_<list>.rst`` for each. This takes the place
of the release 1.0 comparison, which needed release 1.0's layouts.

The 1.2 layouts are being rebuilt, so only the release 1.1 files have been
compared so far. All passed, with exit code 0:

.. code-block:: text

   lpm_slice.tsv       against lpm_slice/base/6_final.def:      PASS 0 differences
   lpm_slice.tsv       against the 1.1 hand-off lpm_slice.lef:  PASS 0 differences
   lpm_top-base.tsv    against lpm_top/base/6_final.def:        PASS 0 differences
   lpm_top-narrow.tsv  against lpm_top/narrow/6_final.def:      PASS 0 differences
   keep-out: 6 blockages, 6 the same (placement, M1, M2, M3, M4, M5 at (440 5) (570 35) um)

The new lines of ``handoff-views`` were run on the 1.1 hand-off views with
``MAKE=true`` and ``-o handoff-slice``, so that nothing was laid out or
derived again. All comparisons passed and wrote their reports. With the
moved slice DEF below and the base top in place of the narrow one, every
comparison still ran and wrote its report, and make stopped with ``Error 1``.
The existing base against narrow output did not change.

Each bad input below is a copy in ``/tmp``, and each exited with code 1:

.. list-table::
   :header-rows: 1

   * - input
     - printed
   * - base list, ``key0_prefix[0]`` one M5 track (48 nm) east
     - ``FAIL key0_prefix[0] (north) moved: list M5 (37.440 246.156) (37.464 246.240), layout M5 (37.392 246.156) (37.416 246.240)``
   * - narrow list, ``s_axi_awaddr[0]`` on M7
     - ``FAIL s_axi_awaddr[0] (west) changed layer: list M7 ..., layout M6 ...``
   * - base list without the M3 blockage
     - ``FAIL layout has a routing blockage on M3 (440.000 5.000) (570.000 35.000) that list does not``
   * - slice DEF, ``key_prefix[0]`` one track east
     - ``FAIL key_prefix[0] (north) moved``, 1 difference
   * - slice DEF, ``key_prefix[0]`` and ``key_prefix[1]`` swapped
     - both moved, and ``is pin 65 along the edge in layout, 64 in list``, 4 differences
   * - narrow top DEF against the base list
     - the die and the 40 east pins, 41 differences
   * - slice list without pin rows, with a column renamed, with a row of 9 fields
     - ``ERROR ... lists no pins``, ``unknown column 'metal'``, ``line 6: 9 fields, wanted 10``
   * - base top LEF against the base list
     - ``ERROR ... is a LEF, which holds no keep-out ... compare the DEF``

The tops' DEFs also hold six REGIONS, the fences of the strip's units. These
are not in the lists, because the floorplan sizes them from the units it
places and they already differ between base and narrow. Top LEFs are not
compared to the lists, since a LEF does not carry the keep-out.
