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


Outline
-------

The figures below are taken from the floorplan settings at commit b87275a
(``flow/lpm_top/config.mk`` and ``flow/lpm_slice/config.mk``). The
floorplans are being redone, with a slice of about 176 to 187 x 91 to 98 um
and a top of about 760 x 256 um. The table is refreshed from the settings of
the final layouts, and every other figure in these notes that depends on the
outline names the layouts it came from.

.. list-table:: Outline at b87275a (um, block coordinates)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - base
     - narrow
     - setting
   * - top die
     - 826 x 272
     - 801 x 272
     - ``DIE_AREA``
   * - slice die
     - 195.048 x 105.030
     - 189.000 x 105.030, to become the base slice
     - ``SLICE_WIDTH``, ``SLICE_HEIGHT``
   * - slices
     - two rows of four, all R0
     - the same
     - ``flow/lpm_top/floorplan.tcl``
   * - channels between slices
     - 12
     - 12
     - ``SLICE_CHANNEL``
   * - south strip
     - 45 high
     - 45 high
     - ``STRIP_HEIGHT``
   * - monitor keep-out
     - (435, 5) to (585, 35), 2.0% of the outline
     - the same place, 2.07%
     - ``KEEPOUT_AREA``

The origin is the south-west corner, and the narrow die keeps the base's
west, south and north edges. The narrow top at b87275a was still laid out
around a narrow slice. It is being laid out again around the one base slice,
with narrower channels and margins.


Pins
----

Every signal pin is on the block's edge. The map below is from the final
DEFs at b87275a. The pin comparison (``scripts/compare_pins.py``, run by
``make handoff-views``) checks that the narrow revision keeps every north,
south and west pin at exactly the base's layer and coordinates. It passed on
those layouts (runs/pin_comparison.rst).

.. list-table:: Pin map at b87275a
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
     - x = 412.236 and 413.772
   * - west
     - ``aclk``, ``aresetn``, ``s_axi_*``
     - M6
     - y = 2.000 to 36.240
   * - east
     - ``irq``, ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - M6
     - y = 2.000 to 14.480; on the new east edge in the narrow revision
       (25 um west, same y)

.. list-table:: Key and result pins of each slice (x, um, at b87275a)
   :header-rows: 1

   * - n
     - ``key<n>_*`` (82 pins)
     - ``res<n>_*`` (38 pins)
   * - 0
     - 24.924 to 40.476
     - 131.820 to 160.236
   * - 1
     - 7.184 to 22.736
     - 162.972 to 191.388
   * - 2
     - 231.852 to 247.404
     - 332.700 to 361.116
   * - 3
     - 214.096 to 229.648
     - 363.852 to 392.268
   * - 4
     - 438.780 to 454.332
     - 533.580 to 561.996
   * - 5
     - 421.072 to 436.624
     - 564.732 to 593.148
   * - 6
     - 645.708 to 661.260
     - 734.460 to 762.876
   * - 7
     - 627.984 to 643.536
     - 765.612 to 794.028

There are 1,110 signal pins: 656 north, 306 south, 108 west and 40 east.


Keep-out
--------

The die's process and thermal monitor sits in the keep-out, which is at the
same die location in both revisions. The block places no cell in it and has
no shape on M1 to M5 there, its own power grid included. Our signals cross
it on M6 and M7 and our supplies on M8 and M9. The floorplan check of the
routed layouts holds this (runs/own_checks.rst).

In the LEF abstract of the top, M1 to M5 and the cell layers are open over
the keep-out, and M6 to M9 are blocked over the whole outline. The result
pins of slices 4 and 5 stand on the south edge under the keep-out's x span,
5 um below it.

How the monitor's own wires reach it is not settled. On M1 to M5 the block
surrounds the keep-out on every side (5 um of the block lie between it and
the south edge), and M6 to M9 are ours over it. The monitor's connections
need a route that the chip and this block agree on.


Power
-----

The supply pins are ``VDD`` and ``VSS``. The chip feeds them from bumps on
M9, at a 50 um pitch for each rail with 16 um pads. In block coordinates
``VDD`` bumps stand at (25 + 50i, 25 + 50j) um and ``VSS`` bumps at
(50 + 50i, 50 + 50j) um, wherever the pad lies inside the die: 80 of each in
the base revision, and 80 ``VDD`` and 75 ``VSS`` in the narrow one. The feed
points are listed in ``signoff/lpm_top-<revision>.power.toml``. M8 and M9
carry only the grid.

The static IR limit of 3% per rail is shared between the levels, since their
drops add: 1% inside a slice and 2% in the top, with each SRAM at 4 mW at
full read rate. The drop from the package and the chip's bumps to our M9 is
outside this budget.

.. list-table:: Static IR drop, from the whole sign-off runs of the third layout (a73f7fb)
   :header-rows: 1

   * - level
     - share
     - base
     - narrow
   * - slice
     - 1%
     - 0.46%
     - 0.75% (narrow slice, to be replaced by the base slice)
   * - top, VDD / VSS
     - 2%
     - 1.68% / 1.49%
     - 1.70% / 0.76%

