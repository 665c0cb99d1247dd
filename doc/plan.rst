Emblica-LPM plan
================

Emblica-LPM is the IPv6 longest-prefix-match engine of a router line-card
forwarding ASIC with eight 400GbE port pipelines. It is built in ASAP7 for a
1.1 GHz core clock. The top, ``lpm_top``, holds eight copies of one hardened
partition, ``lpm_slice``, and the logic that writes and reads their tables.
Each slice holds a full copy of the forwarding table in nine 256x128 SRAMs (72
in all). It accepts one key in every cycle, less one slot for each table
write, and returns each result a fixed 11 cycles later.

The search follows Scalable architecture for 135 GBPS IPv6 lookup on FPGA
(abstract). A binary search on prefix length runs in three hashed stages, each
matching only the infix between the last matched length and the probe length,
and a compressed trie with an 8-bit stride finishes the last eight bits. Every
entry carries a full verify tag and a precomputed best match, so a miss never
backtracks and the pipeline has no feedback.

The ports, table formats and registers are specified in Emblica-LPM interface.
This plan gives the structure, floorplan, clocking and budgets. The size
figures are estimates until synthesis, and the outline of both levels is
fixed at RTL freeze from the placed area.


Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - clock
     - job
   * - ``lpm_axi_slave``
     - aclk
     - AXI4-Lite slave, 32-bit data, one transfer outstanding each way
   * - ``lpm_regs``
     - aclk
     - staging data, command and status, interrupt
   * - ``lpm_update_engine``
     - clk
     - command to the broadcast bus, busy and done, fill
   * - ``lpm_readback``
     - clk
     - 8:1 readback select and the 256-bit row buffer
   * - ``lpm_error_log``
     - clk
     - first parity error, saturating count, sticky bits
   * - ``lpm_counters``
     - clk
     - 48-bit hit and miss counters of each slice and the snapshot
   * - ``lpm_result_regs``
     - clk
     - the eight result registers next to the result pins

The top has about 8,950 cells of its own at synthesis (8,973 at RTL freeze,
8,935 with the present constraints; first planned at 13,000),
with about 2,360 ``clk`` flip-flops (768 counter bits, 277 bits of the
mid-span bus stage, the result registers and the counter snapshot) and 394
``aclk`` flip-flops. SRAMs and clock gates sit
behind the wrappers ``lpm_sram_256x128`` and ``lpm_clock_gate``.

The update bus runs from the engine's output register at the west end of the
south strip through one register stage at mid-span to each slice's own bus
register, so every slice sees a command after the same number of edges. The
``key`` ports go straight to the slices, and results pass through one top
register in the south strip before they leave.


Slice pipeline
--------------

A key accepted at edge a is in pipeline cycle k between edges a+k and a+k+1.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - work
     - SRAM read at the next edge
   * - 0
     - key register (the acceptance edge)
     -
   * - 1
     - S1 key, Ha and Hb, S1 addresses
     - S1a, S1b
   * - 2
     - S1 verify of every way and parity, way select, stage register
     -
   * - 3
     - S2 key from the S1 result, hashes, addresses
     - S2a, S2b
   * - 4
     - S2 verify, way select, stage register
     -
   * - 5
     - S3 key from the S1 and S2 results, hashes, addresses
     - S3a, S3b
   * - 6
     - S3 verify, way select, stage register
     -
   * - 7
     - last hit select, trie row to the bitmap address, infix byte
     - BMa, BMb
   * - 8
     - bitmap mask at the infix, popcount of 16-bit groups, parity
     -
   * - 9
     - group sum plus base to the result address
     - RES
   * - 10
     - slot select, parity, final select to the slice result register
     -
   * - 11
     - top result register in the south strip, result on the ports
     -

The bound is 13 cycles. We keep the two spare cycles for timing repair, for
example a read-data register behind one stage's SRAM, and the latency stays
the same for every key whichever is used. Table writes travel in their empty
slot and reach each SRAM at the cycle in which that slot would read it, which
is what makes the write boundary exact.

Each SRAM is read only for a valid lookup, and every use of read data is
qualified by that lookup's valid, because the kit's SRAM model drives X on a
cycle without chip enable. BM and RES are read only when the last hit is a
trie node or the root.


Memories
--------

Every SRAM is the kit's ``fakeram_256x128``. It is 16.72 x 84 um, has one
read or write port with a registered address, and gives read data 218 ps after
the clock with 50 ps setup and hold on every input. Its timing view is typical
only, so we derate it by 10% and treat every figure that rests on it as an
estimate. Its 267 signal pins lie on one vertical edge on M4, read data at the
bottom, write data in the middle and address and control at the top. It
blocks M1 to M4, and its supply pins are M4 stripes across its width.

.. list-table::
   :header-rows: 1
   :widths: 12 38 14 14 22

   * - SRAM
     - content
     - address
     - orientation
     - channel
   * - S1a, S1b
     - S1 rows, two 64-bit ways each
     - cycle 1
     - MY, R0
     - 1
   * - S2a, S2b
     - S2 rows
     - cycle 3
     - MY, R0
     - 2
   * - S3a, S3b
     - S3 rows
     - cycle 5
     - MY, R0
     - 3
   * - BMa, BMb
     - bitmap bits 127:0 and 255:128
     - cycle 7
     - MY, R0
     - 4
   * - RES
     - four 32-bit result slots
     - cycle 9
     - MY
     - 5 (east)

The nine SRAMs cover 12,640 um2 in each slice. A stage holds 1,024 entries at
WAYS = 4 (512 at WAYS = 2), the trie stage 256 nodes and 1,024 result slots.


Floorplan
---------

Slice
~~~~~

The first slice floorplan (195 x 105 um, 8 um pair channels, a north band for
the key pipeline and a south band for the write data) held the routed cells at
29.7% of its free area. The requirement is 50% at RTL freeze, and the RTL came
to far fewer cells than the first plan assumed (see Outline at 50%
utilisation), so the slice was planned again around its SRAMs. At 50% only
about 3,260 um2 lie beside the SRAMs and their halos, so the SRAMs fill most
of the slice and the cells go where their pins are.

