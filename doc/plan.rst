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

The top has about 8,200 cells of its own at synthesis (first planned at
13,000), with about 1,400 ``clk``
flip-flops (768 counter bits, 277 bits of the mid-span bus stage and the
result registers) and about 450 ``aclk`` flip-flops. SRAMs and clock gates sit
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

The SRAMs lie in one row in data-flow order from west to east. Each pair faces
a shared channel (a in MY, b in R0), the backs of neighbouring pairs abut, and
RES faces a last channel at the east edge. The key pipeline and the hashes
run along a north band above the SRAM address pins, the compare logic sits in
the lower part of each channel next to the read data, and the write data rises
from a south band. Keys enter at the north edge near the west end. Results,
the bus, readback, errors, clock, reset and scan use the south edge. Signals
cross the SRAMs on M5 and M6.

The first plan sized the slice for about 22,000 cells and 3,300 um2 placed.
The first synthesis of the full RTL gave far less: 6,907 cells with ``WAYS`` =
4 (2,011 flip-flops, 1,134 um2 of cells), and ``WAYS`` moves that by only 6%
(6,497 cells with 2 ways), because only the way compares and selects scale
with it. We keep ``WAYS`` = 4, the largest value, and correct the planned size
to about 7,000 cells at synthesis and about 9,000 to 10,000 after the clock
tree, hold fixing and repair (9,182 cells after the clock tree in the first
placed run). The table below keeps the planned 3,300 um2 for reference; the
trial layout uses this outline, at about 21% utilisation. The outline that
gives 50% is derived from the placed area when the RTL is frozen.

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - item
     - base
     - narrow
   * - outline
     - 195 x 105 um
     - 189 x 105 um
   * - west margin to the back of S1a
     - 4.52 um
     - 3.52 um
   * - nine SRAMs, backs abutting
     - 9 x 16.72 = 150.48 um
     - 150.48 um
   * - four pair channels and the east channel
     - 5 x 8 um
     - 5 x 7 um
   * - south band, SRAM, north band (height)
     - 10 + 84 + 11 um
     - 10 + 84 + 11 um
   * - macros with 1 um halos (abutting backs share theirs)
     - (9 x 18.72 - 4 x 2) x 86 = 13,801 um2
     - 13,801 um2
   * - area left for cells
     - 20,475 - 13,801 = 6,674 um2
     - 19,845 - 13,801 = 6,044 um2
   * - utilisation for 3,300 um2
     - 49.4%
     - 54.6%

The requirement is 50% at RTL freeze, and at most 56% in the narrow
revision. Coordinates snap to the 0.27 um row and the 0.054 um site when the
outline is fixed.

Top
~~~

The slices stand in two rows of four, all R0, with 12 um channels between the
columns and between the rows. Column c holds slice 2c in the north row and
slice 2c+1 in the south row. A south strip holds the top's units and the
monitor keep-out. The AXI slave, registers, update engine, readback and error
log sit at its west end, and the counters and result registers of each column
sit under it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - derivation
   * - width
     - 5 + 4 x 195 + 3 x 12 + 5 = 826 um
   * - height
     - 45 (strip) + 105 + 12 + 105 + 5 (north margin) = 272 um
   * - aspect ratio
     - 826 / 272 = 3.04
   * - column origins (x)
     - 5, 212, 419, 626 um
   * - row origins (y)
     - south row 45 um, north row 162 um
   * - keep-out
     - 150 x 30 um, x 435 to 585, y 5 to 35 (centred 510 um from the west
       edge), 4,500 um2 = 2.0% of 224,672 um2

The strip was first planned at 40 um. The trial global route of that
floorplan overflowed by 11,835 tracks at the keep-out, where a 40 um strip
leaves only 5 um above it for the strip's east-west wires, so the strip is 45
um and the north margin 5 um (248 tracks over in the same trial).

No cells and no M1 to M5 wires, power included, lie in the keep-out. It
falls under column 2 inside the strip, so only slices 4 and 5 have their strip
space cut, and the bus and their result wires pass over it on M6 and M7. The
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
     - M7
     - slices 2c and 2c+1 over column c, within the x span that the column
       keeps in both revisions (5 to 194, 212 to 395, 419 to 596 and 626 to 797 um)
   * - south
     - ``res0`` to ``res7`` (304), ``clk``, ``rst_n``
     - M7
     - In slice order. ``clk`` and ``rst_n`` sit at x = 413 um in the
       channel between columns 1 and 2. ``res4`` lies from 416 to 434 um and
       ``res5`` from 587 to 625 um, so that no pin lies under the keep-out.
   * - west
     - ``aclk``, ``aresetn``, ``s_axi_*`` (108)
     - M6
     - near the south strip's west end
   * - east
     - ``irq``, ``scan_en``, ``scan_in``, ``scan_out`` (40)
     - M6
     - free along the edge

