Emblica-LPM integration notes
=============================

Emblica-LPM is the IPv6 longest-prefix-match engine of the line card's
forwarding ASIC. It is handed to chip integration as one hardened top,
``lpm_top``, which contains eight placed copies of one hardened partition,
``lpm_slice``. The chip places the top once, between the eight port
pipelines' parsers to the north and their result consumers to the south.

Both revisions come from the same frozen RTL. The base revision is the full
outline. The narrow revision cedes the east 3% of the top's width to the
packet buffer in the east. One slice build serves both revisions, so the
slice's views are the same file in each.

Port behaviour, registers and reset cycles are specified in Emblica-LPM
interface. The floorplan, clocking and budgets are derived in Emblica-LPM
plan. These notes give what the chip must provide and what it receives.


Release 1.3
-----------

Release 1.3 mends the register unit, so that ``STATUS`` and the write
responses agree with the core after a reset sampled at a single ``aclk``
edge (Emblica-LPM interface, Resets; Emblica-LPM plan, Release 1.3). It
replaces release 1.2 without a floorplan change. For the integrator:

- The function, the registers and ``ID`` (0x4C504D02) are as specified.
  Software sees a difference only in the first cycles after such a reset.
- The slice is release 1.2's: the same layout (by DEF checksum) and views.
- Both tops are new layouts of the new netlist, with release 1.2's
  outlines, keep-out and every pin (layer, coordinates, order), which the
  hand-off compares with the pin lists of release 1.1. Their GDS, LEF,
  netlists, timing views, SPEF and SDC are new files, and insertion delays
  differ from release 1.2 by some ps (Clocks).
- The chip must hold ``aclk`` within the alignment to ``clk`` given under
  Clocks.

The insertion delays and the clock alignment under Clocks and the mean clock
arrivals under Port budgets are release 1.3's.


Release 1.2
-----------

Release 1.2 is the function of release 1.1 laid out again at both levels and
in both revisions, to take out most of the hold buffers (Emblica-LPM plan,
Recovery). It replaces release 1.1 without a floorplan change. For the
integrator:

- The RTL, the function and ``ID`` (0x4C504D02) are those of release 1.1.
- The outlines, the keep-out and every pin (layer, coordinates, order) of the
  slice and of both tops are those of release 1.1. The hand-off compares
  each of them with a pin list of release 1.1 committed beside the script
  that wrote it (``tests/cases/pins_release_1.1/``).
- Every view is new: GDS, LEF, netlist, timing views at SS, TT and FF, SPEF
  and SDC of both levels in both revisions. The trees, the hold repair and
  the routing changed at both levels, so insertion delays and timing arcs
  differ from release 1.1 by some ps (Clocks), and views of the two releases
  must not be mixed.
- The slice's constraints now carry least port delays taken from the tops
  (Emblica-LPM plan, Port budgets). They bind only the slice, which is
  delivered inside the top.

The other figures in the sections below were measured on the layouts of
release 1.0, and the Recovery run record gives release 1.2's against
release 1.1.


Release 1.1
-----------

Release 1.1 adds the clearing snapshot of the hit and miss counters (Emblica-LPM
interface, Clearing snapshot) as a functional ECO on the routed top of release
1.0, in both revisions (Emblica-LPM plan, ECO 1). For the integrator:

- The outline, every pin (layer, coordinates, order) and the slice are those
  of release 1.0. The hand-off's pin comparison checks every pin of each
  revision against release 1.0 (``build/handoff/pins_base.rst`` and
  ``pins_narrow.rst``), as well as north, south and west pins across the two
  revisions.
- ``ID`` reads 0x4C504D02. ``CNT_SELECT`` bit 8 is the clear; drivers that
  wrote ones into bit 8 under release 1.0 must write it explicitly now.
- The top's netlist, GDS, LEF, timing views and SPEF are new files. The top
  gained the ECO's cells in free sites of the strip, and every cell of
  release 1.0 kept its place. The timing views must be taken from the 1.1
  hand-off, since the clock trim and the routing around the new cells moved
  the top's insertion delays by a few ps (Clocks). The slice's views are
  unchanged.