* The nine SRAMs keep one row in data-flow order (S1a, S1b, S2a, S2b, S3a,
  S3b, BMa, BMb, RES) and the pair orientation (a in MY, b in R0, RES in MY),
  because their pins lie on one vertical edge on M4 and a second row would
  need more channels than it saves.
* There is no north band. The row stands one halo (1 um) below the core's
  north edge and one halo east of its west edge. Keys enter at the north edge
  over S1a and cross the SRAMs on M5 to the key register in the south band.
* Each stage's compare and way select sit in the lower part of its pair
  channel, next to the read data, which leave the bottom 37 um of each pin
  edge. The hashes, key pipeline, trie stage and write-data registers sit in
  one south band below the row.

The outline is set by three sizes: the pair channel c (between facing SRAM
edges), the east channel e (from RES to the core's east edge) and the south
band b (from the core's south edge to the SRAMs' bottom edge, which lies on a
multiple of 2.16 um so that the SRAM pins meet the M4 tracks).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - item
     - size
   * - core width
     - 1 + 9 x 16.72 + 4c + e = 151.48 + 4c + e um
   * - core height
     - b + 84 + 1 um
   * - SRAMs and halos, abutting backs sharing theirs
     - (9 x 16.72 + 2 + 4 x 2) x 86 = 160.48 x 86 = 13,801 um2
   * - free area
     - core less SRAMs and halos
   * - die
     - core and one row (0.27 um) on every side

Channel width against band height is the trade. Two pin edges of 267 pins
face each pair channel. A table write puts a 256-bit row on a pair (bits
127:0 on SRAM a, 255:128 on SRAM b), so 256 write-data nets reach each pair
channel at the middle of its edges, and about 20 address and control nets
reach the top of the edges, about 80 um above the band. The 256 read-data nets
leave the bottom 37 um of the edges for the compare cells in the same
channel. A channel of c um offers c / 0.048 M5 tracks, and the slice's M5
supply straps (0.12 um every 2.7 um, alternating) take about 7% of them, so 5
um gives about 96 tracks and 7 um about 135: neither carries the write data
up the channel. The write data therefore rise on M5 over the SRAM bodies
(348 tracks over each, less the SRAM grid's straps, and less the 82 key wires
over S1a) and turn into the channel on M4 and M6 beside their pins, and the
channel's own M5 and M3 tracks serve the addresses and the read data. What
the channel width buys is room for the compare cells next to the read data:
its placeable width is c less the two halos, 3 um at c = 5. A wider channel
leaves less for the band, which then holds the key pipeline, hashes and trie
stage at a higher density. We bracketed the trade with three trials, each
judged at global route:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - trial
     - A
     - C
     - B
   * - pair channel, east channel
     - 5.4, 5.4 um
     - 6.5, 5.2 um
     - 7.0, 7.5 um
   * - south band (SRAMs at y)
     - 10.53 um (10.80)
     - 8.37 um (8.64)
     - 6.21 um (6.48)
   * - die
     - 179.06 x 96.12 um
     - 183.22 x 93.96 um
     - 187.54 x 91.80 um
   * - die area
     - 17,212 um2
     - 17,216 um2
     - 17,216 um2
   * - global route overflow
     - none
     - none
     - none
   * - gcell edges over the router's derated capacity
     - 16
     - 42
     - 22
   * - setup slack at global route (SS)
     - +30.7 ps
     - +25.5 ps
     - +22.5 ps
   * - hold buffers (tree step and global route)
     - 3,022
     - 2,728
     - 2,390
   * - cell area at global route (taps included)
     - 1,803 um2
     - 1,772 um2
     - 1,736 um2

All three route without overflow and meet setup. We take trial B: it needs
the fewest hold buffers, it puts the room beside the read data as planned, and
in trial A the east channel stayed almost empty while the band filled. The
band of trial B is the one place that came near its capacity: at the
readback pins (106 to 114 um on the south edge) 22 gcell edges took one or two
tracks more than the router's derated capacity, with free tracks left on
every one of them, so the router reported no overflow.

Trial B, taken on to detailed routing with a 10 ps hold margin, routed with
no violation but four M4 spacing faults where the SRAM backs had been placed
on the site grid 0.02 um apart (the backs now abut exactly), and its routed
cells (no fill, no taps) covered 1,639 um2, 50.3% of its free area, against
the 1,628 um2 that sized the outline. We widen the east channel from 7.5 to
8.3 um, which puts the die at the goal's edge, and repair hold with a margin
of 6 ps instead of 10, which the trial's hold slack histogram shows to be the
main source of hold buffers on flip-flop SI and D pins.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - slice
   * - outline (die)
     - 188.352 x 91.800 um = 17,291 um2 (goal at most 17,300)
   * - core
     - 0.27 to 188.082 um by 0.27 to 91.53 um
   * - pair channels, east channel
     - 7.0 um (5.0 um placeable), 8.3 um
   * - south band
     - 6.21 um, SRAMs at y = 6.48 um
   * - free area
     - 17,140 - 13,801 = 3,338 um2
   * - utilisation for 1,628 um2 (first floorplan) and 1,639 um2 (trial B)
     - 48.8% and 49.1%

The floorplan lengthens four kinds of path, and these are the paths to read
first at placement:

* Keys cross the SRAMs, about 85 um of M5 from the north pins to the key
  register, inside the key input's own budget.
* The next stage's address rises about 80 um in the pair channel from the
  hash logic.
* Write data fan out from the band to nine SRAMs across 180 um. Setup has a
  whole cycle, and hold delay is added once per bus bit ahead of the fan-out.
* SRAM hold at FF needs 63 ps from the clock at every input (see Timing
  budget).

Keys enter at the north edge near the west end. Results, the bus, readback,
errors, clock, reset and scan use the south edge, at the same places as in the
first floorplan. The narrow revision uses this slice unchanged (see The
narrow revision).

Top
~~~

The slices stand in two rows of four, all R0. Column c holds slice 2c in the
north row and slice 2c+1 in the south row. A south strip holds the top's units
and the monitor keep-out. The AXI slave, registers, update engine, readback
and error log sit at its west end, and the counters and result registers of
each column sit under it. Column origins lie on a 0.432 um grid (the site and
the M5 track pitch), so a channel comes out slightly under its nominal width.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - derivation
   * - width
     - 5.184 (west margin and core inset) + 3 x 200.016 + 188.352 + 5.552
       (east margin) + 0.864 (core inset) = 800 um
   * - column channels
     - 200.016 - 188.352 = 11.66 um
   * - height
     - 45.09 (strip and core inset) + 91.8 + 11.88 + 91.8 + 4.59 (north
       margin) + 1.08 (core inset) = 246.24 um
   * - outline
     - 800 x 246.24 um = 196,992 um2 (goal at most 200,000), aspect 3.25
   * - column origins (x)
     - 5.184, 205.200, 405.216, 605.232 um
   * - row origins (y)
     - south row 45.09 um, north row 148.77 um
   * - keep-out
     - 130 x 30 um, x 440 to 570, y 5 to 35 (centred 505 um from the west
       edge, 105 um east of the centre), 3,900 um2 = 1.98% of the outline

The strip is 45 um. It holds about 3,600 um2 of top cells (about 10% of its
area), so its height is set by routing, not by cells: a 40 um strip left only
5 um above a 30 um keep-out for the strip's east-west wires (the bus,
readback and result wires of the columns beyond it), and the global route of
that first floorplan overflowed there by 11,835 tracks; at 45 um it had none.

