Emblica-LPM integration notes
=============================

Emblica-LPM is delivered as one hardened top, ``lpm_top``, which contains
eight placed copies of the partition ``lpm_slice``. The chip places the top
once, between the eight port pipelines' parsers to the north and their result
consumers to the south. These notes list what the chip must provide and what
it receives. Port behaviour and registers are specified in Emblica-LPM
interface, and the floorplan and budgets in Emblica-LPM plan.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - port
     - what the chip provides
   * - ``clk``
     - 1.1 GHz core clock (909 ps), also the clock of the parser and result
       logic that talks to the ``key`` and ``res`` ports
   * - ``aclk``
     - ``clk`` divided by two (1,818 ps) from the chip's clock divider, with
       its rising edges on every second rising edge of ``clk`` at our pins
   * - ``rst_n``
     - core reset, active low, synchronous to ``clk``, held low for at least
       two ``clk`` cycles so that an ``aclk`` edge samples it; the block
       samples it at ``aclk`` edges, and a shorter pulse has no effect
   * - ``aresetn``
     - AXI reset, active low, synchronous to ``aclk``, held low for at least
       one ``aclk`` cycle

Both clocks must be treated as one synchronous family at the chip level, with
``aclk`` launched from the same root as ``clk``. The block has no
synchronizers, so an ``aclk`` whose edges drift from the ``clk`` edges would
break the register crossings between the two. Our timing views give the
insertion delay of both clock pins, and the chip's tree should balance them
as it balances its own registers that talk to the block.

Both resets must be asserted at power-up and after every scan test. Either
reset may also be used alone. ``rst_n`` drops lookups in flight, disables
lookups until software writes the root register again and keeps the tables.
``aresetn`` resets only the AXI slave and its registers, and lookups go on.
The AXI slave accepts nothing while either reset acts. The core reset starts
two ``clk`` cycles after the ``aclk`` edge that first samples ``rst_n`` low,
after the slave has stopped taking transfers, and ends two cycles after the
first ``aclk`` edge that samples it high.

In scan shift mode both clocks run at 10 ns and ``scan_en`` is held at 1. In
functional mode ``scan_en`` must be held at 0.


Port timing
-----------

The budgets below are the external delays that the block is closed against
at SS with 5% OCV. The chip's path to or from each pin, from its own register
and including its clock latency against ours, must fit within them. Every
input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - ports
     - clock
     - outside, in
     - outside, out
     - inside the block
   * - ``key<n>_*``
     - clk
     - 410 ps
     - 410 ps
     - 469 ps
   * - ``res<n>_*``
     - clk
     -
     - 410 ps
     - 469 ps, from registers next to the pins
   * - ``s_axi_*``
     - aclk
     - 900 ps
     - 900 ps
     - about 890 ps, registers next to the pins
   * - ``rst_n``, ``aresetn``, ``irq``
     - own clock
     - 410 ps
     - 410 ps
     - registered once inside
   * - ``scan_*`` (shift mode)
     - clk, aclk
     - 3 ns
     - 3 ns
     -

``key<n>_ready`` comes straight from slice n, so the parser sees it at the
output budget. ``irq`` is a level from an ``aclk`` register.


Pins and the keep-out
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 48 10 28

   * - edge
     - ports
     - layer
     - order
   * - north
     - ``key0_*`` to ``key7_*``
     - M7
     - slice order, west to east
   * - south
     - ``res0_*`` to ``res7_*``, ``clk`` and ``rst_n`` at x = 413 um
     - M7
     - slice order, west to east
   * - west
     - ``aclk``, ``aresetn``, ``s_axi_*``
     - M6
     - near the south end
   * - east
     - ``irq``, ``scan_en``, ``scan_in``, ``scan_out``
     - M6
     - free

The base outline is about 826 x 272 um and the narrow one 801.2 x 272 um. In
the narrow revision the north, south and west pins keep their exact
coordinates and only the east pins move, to the new east edge. A pin
comparison of the two revisions comes with the views. The outline is fixed at
RTL freeze from the placed area, and the numbers here change only then.

The keep-out for the die's process and thermal monitor is 150 x 30 um, from x
435 to 585 um and y 5 to 35 um in block coordinates, the same in both
revisions. It contains no cells and no wires on M1 to M5, power included. Our
signals cross it on M6 and M7 and our power on M8 and M9. No south pin lies
between x 435 and 585 um. The monitor's own connections must reach it on the
layers that the chip reserves for them.


Power
-----

The block takes its supplies from bumps at a 50 um pitch for each rail on M9,
with straps on M8 and M9 over the whole outline. M8 and M9 carry no signals.
The static IR limit of 3% per rail inside the block is split as 1% in each
slice and 2% in the top, at 4 mW for each of the 72 SRAMs at full read rate.
We estimate about 330 mW for the whole block with every slice at full rate,
nearly all of it in the SRAMs. The drop from the package and the chip's bump
grid to our M9 is outside this budget.


Scan
----

Every flip-flop is a scan flip-flop, and every clock gate is opened by
``scan_en``. There are 19 chains, none of which mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - clock
     - content
   * - ``scan_in[2n+1:2n]``, ``scan_out[2n+1:2n]``
     - clk
     - slice n, two chains of about 1,000 flip-flops
   * - ``scan_in[17:16]``, ``scan_out[17:16]``
     - clk
     - top core logic, about 700 each
   * - ``scan_in[18]``, ``scan_out[18]``
     - aclk
     - AXI slave and registers, about 450

The chains invert, because the kit's scan flip-flop has only an inverting
output. Chain lengths are reported with each revision's views. The SRAMs are
not on the chains and hold unknown data after a scan test.


Views
-----

Each revision (``base`` and ``narrow``) delivers the following for the slice
and for the top.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content
   * - GDS
     - merged layout, with the kit's SRAM layouts
   * - LEF
     - abstract with pins, obstructions and the keep-out
   * - Liberty
     - timing models at SS and FF, functional and shift modes
   * - netlist
     - routed Verilog netlist with scan chains
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints by mode (functional, scan shift)

The top's views refer to the slice's views of the same revision. The
Makefile builds all of them from a checkout, and timing that rests on the
SRAM model is an estimate, since the kit gives only a typical view of it.


Tables and software
-------------------

Software keeps the forwarding table and writes all eight slices at once. A
table builder, part of the reference model, turns a route list into row
images. It places each S-stage key in one of its two hashed rows, moves
entries between rows when both are full, and refuses a key that it cannot
place. It must reach at least 80% of a stage's entries for random keys. It
also computes every parity bit, which the hardware only checks.

The usual start after power-up or scan is as follows.

#. Assert both resets, then release them.
#. Fill each of the eight table targets with zero (an all-zero row is empty
   and has even parity).
#. Write the entries, bitmap rows and result words.
#. Write the root register with lookup enable 1.

Changes under traffic follow the update order of the interface (Software
updates): new rows before the pointer that leads to them, copy on write for
any row that a live pointer reaches, and a new root trie switched in by one
write of the root register. Every table write costs each slice one lookup
slot. A readback costs nothing, but waits for a cycle in which its slice has
no key offered. Writes may be issued while it waits (``STATUS`` bit 2 says
when the next write may go), and it returns the row as it stands when it is
read.

Parity errors raise ``irq`` when enabled and are logged with the first slice,
table and row. Software repairs the row by rewriting it, or by rebuilding the
structure it belongs to in spare rows. The hit and miss counters of a slice
are read as a snapshot.