The figures in the sections below were measured on the layouts of release
1.0. Where release 1.1 differs (insertion delays, cell counts, slack, IR
drop), ``runs/eco1.rst`` gives its figures from the clean sign-off of 1.1.


Outline
-------

Every figure in these notes that depends on the layout comes from the final
layouts, built in the clean ``make signoff`` of commit d9c254b
(runs/clean_signoff.rst). The outline is set by
``flow/lpm_top/config.mk`` and ``flow/lpm_slice/config.mk`` and measured in
the final DEFs.

.. list-table:: Outline of the final layouts (um, block coordinates)
   :header-rows: 1
   :widths: 30 24 24 22

   * - figure
     - base
     - narrow
     - setting
   * - top die
     - 800 x 246.24
     - 776 x 246.24
     - ``DIE_AREA``
   * - slice die
     - 188.352 x 91.800
     - the same slice
     - ``SLICE_WIDTH``, ``SLICE_HEIGHT``
   * - slices
     - two rows of four, all R0
     - the same
     - ``flow/lpm_top/floorplan.tcl``
   * - slice column c starts at x
     - 5.184 + 200.016c
     - 1.728 + 194.832c
     - ``WEST_MARGIN``, ``SLICE_CHANNEL``
   * - channels between columns
     - 11.664
     - 6.480
     - ``SLICE_CHANNEL`` (12 and 6.5) on the 0.432 um column grid
   * - channel between the rows
     - 11.88
     - 11.88
     - ``ROW_CHANNEL``
   * - south strip (south row at y = 45.09)
     - 45.09 high
     - 45.09 high
     - ``STRIP_HEIGHT``
   * - east margin
     - 6.416
     - 1.424
     -
   * - monitor keep-out
     - (440, 5) to (570, 35), 1.98% of the outline
     - the same place, 2.04%
     - ``KEEPOUT_AREA``

The origin is the south-west corner, and the narrow die keeps the base's
west, south and north edges. The narrow die is 97.0% of the base width. It
takes the 24 um from the three column channels (15.6 um) and the edge margins
(8.4 um), around the same slice.


Pins
----

Every signal pin is on the block's edge. The map below is from the final
DEFs. The pin comparison (``scripts/compare_pins.py``, run by
``make handoff-views``) checks that the narrow revision keeps every north,
south and west pin at exactly the base's layer and coordinates. It passed on
the final layouts (runs/pin_comparison.rst).

.. list-table:: Pin map of the final layouts
   :header-rows: 1
   :widths: 10 38 10 42

   * - edge
     - ports
     - layer
     - position (um)
   * - north
     - ``key<n>_valid``, ``key<n>_ready``, ``key<n>_prefix[63:0]``,
       ``key<n>_tag[15:0]``
     - M5 for even n, M7 for odd n
     - above each slice's column, see below
   * - south
     - ``res<n>_valid``, ``res<n>_hit``, ``res<n>_nexthop[19:0]``,
       ``res<n>_tag[15:0]``
     - M5
     - below each slice, see below
   * - south
     - ``clk``, ``rst_n``
     - M5
     - x = 399.228 and 400.764
   * - west
     - ``aclk``, ``aresetn``, ``s_axi_*``
     - M6
     - y = 2.000 to 36.240
   * - east
     - ``irq``, ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - M6
     - y = 2.000 to 14.480, at x = 799.965 (base) and 775.965 (narrow),
       24 um west with the same y

.. list-table:: Key and result pins of each slice (x, um, the same in both revisions)
   :header-rows: 1

   * - n
     - ``key<n>_*`` (82 pins)
     - ``res<n>_*`` (38 pins)
   * - 0
     - 24.924 to 40.476
     - 127.692 to 156.108
   * - 1
     - 7.184 to 22.736
     - 158.844 to 187.260
   * - 2
     - 224.940 to 240.492
     - 322.524 to 350.940
   * - 3
     - 207.184 to 222.736
     - 353.676 to 382.092
   * - 4
     - 424.956 to 440.508
     - 517.356 to 545.772
   * - 5
     - 407.248 to 422.800
     - 548.508 to 576.924
   * - 6
     - 624.972 to 640.524
     - 712.188 to 740.604
   * - 7
     - 607.248 to 622.800
     - 743.340 to 771.756