No cells and no M1 to M5 wires, power included, lie in the keep-out. It
falls under column 2 inside the strip, so only slices 4 and 5 have their strip
space cut. About 500 east-west wires pass it: the 277-bit bus to columns 2 and
3, and the readback, error and counter words coming back from them. M7 runs
north-south, so over the keep-out only M6 carries them (30 / 0.064 = 468
tracks less the strip's M6 straps), and beside it M2, M4 and M6 in the 10 um
above it (about 640 tracks); together about twice what is needed. The
north row's keys come straight from the north edge. The south row's keys cross
the north row on M7, and the north row's results and bus cross the south row
on M7. Buffers sit only in the strip, the channels and the edge margins.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - edge
     - ports
     - layer
     - placement
   * - north
     - ``key0`` to ``key7`` (656 pins)
     - M5 for even slices, M7 for odd
     - slices 2c and 2c+1 over column c, within the x span that the column
       keeps in both revisions (5.2 to 190.1, 205.2 to 384.9, 405.2 to 579.7
       and 605.2 to 774.6 um)
   * - south
     - ``res0`` to ``res7`` (304), ``clk``, ``rst_n``
     - M5
     - In slice order, at the east end of each column's span. ``clk`` and
       ``rst_n`` sit at x = 400 um, the centre of the base outline (in the
       base, in the channel between columns 1 and 2; in the narrow revision,
       under column 2).
   * - west
     - ``aclk``, ``aresetn``, ``s_axi_*`` (108)
     - M6
     - near the south strip's west end
   * - east
     - ``irq``, ``scan_en``, ``scan_in``, ``scan_out`` (40)
     - M6
     - free along the edge

Every north and south pin lies west of 774.6 um, inside the narrow outline's
776 um, so the narrow revision keeps them. Slice pins are on M5 at the north and south edges, with the key group
near the west end of the north edge and about 365 pins along the south edge.

Layers
~~~~~~

Slices route signals and power on M1 to M6 and have their supply pins on M6.
The top routes signals on M1 to M7 and power on M8 and M9. Power enters from
bumps at a 50 um pitch for each rail on M9.

* Slice grid: M1 and M2 rails, M5 and M6 straps, M5 reaching the SRAM M4
  supply stripes. The core stands one row (0.27 um) inside the die, so no
  shape of the slice lies past its outline. The M6 straps are the supply
  pins, 0.544 um wide with VDD and VSS alternating every 2.7 um.
* Top grid: M8 and M9 straps over the whole outline, 1.5 um wide every 5 um
  for each rail. Over each slice, pairs of M7 straps cross the slice's M6
  pins every 2.7 um, with one pair at the slice's middle, and M8 joins them
  from above. The top's own rows in the strip and the channels have M1 and M2
  rails, M5 and M6 straps and M7 every 10.8 um, with every M1 to M5 shape cut
  out of the keep-out.


Clocking
--------

``clk`` enters at the south edge at the centre of the base outline. Its top
tree runs through the strip and the channels to the eight slice clock pins
and the top's ``clk`` registers, and it is balanced against each slice's own
insertion delay taken from the slice's timing views. The tree builder works
with no skew bound on purpose, LVT buffers only, and leaves of at most 16
sinks within 30 um with a slew aim of 40 ps at SS at the register pins (the
specification's limit is 60 ps at TT at every clock pin).

The plan at RTL freeze asks for a designed distribution instead: a trunk to
the eight slice pins with matched stages and length, the slices' insertion
delay as the pins' latency, and the spread of insertion delay at the port
registers within 45.5 ps by construction. Six builds of such a trunk (one
H-tree for each row of slices along the channel below its pins, repeaters at
most 50 um apart, buffers at a root to match the means) did not reach it: the
south row's trunk, among the strip's bus wires, came out 24 to 32 ps later than
the north row's, and the result registers either spread on a tree of their
own or failed hold against the counters (``runs/top_clock.rst``). That item
is open, with its best figure.

The routed-database ECO on the top then trims only what remains: it moves a
slice's pin buffer or a result register leaf buffer between the SLVT, LVT and
RVT flavours of the same cell (same footprint and wires) while the spread of
insertion delay across the slices' key capture and result launch registers and
the top's result registers narrows, with the slice's own insertion delay to
those registers taken from its views. The same step mends the hold misses that
detailed routing leaves, by slower flavours on the data path or, for a path
with no such cell, by a leaf buffer of its clocks.

``aclk`` enters on the west edge and drives only the west end of the strip. Its tree is balanced against ``clk`` at the registers
where the two clocks meet. We time ``aclk`` as ``clk`` divided by two and
name the pair as related for the crossing check.

``rst_n`` is sampled first by an ``aclk`` register in the AXI slave, and a
``clk`` register at the top loads that sample and drives every ``clk`` unit
and the eight slices' ``rst_n`` pins. The slices' pins hang on a tree of
their own with four trunks rooted at the south centre, so the reset to the
corner slices is a register-to-register path with most of a cycle. The
``aclk``-to-``clk`` handshakes (command, error log clear, counter snapshot)
are registered on arrival before any logic, so each crossing is a single
register-to-register path.

Pipeline registers sit behind clock gates enabled by the stage's valid, as do
the bus register and the readback row register. Every gate's test enable is
``scan_en``. Inside a slice the tree builder runs with a skew bound of 20 ps,
so that it balances the branches through the clock gates against the free
branches and spends no skew on timing; without a bound it had left the gated
and free branches 72.6 ps apart at SS. The bound brought them within 12.4 ps
at SS, but it did not cut the hold buffers: the tree is balanced at SS, and at
FF its registers spread by about 52 ps, so scan links and input ports still
take most of them (``runs/slice_floorplan.rst``). The targets are 25 ps of skew inside a slice and 40 ps
between any two registers that talk across the slice boundary (a slice's
result launch registers and the top's result registers for it). Our skew
script times both levels as one design and checks the 40 ps, and also bounds
the spread of insertion delay across all port registers of the top and the
slices at 5% of the clock, since the port budgets take them all at one
insertion delay; it reports the insertion delay of every group. Skew inside a
slice is the slice sign-off's clock skew figure.

Test
----

All flip-flops are scan flip-flops, and both resets are synchronous, because
the kit has no scan flip-flop with an asynchronous reset. The kit's SDFH has
only QN, so chains invert, and the scan shift simulation expects that.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - ports
     - clock
     - flip-flops
   * - two in each slice
     - ``scan_in[2n+1:2n]``
     - ``clk``
     - 1,012 and 1,013
   * - 16 and 17
     - ``scan_in[17:16]``
     - ``clk``
     - 923 each
   * - 18
     - ``scan_in[18]``
     - ``clk``, then ``aclk``
     - 923 (528 ``clk``, a lockup latch, 395 ``aclk``)

The lengths are those stitched in the base top's placement of release 1.2, on
the routed base slice. The top's own 2,769 flip-flops are shared equally over its three chains,
so the slices' chains set the shift length of 1,013 cycles. Chains are stitched
by location after a first global placement. The flip-flops of each clock are
cut by x into one run for each chain, and chain 18 takes the westmost ``clk``
run, next to the ``aclk`` logic at the west end of the strip.

Chain 18 is the only chain that mixes clocks. Its ``clk`` part comes first,
and a lockup latch (DLLx1) on the ``clk`` tree feeds the first ``aclk``
flip-flop. The stitch puts the latch on the clock net of its last ``clk``
flip-flop, and the tree and the reorder after it may hang the two on
different leaves (leaves 90 and 33 in the base top of release 1.2), so the
link into the latch is a hold check between leaves, which shift mode times
like every other scan link. The latch is open while ``clk`` is low, so
a new bit reaches the ``aclk`` part only at the ``clk`` falling edge, half a
period after the launch, whatever the skew between the two clock trees. With
``clk`` first, the latch opens 454.5 ps away from every ``aclk`` rising edge in
functional mode too, where the timer still times the scan data pins.

In shift mode ``scan_en`` is held at 1 and both clocks run at 10 ns with their
edges aligned, and the scan ports have 3 ns of external delay. ``scan_en`` gets
its own buffer tree. In functional mode ``scan_en`` is held at 0. Every
``scan_out`` then leaves through an AND with ``scan_en`` and stays at 0, as the
RTL ties it, and the scan inputs reach only scan data pins, which the
flip-flops ignore.

The scan shift simulation flushes every chain with both clocks, with each clock
alone, and with each clock 1 ns late. The last pass fails a chain whose lockup
latch is missing or sits on the capturing clock.


Timing budget
-------------

Setup is judged at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, hold
at SS and FF with 8 ps. A ``clk`` cycle of 909 ps less 30 ps of uncertainty
leaves 879 ps, and OCV on a data path of about 600 ps and on the clock
latencies takes another 45 ps or so, so about 830 ps remain for a
register-to-register path. We budget each in-slice path at about 600 ps to
keep the rest for wire at SS and for sizing. SRAM figures include the 10%
derate and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - path
     - parts (ps)
     - total
   * - stage read (2, 4, 6)
     - SRAM 240, wire to the channel 30, parity of a 64-bit way 110 (the
       24-bit compare is shorter), match and 4-way select 80, setup 25
     - 485, budget 600
   * - hash (1, 3, 5)
     - clock to Q 45, probe mux 40, Hb 70, XOR with the low byte 20, wire 40,
       SRAM setup 55
     - 270, budget 300
   * - last hit (7)
     - clock to Q 45, select of S1, S2, S3 or root 70, address mux 30, wire
       40, SRAM setup 55
     - 240
   * - bitmap (8)
     - SRAM 240, wire 30, infix mask 70, popcount of 16-bit groups 120, setup
       25 (the 256-bit parity runs beside it)
     - 485
   * - result address (9)
     - clock to Q 45, sum of 16 groups 160, base add 90, address mux 30, wire
       40, SRAM setup 55
     - 420
   * - result (10)
     - SRAM 240, wire 30, slot parity 90, slot select 40, final select and
       next-hop zero 60, setup 25
     - 485
   * - key input
     - 909 - 410 outside - 30 = 469 inside. Top buffer 25, up to 175 um of
       buffered wire 145, slice input 20, setup 25, capture latency below the
       top's mean 40, OCV 15
     - 270 of 469
   * - result output
     - 469 inside. Launch latency above the top's mean 40, clock to Q 45,
       output buffer 30, wire to the pin 5, OCV 10
     - 130 of 469
   * - slice result to top result register
     - clock to Q 45, slice output 20, up to 300 um buffered 240, setup 25,
       skew 40, OCV 20
     - 390 of 879
   * - update bus, each hop
     - clock to Q 45, up to 420 um buffered 250, fan-out 60, slice input 20,
       setup 25, skew 40
     - 440 of 879
   * - readback and error wires
     - clock to Q 45, up to 800 um buffered 480, mux 60, setup 25, skew 40
     - 650 of 879
   * - AXI
     - 1,818 - 900 outside - 30 = 888 inside, registers next to the west pins
     - about 890

The key budget carries the capturing register's latency against the top's
mean, and the result budget the launching register's, because both are judged
against an ideal clock at the port. Result registers a few microns from their
pins keep the long north-row wire out of the output budget.

The ``clk`` to ``aclk`` paths are timed as synchronous with 909 ps between
the nearest edges. Every crossing is register to register at the west end.

Every SRAM input needs at least 63 ps from the clock at FF (50 ps hold, 10%
derate, 8 ps uncertainty). Write data, enables and addresses come from
registers, so we add hold delay once per bus bit ahead of the fan-out to the
nine SRAMs. About 350 bus bits (256 of write data, 72 of address, 18 of
enables) at one or two cells each give the 600 hold cells carried in the
slice's area.


Power and IR drop
-----------------

The static IR limit of 3% per rail is split between the levels, since their
drops add.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - level
     - share
     - at 0.63 V
     - load (estimate)
   * - slice
     - 1%
     - 6.3 mV
     - nine SRAMs at 4 mW each and a few mW of logic, about 40 mW
   * - top
     - 2%
     - 12.6 mV
     - eight slices and the top's logic, about 330 mW, from bumps at 50 um

The slice's drop is taken from its M6 pins, and the top's from the bumps to
the slice pins and to its own rows.


Outline at 50% utilisation
--------------------------

The requirement asks for 50% partition utilisation at RTL freeze. Partition
utilisation is the routed standard-cell area (no fill, no taps) over the free
area, which is the core less the union of the SRAMs' boxes grown by their 1 um
halos, clipped to the core. Where two SRAM backs abut, their halos overlap
and count once. Our floorplan check computes the same ratio on the placed
design in CI (where it reads lower than routed) and on the routed design, and
holds both to the same ceiling.

Measured on the routed slice of the frozen RTL (whole sign-off runs of the
first slice floorplan at d88ac1d), the cells cover 1,628 um2. At 50% the free
area is 3,256 um2, and with the 13,801 um2 of SRAMs and halos and the one-row
ring between die and core (about 150 um2) a slice is about 17,200 um2. The
specification's goal is a die of at most 17,300 um2 for the slice (site and
row rounding) and 200,000 um2 for the top. The second slice floorplan meets it
at 17,216 um2 (see Floorplan). The outline is fixed from this figure: later
area recovery, such as fewer hold buffers from the balanced clock tree, lowers
the utilisation, and no cell is added to raise it.

The first synthesis sized the plan: the first plan assumed about 22,000 cells
a slice and 13,000 for the top. With ``WAYS`` = 4, the largest value and the
one nearest the planned size, a slice synthesizes to 6,985 cells and the top
to 8,973 of its own, and a routed slice holds about 10,800 cells. The function
is complete, so the planned sizes are about 7,000 cells a slice and 9,000 for
the top, and the specification's cell limits are twice those (14,000 and
18,000). No logic is added to reach a size and none is removed.


The narrow revision
-------------------

The packet-buffer block east of us may take the east 3% of the top's width,
so a second revision is built from the same frozen RTL and netlists. It uses
the base slice unchanged: one slice is hardened for both revisions, since the
slice's pair channels have no width to give (they are sized from their pin
escapes) and 56% is a ceiling, not a target. The 3% comes from the top's
column channels and edge margins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - base
     - narrow
   * - top outline
     - 800 x 246.24 um
     - 776 x 246.24 um (800 x 0.97)
   * - slice
     - 188.352 x 91.8 um
     - the same slice
   * - column origins (x)
     - 5.184, 205.200, 405.216, 605.232 um
     - 1.728, 196.560, 391.392, 586.224 um
   * - column channels
     - 11.66 um
     - 6.48 um
   * - west and east margins (inside the core inset)
     - 4.32 and 5.55 um
     - 0.86 and 0.56 um
   * - row channel, strip, north margin
     - 11.88, 45.09, 4.59 um
     - the same