Every north and south pin lies west of 797 um, so the narrow revision keeps
them. Slice pins are on M5 at the north and south edges, with the key group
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

``clk`` enters at the south centre. Its top tree runs through the strip and
the channels to the eight slice clock pins and the top's ``clk`` registers,
and it is balanced against each slice's own insertion delay taken from the
slice's timing views. The tree builder balances on estimated wires, and
after routing the slices' clock pins arrived up to 36 ps apart at SS, so the
ECO on the routed top trims the tree at the port registers: it moves each
slice's clock-pin buffer and the result registers' leaf buffers between the
SLVT, LVT and RVT flavours of the same cell (same footprint and wires) until
the spread of insertion delay across the slices' key capture and result
launch registers and the top's result registers stops narrowing, with the
slice's own insertion delay to those registers taken from its views. The same
step mends the hold misses that detailed routing leaves, by slower flavours
on the data path or, for a path with no such cell, by a leaf buffer of its
clocks. ``aclk`` enters on the west edge and drives only the
west end of the strip. Its tree is balanced against ``clk`` at the registers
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
``scan_en``. The tree builder runs with a bounded skew so that it does not
spend skew on timing. The targets are 25 ps of skew inside a slice and 40 ps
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
     - 920 each
   * - 18
     - ``scan_in[18]``
     - ``clk``, then ``aclk``
     - 919 (525 ``clk``, a lockup latch, 394 ``aclk``)

The lengths are those stitched in the base top's placement, on the routed base
slice. The top's own 2,759 flip-flops are shared equally over its three chains,
so the slices' chains set the shift length of 1,013 cycles. Chains are stitched
by location after a first global placement. The flip-flops of each clock are
cut by x into one run for each chain, and chain 18 takes the westmost ``clk``
run, next to the ``aclk`` logic at the west end of the strip.

Chain 18 is the only chain that mixes clocks. Its ``clk`` part comes first,
and a lockup latch (DLLx1) on the clock net of its last ``clk`` flip-flop
feeds the first ``aclk`` flip-flop. The latch is open while ``clk`` is low, so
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

The requirement asks for 50% partition utilisation at RTL freeze. Measured on
the routed slice of the frozen RTL (whole sign-off runs of the slice at d88ac1d,
with the inset core), the cells (no fill or taps) cover 1,628 um2 in
the base revision and 1,654 um2 in the narrow one. At 50% of the area beside
the SRAMs and their halos (13,801 um2), a slice is 13,801 + 2 x 1,628 = 17,057
um2, against the 20,486 um2 (195.05 x 105.03 um) that it has now. The top with
eight such slices, the same channels, strip and margins, and slices of the
present width would be 826 x 236.8 um = 195,600 um2, against 224,672 um2 now.

No outline of the present slice floorplan reaches that area. Its one row of
nine SRAMs with 8 um pair channels is 195 um wide, so 17,057 um2 leaves a
height of 87.5 um, and the SRAMs alone are 84 um tall, which leaves no bands
for the key pipeline and the write data. A 50% slice needs the SRAMs in two
rows or much narrower channels, which changes the floorplan that the review
accepted. We keep the present outline for both revisions, at 29.7% (base)
and 33.8% (narrow) of the free area over the inset core, and list the target
as open.


The narrow revision
-------------------

The packet-buffer block east of us may take the east 3% of the top's width,
so a second revision is built from the same frozen RTL and netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - base
     - narrow
   * - top outline
     - 826 x 272 um
     - 801.2 x 272 um (826 x 0.97)
   * - slice, planned utilisation
     - 195 x 105 um, 49.4%
     - 189 x 105 um, 54.6%
   * - slice, measured utilisation
     - 195.05 x 105.03 um, 27.7%
     - 189.0 x 105.03 um, 30.5%
   * - column origins (x)
     - 5, 212, 419, 626 um
     - 5, 206, 407, 608 um
   * - east margin
     - 5 um
     - 4.2 um
   * - channels
     - 12 um
     - 12 um

North, south and west pins keep their exact coordinates, which the base
allows by placing every such pin inside the x span that its column keeps in
both revisions. East pins slide to the new edge. The keep-out stays at the
same die location and still lies under column 2 (407 to 596 um). The slice is
laid out again with 7 um channels, and both revisions deliver the slice and
the top with their own views. A script compares the north, south and west
pins of the two revisions.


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