There are 1,110 signal pins: 656 north, 306 south, 108 west and 40 east. The
eastmost result pin (``res7_tag[0]``) lies 4.2 um inside the narrow die's
east edge.


Keep-out
--------

The die's process and thermal monitor sits in the keep-out, 130 x 30 um at
(440, 5) to (570, 35) um, which is at the same die location in both
revisions. It lies in the south strip under slices 4 and 5. The block places
no cell in it and has no shape on M1 to M5 there, its own power grid
included. Our signals cross it on M6 and M7 and our supplies on M8 and M9.
The floorplan check of the routed layouts holds this (runs/own_checks.rst).

In the LEF abstract of the top, M1 to M5 and the cell layers are open over
the keep-out, and M6 to M9 are blocked over the whole outline. The result
pins of slice 4, and those of slice 5 west of x = 570 um, stand on the south
edge under the keep-out, 5 um below it.

How the monitor's own wires reach it is not settled. On M1 to M5 the block
surrounds the keep-out on every side (5 um of the block lie between it and
the south edge), and M6 to M9 are ours over it. The monitor's connections
need a route that the chip and this block agree on.


Power
-----

The supply pins are ``VDD`` and ``VSS``. The chip feeds them from bumps on
M9, at a 50 um pitch for each rail with 16 um pads. In block coordinates
``VDD`` bumps stand at (25 + 50i, 25 + 50j) um and ``VSS`` bumps at
(50 + 50i, 50 + 50j) um, wherever the pad lies inside the die: 80 ``VDD``
and 60 ``VSS`` in the base revision, and 75 ``VDD`` and 60 ``VSS`` in the
narrow one. The feed points are listed in
``signoff/lpm_top-<revision>.power.toml``. M8 and M9 carry only the grid.

The static IR limit of 3% per rail is shared between the levels, since their
drops add: 1% inside a slice and 2% in the top, with each SRAM at 4 mW at
full read rate. The drop from the package and the chip's bumps to our M9 is
outside this budget.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - share
     - base
     - narrow
   * - slice, VDD / VSS
     - 1%
     - 0.67% / 0.57%
     - the same slice
   * - top, VDD / VSS
     - 2%
     - not yet run on the final layouts
     - not yet run on the final layouts

The slice's figures and its power of 66.3 mW come from its sign-off run
(runs/slice_floorplan.rst). The tops' figures will come from their sign-off
runs on the final layouts. The SRAMs' share of the power comes from their
typical-only model, so every power figure here is an estimate.


Clocks
------

``clk`` is the 1.1 GHz core clock (909 ps). ``aclk`` is ``clk`` divided by two
(1,818 ps) in the chip's clock divider, with its rising edges on every second
rising edge of ``clk``. The two are one synchronous family. The block has no
synchronizers, and its constraints take both edges as exactly aligned at the
pins. The handed-off timing models do not carry the paths between the two
clocks, so the chip must meet the alignment below itself.

.. list-table:: Alignment of ``aclk`` to ``clk`` at the pins, ps (release 1.3)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ``aclk`` rising edge at its pin
     - base, SS
     - base, FF
     - narrow, SS
     - narrow, FF
   * - after ``clk``'s, at most
     - 49.6
     - 28.5
     - 14.2
     - 12.7
   * - before ``clk``'s, at most
     - 57.7
     - 8.8
     - 173.4
     - 65.7

The chip must therefore deliver ``aclk`` at its pin no more than 8.8 ps
before and no more than 12.7 ps after ``clk`` at its pin, at every corner,
to take either revision. A late ``aclk`` takes from the hold slack of the
``clk`` to ``aclk`` paths (the readback row into the AXI read data
register), and an early one from the hold slack of the ``aclk`` to ``clk``
paths (the write data into the update engine). The figures are the worst
setup and hold slacks of those paths at SS and FF in the signed-off
layouts, with sign-off's 30 ps (setup) and 8 ps (hold) of uncertainty
already taken (``make clock-alignment``, Clean sign-off of release 1.3).