A column channel carries no clock or key pin (those lie on the slices' north
and south edges, in the strip, the row channel and the north margin), only
the supply grid and a few buffers of the reset and scan-enable trees, so 6 um
serves it. North, south and west pins keep their exact coordinates, which the
base allows by placing every such pin inside the x span that its column keeps
in both revisions. The key wires of the north row jog by up to 19 um in the
north margin in the narrow revision. East pins slide to the new edge. The
keep-out stays at the same die location and still lies under column 2 (391.4
to 579.7 um). A script compares the north, south and west pins of the two
revisions.


Sign-off
--------

Each level has its own sign-off configuration, which includes the locked
limits of that level, and a variable ``variant`` selects the base or narrow
revision. The slice is tested where it stands, by the top's testbench.

The testbench checks every result against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - workload
     - sustained lookups on all slices with gaps and readbacks in the gaps,
       giving ``latency_cycles``, ``lost_slots`` and the activity for power
   * - update_load
     - writes, fills and readbacks with keys offered in every cycle
   * - root_swap
     - root trie changes under traffic, each result checked against the
       table before or after each write
   * - stage_load
     - each stage filled to 80% with random keys, then looked up
   * - parity
     - rows written with bad parity, the error log, counters and interrupt
   * - reset_core
     - ``rst_n`` alone in mid-traffic and during a command, and a key and an
       AXI access in the first cycle after it
   * - reset_axi
     - ``aresetn`` alone in mid-traffic and during a command, and an access
       in the first cycle after it
   * - axi_protocol
     - handshake orders, refused commands and requests that meet in one cycle
   * - fill_staging
     - ``WDATA`` rewritten and ``aresetn`` pulsed during fills, every row
       checked for the data of the fill's acceptance
   * - enable_traffic
     - ROOT written under full traffic at several phases, lookups on each
       side of the slot checked for the old or the new enable and root
   * - reset_transfer
     - ``rst_n`` at both ``clk`` phases of ``aclk`` with transfers offered
       throughout, and a pulse that no ``aclk`` edge samples
   * - readback_wait
     - writes and fills while a readback waits on a busy slice, and the
       readback's row as its own slot reads it

