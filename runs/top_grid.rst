Slice outline, top routing and supply grid
==========================================

These runs take up the top's routing markers at the slice edges and its
static IR drop from the first whole sign-off run (top route 1). The RTL is
that of the freeze; only the slice's floorplan and grid and the top's grid
changed.

Slice outline
-------------

The slice's core was equal to its die, so its rails and their vias stood 23 nm
past the outline, and so did its LEF's obstructions. The top had been routed
on a copy of that LEF clipped to the outline, and its wires then ran where the
real obstructions are (3,576 M5 shorts and 611 M2 to M6 spacing markers, all
at the slices' north and south edges).

The core now stands one row (0.27 um, five sites) inside the die on every
side. The die, the pins, the strap positions on the die and the site grid are
unchanged, and the SRAM row starts at the core's west edge, which leaves the
east channel 0.54 um narrower (12.03 um base, 5.98 um narrow). The lowest
supply shape now lies at 0.247 um, and the LEF's shapes reach exactly to its
outline in both revisions. The top reads that LEF as it is, and the clipping
step is gone.

Routed base top, sign-off routing check (``q-top-routing``)::

    pass  inside    0 signal nets have a wire or pin wholly outside the die
    pass  opens     0 of 25542 signal nets open
    pass  rules     0 violations
    pass  shorts    0 shorts

Global routing ends with about 40 gcell edges one track over the adjusted
capacity, all at the die's south edge by the result pins and all with free
tracks; detailed routing ends with no violations.

Static IR drop
--------------

On the routed top with the real LEF, the drop was 6.48% on VDD (45.3 mV,
``u_slice0``) and 7.53% on VSS, against 3.61% and 3.74% in the first run. The
slice's own whole run now gives each slice 66.0 mW. The drop map shows where
the drop comes from. The analysis draws a hardened block's current at the
middle of each of its supply pins, and the slice's pins are its M6 straps,
0.288 um wide (1.3 ohm/um) every 10.8 um. With the top's M7 every 10.8 um,
that current ran along the pin to the nearest M7 strap of its rail: 5.8 mA
over 2.75 um in ``u_slice0``, about 21 mV on its own. M8 and M9 (1.6 um every
10 um, 0.4 ohm a square) spread the rest. The vias into the pins carried under
0.3 mV.

We tried the changes on the floorplan's grid with the same solver, resistances
and powers as the sign-off check, which reproduced its 45.3 mV to 0.1 mV:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
   * - first grid
     - 6.48%
   * - M7 every 5.4 um, M8 and M9 1.5 um every 5 um
     - 3.39%
   * - M7 pairs every 5.4 um over each slice, from its middle; M8 and M9 as above
     - 2.57%
   * - the same with pairs every 2.7 um
     - 2.28%
   * - and the slice's M6 pins 0.544 um wide every 5.4 um for each rail
     - 1.68% (VSS 1.49%)

The top's grid now has M8 and M9 at 1.5 um every 5 um for each rail, as dense
as their 1 um spacing allows, and a macro grid over each slice with M7 pairs
every 2.7 um, one pair at the slice's middle, joined to the slice's pins and
to M8. The slice's M6 pins are 0.544 um wide and alternate every 2.7 um, so
each carries half the current over half the resistance. The other M7 keeps
its 10.8 um pitch.

The top was routed again on this grid and the slice's new LEF. Detailed
routing ends with no violations, and sign-off's routing check passes again
(``q-top-routing-2``: 0 markers, 0 shorts, 0 opens). Global routing now leaves
4 gcell edges short of tracks, each just below a north-row slice's ``rst_n``
pin, where the reset tree's wide wires meet the ends of the new M7 straps;
detailed routing clears them.

Sign-off's drop check on the routed base top (``q-top-ir-3``), with each
slice at the 66.0 mW of its own whole run on the new pins::

    drop/VDD: 1.68 %, 11.7 mV, worst at u_slice0
    drop/VSS: 1.49 %

.. list-table::
   :header-rows: 1

   * - rail
     - first grid (``q-top-ir-1``)
     - new grid and slice pins (``q-top-ir-3``)
     - limit
   * - VDD
     - 6.48%
     - 1.68%
     - 2%
   * - VSS
     - 7.53%
     - 1.49%
     - 2%

A check run between the two (``q-top-ir-2``) took the slices at 0 W, because
the slice's whole run was older than its layout, and is not counted. Not yet
checked: the narrow top, which has its new grid and feed points but no new
route, and DRC of the new grid (V6, V7 and V8 spacing), which is left to the
next whole run.