This window of 21.5 ps is smaller than a chip can be expected to deliver
between a divided clock and its source over all corners. The chip must
balance the two pins as one group, aim ``aclk`` about 2 ps after ``clk``,
and time the window with its own clock tree. If it cannot, the block must
be laid out again with more hold slack on these crossings.

Inside the top, the tree from ``clk`` reaches the top's registers and the
eight slice clock pins, and each slice has its own tree behind its pin. The
top's tree is the tree builder's, balanced against the slices' insertion
delay from their views, and a routed-database ECO trims what remains
(Emblica-LPM plan, Clocking). The base top's tree is unbounded and the
narrow top's is bounded to 40 ps of skew (Emblica-LPM plan, Recovery). The trim narrows the larger of the spreads at SS and FF
over the port registers. In release 1.3 it took them from 42.4 and 38.4 ps
to 34.2 and 34.4 ps in the base, and from 49.6 and 42.0 ps to 29.2 and
31.2 ps in the narrow revision (log of each layout's fill step).

The insertion delays below are the hand-off's own records of release 1.3
(``build/handoff/work/<revision>/lpm_top_<corner>.clock``), timed on the
final netlists with the hand-off's extraction of each corner, one corner
per session, with the functional constraints, propagated clocks and an
ideal edge at the pins.

.. list-table:: Insertion delay from the pin, ps (base / narrow, release 1.3)
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - SS
     - TT
     - FF
   * - ``clk`` to the slice clock pins, mean of 8
     - 223.0 / 208.0
     - 171.5 / 162.2
     - 142.3 / 136.4
   * - ``clk`` to the slice clock pins, range
     - 217.8 to 226.4 / 195.1 to 213.6
     - 163.1 to 177.1 / 151.5 to 170.3
     - 132.2 to 148.9 / 127.3 to 145.8
   * - slice ``clk`` pin to the slice's 127 port registers, mean
     - 233.4
     - 172.2
     - 137.7
   * - ``clk`` to the top's registers, mean (2,374 flip-flops)
     - 465.5 / 441.6
     - 350.0 / 333.2
     - 284.4 / 271.7
   * - ``aclk`` to the top's registers, mean (396 flip-flops)
     - 540.7 / 465.2
     - 397.4 / 342.1
     - 314.3 / 270.0

At SS the slices' port registers are reached at 456.4 ps (base) and 441.4 ps
(narrow) on average, against 465.5 and 441.6 ps at the top's ``clk``
registers. A chain of buffers at the ``aclk`` port brings the ``aclk``
registers to the mean arrival of the ``clk`` registers that exchange data
with them, which lie later than the mean of all ``clk`` registers, so the
``aclk`` registers are reached 75.2 ps (base) and 23.6 ps (narrow) after the
``clk`` registers on average. The crossings between the two are timed with
these arrivals and meet setup and hold at every corner (Clean sign-off of
release 1.3).

The slice's figure is at an ideal edge on its pin. It grows by about 5 ps at
SS for a 20 ps slew there (``lpm_slice_<corner>.port_latency`` beside the
slice's views). The top's timing models carry these delays as their clock
paths, and the chip's tree treats our ``clk`` and ``aclk`` pins as it treats
its own registers that talk to the block.


Resets
------

Both resets are synchronous and active low. ``rst_n`` is sampled first at
``aclk`` edges, so it must be held low over at least one ``aclk`` rising
edge, and a shorter pulse has no effect. ``aresetn`` acts at the ``aclk``
edges that sample it low. The cycle-by-cycle behaviour of each reset alone
is specified in Emblica-LPM interface (Resets).

At power-up, and after every scan test, the chip must:

#. Run both clocks and hold ``scan_en`` at 0.
#. Assert both resets, ``rst_n`` over at least three ``aclk`` edges and
   ``aresetn`` over at least two. Every control output is then known.
#. Release both resets. ``key<n>_ready`` rises in cycle r1, two ``clk``
   edges after the first ``aclk`` edge that samples ``rst_n`` high, and the
   AXI slave accepts a transfer from the ``aclk`` cycle after edge r1 (r1 as
   in Emblica-LPM interface, Resets).
#. Let software fill the tables and write the root register (Tables and
   software, below). Lookups are disabled until then.

Either reset may later be used alone. ``rst_n`` drops lookups in flight and
keeps the tables. ``aresetn`` resets only the AXI slave and its registers.


Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers (the reference register named in the
handed-off SDC), not from the clock pin. Every minimum is 0 ps. Inputs are
taken as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 10 fF.

.. list-table:: Functional mode (``scan_en`` at 0)
   :header-rows: 1
   :widths: 44 12 22 22

   * - ports
     - clock
     - outside, in
     - outside, out
   * - ``key<n>_*``, ``res<n>_*``
     - clk
     - 410 ps
     - 410 ps
   * - ``rst_n``, ``scan_en``
     - clk
     - 410 ps
     -
   * - ``s_axi_*``
     - aclk
     - 900 ps
     - 900 ps
   * - ``aresetn``, ``irq``
     - aclk
     - 410 ps
     - 410 ps
   * - ``scan_in[18:0]``
     - clk
     - 410 ps, over 11 cycles
     -
   * - ``scan_out[17:0]``
     - clk
     -
     - 410 ps, held at 0
   * - ``scan_out[18]``
     - aclk
     -
     - 410 ps, held at 0

Every ``scan_out`` leaves through a gate on ``scan_en``, so it is held at 0
in functional mode and has no path to time there. In shift mode (``scan_en`` at 1) both clocks run at 10 ns with aligned edges,
and every port has 3 ns of the cycle outside, in and out.

To refer a budget to the pin, add the mean arrival below. The arrival of the
chip's own clock at its registers must be counted against it. The figures
are those that the hand-off's constraints were written from
(``build/handoff/work/<revision>/lpm_top.func.slack``), with the handed-off
SPEF and all three corners in one session.

.. list-table:: Mean clock arrival at the block's registers, ps (base / narrow, release 1.3)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 461.6 / 438.7
     - 343.3 / 327.3
     - 277.0 / 264.7
   * - ``aclk``
     - 526.3 / 465.9
     - 384.6 / 338.4
     - 303.0 / 264.5


Scan
----

Every flip-flop is a scan flip-flop, and every clock gate is opened by
``scan_en``. The chains invert, because the kit's scan flip-flop has only an
inverting output. The SRAMs are not on the chains and hold unknown data after
a scan test. Shift runs at 100 MHz on both clocks.

Each slice has two ``clk`` chains of 1,012 and 1,013 flip-flops, on
``scan_in[2n+1:2n]`` and ``scan_out[2n+1:2n]``. They set the shift length
(1,013 cycles).

The top has three chains over its 2,759 flip-flops, stitched by location
after global placement. Chain 18 shifts the top's ``clk`` flip-flops first
and then its ``aclk`` ones, through one lockup latch (``DLLx1``, on ``clk``)
where the clock changes, so the latch adds no shift cycle. The figures below
are from ``scan_chains.tsv`` of the final layouts and are the same in both
revisions.

.. list-table:: Top chains of the final layouts
   :header-rows: 1

   * - ports
     - flip-flops
     - clocks, in shift order
     - lockup latches
   * - ``scan_in[16]``, ``scan_out[16]``
     - 920
     - ``clk``
     - none
   * - ``scan_in[17]``, ``scan_out[17]``
     - 920
     - ``clk``
     - none
   * - ``scan_in[18]``, ``scan_out[18]``
     - 919 (525 then 394)
     - ``clk``, then ``aclk``
     - one, after flip-flop 525 (``scan_lockup_18_1``)

The longest chain is a slice's, so a scan load takes 1,013 shift cycles.


Views
-----

``make handoff-views`` derives the views of both levels in both revisions
from the final layouts, under ``build/handoff/<revision>/``. ``make handoff``
lays out whatever is not yet laid out first. Each view is read back once by
the tool that would use it, and a missing view fails the target.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file (for ``lpm_slice`` and ``lpm_top``)
     - content
   * - ``<level>.gds``
     - merged layout; the slice's layout is inside the top's
   * - ``<level>.lef``
     - abstract: pins, and every layer in use blocked over the outline,
       except the keep-out (Keep-out)
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models
   * - ``<level>.v``
     - routed netlist with scan chains; the top instantiates the slices
   * - ``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics of this level alone
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - plain constraints of each mode
   * - ``<level>.def``
     - final DEF, for the pin comparison

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Setup was closed at SS and hold at every corner, with 5% OCV on cells and
nets (early 0.95, late 1.05) and 30 ps of setup and 8 ps of hold uncertainty.
The SRAM has only a typical model, so its delays carry a 10% derate each way
and its setup and hold checks 10% more.

Each timing model is written in a session of its own corner, from the final
database with its own extraction, the functional constraints without
``set_driving_cell`` (the chip gives its own drivers), propagated clocks and
no source latency. A model holds the port checks and arcs and the clock
insertion, with no uncertainty. Note the following:

- Every figure inside a slice that passes an SRAM (its read, address and
  write paths) rests on the typical-only SRAM model, and is an estimate. The
  slices' port arcs start and end at flip-flops, but the margins behind them
  (a worst setup slack of 25.2 ps at SS inside the slice, runs/handoff.rst)
  are estimates.
- The models hold ``scan_en`` at 0, so they have no arc on ``scan_en`` or
  on the top's ``scan_out`` ports, which are held at 0 then. They check the
  top's ``scan_in`` ports in one cycle where the SDC gives 11, so they are
  tighter there than the SDC.
- The kit has one extraction rules file with a single model. The three SPEF
  files hold the same extraction, repeated, and are therefore not corner
  parasitics.
- The kit has no layout of the SRAM (``fakeram_256x128``), so its cell in
  both GDS files is empty. A real memory's layout replaces it at the chip's
  merge.

The handed-off SDC is plain SDC. The project's constraints take their port
budgets from the layout's mean clock arrival through a helper of the
sign-off command. The hand-off reads them with that helper available, on the
final database with the handed-off SPEF of all three corners, and writes them
out with ``write_sdc``. Each budget then names its reference register, the
one whose arrival is nearest the mean at all three corners together, and the
file sources nothing. Read back on the routed netlist with the same SPEF, it
gave exactly the worst slacks of the source constraints at every corner and
mode (runs/handoff.rst).


Tables and software
-------------------

Software keeps the forwarding table and writes all eight slices at once. A
table builder, part of the reference model, turns a route list into row
images. It places each S-stage key in one of its two hashed rows, moves
entries between rows when both are full, and refuses a key that it cannot
place. It also computes every parity bit, which the hardware only checks.

After the resets, software fills each of the eight table targets with zero
(an all-zero row is empty and has even parity), writes the entries, bitmap
rows and result words, and then writes the root register with lookup enable
set. Changes under traffic follow the update order of Emblica-LPM interface
(Software updates). Every table write costs each slice one lookup slot. A
readback costs nothing, but waits for a cycle in which its slice has no key
offered.

Parity errors raise ``irq`` when enabled, and are logged with the first
slice, table and row. The hit and miss counters of a slice are read as a
snapshot.


Open items
----------

Both levels in both revisions have SIGNOFF PASS in the clean sign-off of
release 1.3 (Clean sign-off of release 1.3). ``signoff/pending`` lists two
items of the project's own:

- The designed clock distribution that the plan asks for, which the
  layouts do not use (the tree is the tree builder's, with the
  routed-database ECO's trim). The spread of insertion delay at the port
  registers is within its 45.5 ps at SS and FF in both revisions (33.2 and
  34.1 ps in the base, 32.4 and 33.3 ps in the narrow revision).
- The slice's least delay on its readback, error and result outputs, which
  is above what the tops allow by up to 11.9 ps. The flat timing across
  both levels proves those paths in both revisions, so this binds only a
  slice laid out again.

The top's IR drop and power are in the README's table. For integration,
the route of the monitor's own wires into the keep-out is open as well
(Keep-out).