The goals are ``bench_latency_cycles`` at most 13 (the design gives 11) and
``bench_lost_slots`` equal to 0.

CI runs the sign-off command on the lock, the design and the testbench, with
mutants from the first passing testbench and coverage from RTL freeze. It runs
the flow of the slice through global placement, proves that netlist equal to
the RTL, runs the early sign-off check on each level, and runs our floorplan
and scan check (utilisation, keep-out, pin sides, macro orientation, chains,
routing layers). The full sign-off rebuilds both levels of both revisions to
GDS and runs the command and our own scripts, which cover what the command
does not measure:

* scan shift simulation through all 19 chains, with their lengths
* four-state reset simulation, with every control output known after reset
* flat timing across the hierarchy
* utilisation, channels, keep-out, pins and sides, macro orientation and
  routing layers on the placed design
* skew and insertion delay
* Vt mix, at most 32% SLVT cells
* the pin comparison of the two revisions

Nothing has been run yet. Misses are listed with their figures until a full
run passes at every level.


ECO 1: counter clear (release 1.1)
----------------------------------

Release 1.1 adds the clearing snapshot of the interface specification
(Emblica-LPM interface, Counters). It was made as a functional ECO on the
routed databases of release 1.0, in both revisions, so that the slices, the
pins, the outline and every placed cell of the top stayed where they were.
The RTL and testbench of release 1.0 stayed as they were, and the change was
a patch that make applied to copies of them. Release 1.2 takes the change
into the RTL and testbench and lays the design out again (Recovery), so the
ECO's scripts are no longer in the tree; this section and the run record of
ECO 1 describe release 1.1, which is rebuilt from its release commit.