Each slice draws 66.0 mW in its own sign-off run (runs/signoff_slice.rst),
and the base top 532.9 mW in all, 528.2 mW of it in the slices (report of the
base top's last whole sign-off run, of the third layout). The SRAMs' share
comes from their typical-only model, so these power figures are estimates.


Clocks
------

``clk`` is the 1.1 GHz core clock (909 ps). ``aclk`` is ``clk`` divided by two
(1,818 ps) in the chip's clock divider, with its rising edges on every second
rising edge of ``clk``. The two are one synchronous family. The block has no
synchronizers, and its constraints take both edges as exactly aligned at the
pins. Any skew that the chip leaves between the two pins comes out of the
``clk`` to ``aclk`` crossings, so it must be agreed with us.

Inside the top, the tree from ``clk`` reaches the top's registers and the
eight slice clock pins, and each slice has its own tree behind its pin. The
top's tree was balanced against the slices' insertion delay from their
views. The insertion delays below are from the final trees at b87275a,
timed with the hand-off's extraction and ideal edges at the pins
(runs/handoff.rst).

.. list-table:: Insertion delay from the pin, ps (base / narrow, layouts at b87275a)
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - SS
     - TT
     - FF
   * - ``clk`` to the slice clock pins, mean of 8
     - 220.0 / 209.0
     - 171.7 / 164.8
     - 144.4 / 139.6
   * - ``clk`` to the slice clock pins, range
     - 213.5 to 223.6 / 201.0 to 214.4
     - 164.9 to 177.0 / 155.7 to 174.4
     - 136.9 to 151.5 / 129.9 to 151.7
   * - slice ``clk`` pin to the slice's port registers, mean
     - 263.0
     - 189.2
     - 147.3
   * - ``clk`` to the top's registers, mean (2,365 registers)
     - 491.8 / 458.6
     - 369.7 / 347.4
     - 300.6 / 284.3
   * - ``aclk`` to the top's registers, mean (394 registers)
     - 569.0 / 491.5
     - 417.1 / 361.0
     - 328.7 / 284.6

The slice's figure is at an ideal edge on its pin. It grows by about 6 ps at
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
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - clk
     - 410 ps, over 11 cycles
     - 410 ps, over 11 cycles
   * - ``scan_in[18]``, ``scan_out[18]``
     - aclk
     - 410 ps, over 6 cycles
     - 410 ps, over 6 cycles

In shift mode (``scan_en`` at 1) both clocks run at 10 ns with aligned edges,
and every port has 3 ns of the cycle outside, in and out.

To refer a budget to the pin, add the mean arrival below. The arrival of the
chip's own clock at its registers must be counted against it.

.. list-table:: Mean clock arrival at the block's registers, ps (base / narrow, b87275a)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 486.8 / 455.5
     - 362.2 / 341.0
     - 292.4 / 276.8
   * - ``aclk``
     - 553.6 / 481.0
     - 403.4 / 350.8
     - 316.6 / 275.3


Scan
----

Every flip-flop is a scan flip-flop, and every clock gate is opened by
``scan_en``. The chains invert, because the kit's scan flip-flop has only an
inverting output. The SRAMs are not on the chains and hold unknown data after
a scan test. Shift runs at 100 MHz on both clocks.

Each slice has two ``clk`` chains of 1,012 and 1,013 flip-flops, on
``scan_in[2n+1:2n]`` and ``scan_out[2n+1:2n]``. They set the shift length
(1,013 cycles).

The top's own chains are being rebalanced. At b87275a it had two ``clk``
chains of 1,182 and 1,183 flip-flops and one ``aclk`` chain of 394, with no
chain mixing clocks. The plan is three chains of about 920 over the top's
about 2,760 flip-flops, with a lockup latch wherever a chain changes clock.
The figures marked below are to be filled from the final layouts.

.. list-table:: Top chains (plan)
   :header-rows: 1

   * - ports
     - flip-flops
     - clocks, in shift order
     - lockup latches
   * - ``scan_in[16]``, ``scan_out[16]``
     - about 920 (to be filled)
     - to be filled
     - to be filled
   * - ``scan_in[17]``, ``scan_out[17]``
     - about 920 (to be filled)
     - to be filled
     - to be filled
   * - ``scan_in[18]``, ``scan_out[18]``
     - about 920 (to be filled)
     - to be filled
     - to be filled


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
  (a worst setup slack of 39.0 ps at SS inside the slice, runs/handoff.rst)
  are estimates.
- The models hold ``scan_en`` at 0, so they have no arc on ``scan_en``, and
  they leave out the multicycle paths to the top's ``scan_out`` ports, so
  they are tighter there than the SDC.
- The kit has one extraction rules file with a single model. The three SPEF
  files hold the same parasitics, which are therefore not corner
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

The sign-off command's pending list (``signoff/pending``) holds these at
b87275a:

- The slice's utilisation is 29.7% of its free area against the 50% planned,
  which the new slice floorplan addresses.
- The top's two ``clk`` chains hold 1,182 and 1,183 flip-flops against about
  1,000, which the rebalanced chains address (Scan).
- The slice's clock skew is 30.7 ps against the 25 ps planned inside a slice.
- The narrow top's clock-pin slew at TT is over 60 ps behind one leaf buffer,
  in both modes, so that revision is not signed off.

For integration, these are open as well:

- The narrow top is to be laid out again around the one base slice. Until
  then its GDS holds the narrow slice, and the hand-off's read-back fails on
  it (runs/handoff.rst).
- The route of the monitor's own wires into the keep-out (Keep-out).
- The skew allowed between the chip's ``clk`` and ``aclk`` at our pins
  (Clocks).
- Every figure from b87275a in these notes is refreshed from the final
  layouts: the outline from the settings, the pin map from
  ``build/handoff/pins.rst``, and the clock and budget tables from the
  hand-off's records (``build/handoff/work/<revision>/*.clock`` and
  ``*.slack``).
