Top clock distribution
======================

The first top tree came from the tree builder with the eight slices as sinks,
and the routed-database ECO then trimmed the spread of insertion delay at the
port registers by flavour swaps (54.8 and 59.2 ps at SS before the trim, 22.6
and 41.8 after, against 45.5), and left the narrow top with a 59-load leaf at
62.8 ps of clock-pin slew at TT. The plan (Clocking) now designs the
distribution: a trunk to the slices' clock pins with matched stages and
length, the slices' insertion delay taken as the pins' latency, bounded leaves
for the tree of the top's registers, and buffers at a root to match the means.
These are the builds that shaped it, all on the second floorplans (the top
around the 188.35 x 91.8 um slice of ``runs/slice_floorplan.rst``), each laid
out to GDS with the ECO and read in the layout step's own extraction at SS.

.. list-table::
   :header-rows: 1

   * - build
     - structure
     - what the routed layout showed
   * - 1
     - one H-tree in the strip, a column buffer under each column feeding a
       buffer at the south pin and one at the north pin, 104 um up across the
       south slice
     - north row's pins 15.7 ps after the south row's (placement estimate)
   * - 2
     - one H-tree for each row (strip, row channel), root in the middle column
       channel; result registers in the tree builder's tree
     - south row 30 to 45 ps after the north row: the 200 um branch wires,
       unbuffered, took 35 to 70 ps with 110 to 210 ps slews; spread 89.1
       (base) and 70.7 ps (narrow) before the trim, 62.3 and 49.5 after;
       clock pins of two of the tree's leaves at 69 to 77 ps at SS
   * - 3
     - as 2, with repeaters at most 50 um apart and the trunks and the tree's
       inner nets on M5 to M7; result registers on an H-tree of their own
     - branch slews 17 to 34 ps, but the south row still 24 to 32 ps late:
       each south stage 4 to 5 ps slower, its wires among the strip's bus
       wires; the result registers' own tree, with fences that the keep-out
       places unevenly, spread over 85 ps; spread 105 ps before the trim
   * - 4
     - as 3, trunk nets at twice the width and spacing, result registers
       hung on the south row's column nets through equal chains of delay
       buffers
     - result registers within 12 ps of each other, rows still 24 ps apart;
       narrow spread 64.1 ps before the trim and 43.0 after, setup +20.4 ps,
       hold -3.9 ps; base setup -15.7 ps (the bus stage behind its clock gate
       to slice 6) and hold -7.1 ps on scan links from the counters, on the
       tree, to the result registers, on the trunk
   * - 5
     - as 4, result registers back in the tree builder's tree, repeaters a
       size up (BUFx16f)
     - narrow: spread 70.8 ps before the trim and 53.0 after, setup +12.4 ps,
       hold -0.6 ps; base: global route added 6,092 hold buffers for 539
       ends, the west fence overflowed into the margins, and setup fell to
       -149.5 ps on the update engine's row register
   * - 6
     - as 5, trunks and tree free to use every layer again
     - spread 96.3 (base) and 73.8 ps (narrow) before the trim, 66.7 and 52.7
       after; setup -34.5 and -31.6 ps, hold -7.5 and -2.0 ps

No build of the designed distribution met the spread of 45.5 ps at SS by
construction. The trunk itself came out matched within the row (the eight
column buffers within 1 to 3 ps in each row, build 4), but three effects kept
the sum over the bound, each seen in the routed layouts:

* The two rows do not see the same wires. The south row's trunk runs through
  the strip among the bus, readback and result wires and the strip's M5 and
  M6 straps, and the north row's through an empty row channel; the south
  row's stages came out 4 to 5 ps slower each, 24 to 32 ps over the trunk,
  with twice the spacing as well.
* The result registers are the top's port registers, and where they hung on
  a tree of their own the fences that the keep-out places unevenly made that
  tree uneven; where they hung on the trunk, the paths between them and the
  counters on the other tree (scan links and hit counts) failed hold.
* The matching of the means runs on placement estimates after the tree is
  built, and the routed clock differed from them by tens of ps, most of all
  where the clock nets were held to M5 to M7 in a strip that the bus crowds.

The top is therefore built with the tree of the first layout (the tree
builder balances the slices' pins against their insertion delay from the
views), with bounded leaves for the clock-pin slew, and the routed-database
ECO trims the port registers as before. The designed distribution stays open
in ``signoff/pending`` with its best figure (build 4, narrow: 64.1 ps before
the trim).