The RTL change is small:

* ``lpm_regs`` keeps bit 8 of a ``CNT_SELECT`` write in a new ``aclk``
  register, ``snap_clear``, which changes with ``snap_select`` and the toggle
  and holds until the B response. ``ID`` reads 0x4C504D02.
* ``lpm_counters`` registers it on ``clk`` every edge (``clear_q``), as it
  does the select bits. A register for each slice, ``restart``, is set at the
  edge that sets ``snap_load`` when ``clear_q`` is set and the select names
  the slice, so it follows ``snap_load`` exactly. At the next edge, at which
  the pick loads, it restarts both counters of the slice with that edge's
  increment. The pick takes the counters before that edge, so the snapshot
  is the one of release 1.0. The restart comes straight from a register
  because the reset reaches deep into the counters' carry logic: a trial
  placement of the edit with the restart decoded from ``snap_load`` missed
  setup by 150 ps on the counters. The request and select registers stand
  at the west end of the strip and the counters up to 730 um east of them,
  so the take (the toggle against ``snap_seen``, ``up_q`` and ``clear_q``)
  and the select are decoded at the west, and ``rst_q`` joins at each
  restart register from its slice's own branch of the reset tree.

The crossing of ``snap_clear`` is the one of ``snap_select``: the two clocks
have a fixed phase, the value is stable from the toggle to the B response,
and it is read only when the toggle has been seen.

In the routed netlist the counters' synchronous clear is folded into the
carry logic, and every gate input that the counter reset (``u_counters.rst_q``
through its buffers) reaches feeds the counters of exactly one slice. The ECO
therefore gives each slice its own reset, ``rst_q`` and not restart, taken
from the branch of the reset tree that reached most of that slice's inputs,
and moves the slice's reset inputs onto it. Bit 0 of each counter takes an
AO32 in front of its D pin that loads the increment when the slice restarts.
``ID`` bits 1:0 are forced (0 and 1) in front of the read data registers'
D pins where the read address is word 0. The logic that the change needs,
counted on the release 1.0 netlist:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - logic
     - cells
     - where
   * - ``snap_clear`` and ``clear_q`` with their D logic
     - 7
     - beside ``snap_select`` and the select registers
   * - select decode and take
     - 12
     - beside the select and request registers
   * - ``restart`` register of each slice with its select gate (west) and
       reset gate, 8 slices
     - 24
     - beside each slice's counters
   * - slice reset (and its complement where needed), restart gated by
       ``rst_q`` and bit-0 load, 8 slices
     - 55
     - beside each slice's counters
   * - ``ID`` bits 1:0
     - 7
     - beside the read data registers
   * - total
     - 105
     -

Repair may buffer the new slice resets, which reach about 34 gate inputs
each, put repeaters on the nets from the select registers to the restart
registers, and pad the new short paths for hold. The first trial placement
put 52 buffers on the slice resets, and we allowed 85 cells for buffers and
hold pads on top of the 95 cells counted then, so the ECO's ceiling is 180
cells added, and no start cell moved or removed. A new gate that reads a
register of the start stands beside it, restart registers stand among their
slice's counters, and the rest at the centre of what they connect to.

The script finds each reset input by the flip-flops that it reaches: an input
whose cone holds the counters of one slice alone moves to that slice's reset,
inputs that reach no counter (the pick, the snapshot and its control) stay on
``rst_q``, and an input that reaches two slices or a counter and anything
else stops the script.

The ECO script (``flow/lpm_top/eco1.tcl``) runs on the routed database of
release 1.0 of each revision, which make rebuilds from the frozen RTL and
scripts:

1. New cells go into free rows next to the cells they connect to: fill cells
   give up their sites, every start cell stays fixed, and only the new cells
   are legalized. Fill then goes back into the sites left free.
2. Each new flip-flop joins a top chain just before the nearest flip-flop
   that is clocked, through buffers alone, by a leaf of the same clock and
   follows a flip-flop of that clock. It takes that flip-flop's clock leaf
   (never a gated one), scan enable branch and scan input, so no chain
   changes clock at a new flip-flop and no lockup latch is needed. The
   chains grow to 921 flip-flops (the slices' longest is 1,013), and the
   chain map records the polarity change behind each new flip-flop.
3. Only the new and changed nets lose their wires and are routed again, by
   global and then detailed routing in ECO mode. Repair touches only those
   nets and the new cells: every start cell and every unchanged net is marked
   as not to be touched, and setup repair aims at the routed-database ECO's
   margin of 10 ps. The detailed router may still move wires of unchanged
   nets next to the new ones to make way (``runs/eco1.rst`` counts them).
4. The marks of step 1 and 3 are lifted, and the clock trim of release 1.0
   (the routed-database ECO stage) then runs on the result. It swaps start
   cells (clock buffers and logic cells) between Vt flavours of the same
   footprint, which moves nothing. The final outputs follow as in release
   1.0.

The ECO'd netlist of each revision, not only the RTL, is proved: sign-off's
equivalence check compares the final routed netlist with the synthesized
patched RTL register by register, and the testbench runs on it.

Sign-off of the ECO (``signoff/lpm_top_eco1.toml``, one file for both
revisions) reads the patched copies and the resynthesized netlist, and its
frozen table compares the final layout with the release 1.0 database of the
same revision: ports, pins, pin order, outline and placement are kept.


Recovery (release 1.2)
----------------------

Release 1.2 is the function of release 1.1 laid out again at both levels, in
both revisions, with the pins, outlines and keep-out of release 1.1, so that
it replaces 1.1 in the chip without a floorplan change. Its aim is the hold
buffers: in release 1.1 they are 2,480 of the slice's 11,043 cells and 4,797
(base) and 5,294 (narrow) of the top's own. The target is half of release
1.0's at each level (slice 1,240, tops 2,393 and 2,638), with skew inside the
slice within 25 ps at SS and FF, and no cell of the flow's list of cells not
to use in any final netlist.

Diagnosis
~~~~~~~~~

We timed each hold buffer of release 1.1 at FF on the sign-off netlists and
parasitics (the slice alone, the top flat with its slices) and sorted it by
the worst hold path through it (``scripts/hold_classes.tcl``). The class
counts and the sign-off slack that the buffers leave are in the Recovery run
record. Four causes stand out.

* Repair pads ends that already meet. The router's hold repair goes on
  inserting buffers at ends above its margin: at the slice's global route it
  inserted 759 buffers for 52 ends under the margin, and at the base top's
  1,122 after the tree and 3,664 at global route for 442 ends. At FF the
  top's hold buffers leave a median hold slack of 123 ps, the slice's 26 ps.
* The clock wires are estimated at 51 ohm/um before routing, where the routed
  clock nets average about 22 ohm/um in the slice and 18.5 in the top (mostly
  M4 to M7). The tree builder balances, and the first repair times, a tree
  whose far sinks look later than they are.
* Scan links cross leaves. The chains are stitched by place before the tree,
  so neighbours sit on different leaves and often on different gated
  branches: 805 of the slice's buffers and 788 of the base top's pad scan
  inputs, with 22 ps (slice) and 48 ps (top) between launch and capture
  clock at FF on average.
* The slice's inputs count their minimum delay as 0 from the mean register
  clock, where the top delivers the update bus at least 48 ps later, so 640
  buffers pad the slice's inputs, 426 of them on the update bus.

The slice's SRAMs hold write data, address and enables 55 ps at every corner
(the typical-only model, derated by 10%), and at FF their leaves end 20 to
30 ps after the bus registers that drive the write data, so 790 buffers pad
the write data. That class stays with repair: moving the SRAMs' clocks one
stage earlier overloaded the stage above and put 100 ps on the key
registers' clock in a trial.

Changes
~~~~~~~

* Hold repair pads only the ends under its margin, after the tree, at global
  route and on the routed database. The margin is then what each level keeps:
  10 ps in the slice (sign-off read an SRAM write bit 5.4 ps worse than the
  flow, and the flat timing reads hold inside a slice a few ps worse again)
  and 5 ps in the top. The routed repair mends hold to 10 ps in the slice,
  where the first routed slice of release 1.2 read an SRAM write bit 3.5 ps
  worse at sign-off than the routed repair's 4.3 ps, and to 0 in the top.
* Both levels estimate clock wires with M5's resistance and capacitance before
  the tree is built (19.3 ohm/um).
* The scan chains are ordered again after the tree, before repair
  (``flow/common/scan_reorder.tcl``): each run of a chain between its lockup
  latches keeps its flip-flops and its length, which are set by the stitch
  before the tree, and is ordered by clock leaf and then by place within each
  leaf. The leaves go out along the half of the run nearer the entry and come
  back along the other half, so that the run ends near the element after it
  (the lockup latch or the scan output). Chain lengths stay as stitched (1,012
  and 1,013 in each slice, 923 at the top), and chain 18 keeps its lockup
  latch where it passes from ``clk`` to ``aclk``.
* The slice's minimum port delays follow the top (Port budgets).
* The slice's tree is built without BUFx4. In a trial with it, one gated
  branch ended in BUFx4 leaves with 14 loads each (52 ps a stage at SS) and,
  once routed, reached its registers 25.4 ps after the earliest register at
  SS. The tree keeps its skew bound of 20 ps.
* The narrow top's tree is bounded to 40 ps of skew. Unbounded, and built on
  the M5 estimate, it put the top's result registers 30 to 45 ps ahead of
  the slices' port registers, and the routed-database trim left the port
  registers 60.8 ps apart at SS, against 45.5 ps. The bound costs about 900
  hold buffers in the narrow top, so the base top, whose unbounded tree ends
  25 ps apart after the trim, keeps it unbounded.
* The top's routed repair times the scan enable's nets for slew. The
  constraints hold ``scan_en`` at 0, under which the timer gives those nets
  no transition, so global route's repair had sized a tree buffer down to
  BUFx2 and sign-off read 362 ps at SS on its loads. For the routed repair
  ``scan_en`` is a false path instead of a constant, and the scan outputs,
  which its AND gates held at 0, are false paths too.
* Every stage that sizes or inserts cells applies the list of cells not to
  use after loading its database: the floorplan's repair (a hook before it),
  the routed repair and the top's routed-database ECO, beside the stages that
  already set it. The scan swap records the flip-flops it places, and the
  check of the list allows exactly those and the clock-gate wrapper's cells.

Port budgets
~~~~~~~~~~~~

We timed both levels of release 1.1 as one design at FF, in each revision
(``scripts/port_budgets.tcl``). For each slice input the figure is the
earliest data arrival at the slice's pin less the slice's mean register clock
arrival; for each slice output, the largest minimum output delay that keeps
the top's hold slack at 0. The budget is the smaller of the two revisions'
earliest figures, less 10 ps, rounded down to 5 ps. The margin covers the
rebuilt top trees: between the two revisions, whose trees differ, the same
figure moves by up to 18 ps (keys), and the flat timing of both new tops
proves the budgets in func and shift mode at FF.

.. list-table::
   :header-rows: 1

   * - port group
     - base, 1.1
     - narrow, 1.1
     - least delay (release 1.1)
     - base, 1.2
     - narrow, 1.2
   * - keys in (``key_valid``, ``key_prefix``, ``key_tag``)
     - -14.4
     - 3.8
     - -25 (0)
     - -16.2
     - -7.8
   * - update bus in (``upd_*``)
     - 52.0
     - 48.4
     - 35 (0)
     - 40.4
     - 55.7
   * - readback word in (``rb_word``)
     - 72.7
     - 67.7
     - 55 (0)
     - 88.2
     - 84.6
   * - reset and scan in (``rst_n``, ``scan_en``, ``scan_in``)
     - 14.8
     - 27.6
     - 0 (0)
     - 11.8
     - 11.5
   * - ``key_ready`` out
     - 40.9
     - 42.0
     - 30 (0)
     - 41.8
     - 44.1
   * - results out (``res_*``)
     - 9.1
     - -0.7
     - -15 (0)
     - -6.3
     - -7.9
   * - readback and errors out (``rb_done``, ``rb_data``, ``err_*``)
     - 13.1
     - 10.2
     - 0 (0)
     - -6.0
     - -4.1
   * - scan out (``scan_out``)
     - no figure
     - no figure
     - 0 (0)
     - not timed
     - not timed

Figures in ps, from the clean ``make signoff`` of release 1.1 and from the
layouts of release 1.2 (the clean sign-off's, by DEF checksum). The scan
outputs are held at 0 by the top's AND gates in func mode and are not timed
there. The keys come
straight from the top's ports and reach some slices before their registers'
clock, so their budget falls below 0 and the slice pads them itself. The
scan outputs leave through the top's gates, which hold them in func mode, and
keep 0. Shift mode takes the same minimum delays, since the clocks keep their
edges there.

On the tops of release 1.2 every input group and the ``key_ready`` and
result outputs keep their budgets, the update bus by 5.4 ps in the base. The
readback and error outputs do not: the new tops need them 6.0 ps (base) and
4.1 ps (narrow) after the slice's mean register clock, where the slice's
least delay of 0 only keeps them from changing before that clock. The pair meets hold in the
flat timing because these outputs leave the slice later than its constraint
asks, and the next slice layout takes -15 ps there (signoff/pending).


After release 1.2
~~~~~~~~~~~~~~~~~

Most of the tops' remaining hold buffers pad the 256 write data bits from
the AXI register file (``aclk``) to the update engine (``clk``): 1,445 of
the base top's 2,055 and 1,972 of the narrow top's 2,477. The repair at
global route times the clock nets on the global route's estimate, which
puts 50 to 63 ps more wire delay on the update engine's clock than the
routed layout has, and pads the bits against that skew; the placement
estimate with M5's clock figures comes within 2 ps of the routed clock on
these paths. A layout that repairs hold at global route on the placement
estimate, with the top's routed repair held to 10 ps of hold as the slice's,
would take most of them out. A trial of both on the release's netlists and
tree left 808 (base) and 604 (narrow) hold buffers and passed sign-off's
slack, electrical and clock checks. The narrow top's setup slack fell to
+0.2 ps there, so release 1.3 uses it in the base alone (Release 1.3). The run record "Recovery: hold
buffers and area (release 1.2)", under "The write data, stage by stage",
gives the figures and the trial.


Release 1.3
-----------

In the RTL, release 1.3 changes the register unit alone. ``STATUS`` and the B responses
of ``CMD``, ``CNT_SELECT``, ``ERR_FIRST`` and ``ERR_SLICE`` follow the core's
acknowledgement, which is taken into account from the second ``aclk`` edge
after ``aclk_up`` rises, so that they agree with the core after a reset
sampled at a single ``aclk`` edge (Emblica-LPM interface, Resets).

The slice is release 1.2's (same RTL, layout and views). Both tops are laid
out again from the new netlist with release 1.2's pins, outlines and
keep-out, and with release 1.2's flow except for these settings:

- The base top repairs hold after global route on the placement estimate
  with M5's clock wire figures (``flow/lpm_top/global_route_hold.tcl``), and
  its routed repair holds 20 ps of hold. With release 1.2's settings the new
  base layout took 3,377 hold buffers against its bound of 2,393, and with
  10 ps at the routed repair sign-off read the update engine's clock 10.6 ps
  later than the flow had, so four write data bits missed hold by 1.4 ps.
- The narrow top's routed repair aims 25 ps past the clock, since
  sign-off's extraction read one bus net into slice 6 21.7 ps later than
  the flow's in the first layout of this release.

The run record of release 1.3 gives the layouts that decided them.
