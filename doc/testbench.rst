Testbench
=========

The top-level testbench ``lpm_tb`` (``tb/lpm_tb.sv``, with the package
``tb/lpm_tb_pkg.sv``) drives ``lpm_top`` as ``dut`` through its ports only and
checks every result against a reference lookup of its own. The reference is
written from Emblica-LPM interface, not from the RTL, and the expected results
of the reference model in ``tests/cases/`` are checked as a second opinion.
Each run ends with the line ``BENCH PASS``, or stops with ``BENCH FAIL`` and
the cycle and reason of the first failures.


How it checks
-------------

We keep a shadow copy of every SRAM row and of ``root``. A row is marked known
once it has been written, and a lookup that would read an unknown row fails
the run, so every table is filled before lookups are enabled.

* Every key handshake computes the expected result from the shadow tables as
  they stand at that edge: stage keys, the two hashes, the four-way verify,
  the last-hit select, the trie popcount, the result slot, parity and lookup
  enable. The result must appear exactly 11 edges later with the same tag,
  in acceptance order for each slice.
* The bench queues the rows of every command it starts. A cycle in which all
  eight ``key<n>_ready`` are low is a write slot and applies the next queued
  row to the shadow tables. Keys accepted before the slot therefore expect the
  old row and keys accepted after it the new one, as the write rule of the
  interface specification demands. A ready low in one slice only, for two
  cycles, or with no write queued fails the run.
* Readbacks are compared with the shadow row as the command starts. Writes
  and fills are also held to the command time bounds of the interface
  specification (B response, first slot, next slot and completion).
* Results with a parity error build an expected error log (first error,
  count, sticky bits), which is compared with ``ERR_FIRST``, ``ERR_COUNT``,
  ``ERR_SLICE``, ``IRQ_STATUS`` and ``irq`` once the reports have settled.
* Counter snapshots are taken under traffic. The bench keeps the counts of
  every recent edge and requires the snapshot to match one edge between the
  write's acceptance and its B response.
* Keys of a case file also carry the model's results. Before the first slot
  of the case the reference must give the model's result before the writes,
  after the last slot the result after them, and in between either one.

Random keys are drawn from the active case's keys, from those keys with one
bit or one byte changed, and as near misses: a key whose S1 or S2 tag differs
from a stored entry in one bit while its row in one half stays the same, so
that every tag bit of the verify compare is tried.

The clock and AXI sides follow the specification's sampling rules. Inputs are
driven a quarter period after a rising edge and outputs are sampled at the
falling edge of ``clk``. The AXI side is sampled at the ``clk`` falling edge
that precedes each ``aclk`` rising edge, where a procedural monitor checks the
ready outputs of an idle channel, the ready outputs held low until the
response, the stability of B and R until their handshakes, and the ready and
valid outputs after each reset. Concurrent assertions cover the same key and
result rules (a result needs a key accepted 11 edges before, ready is equal in
all slices, a write slot lasts one cycle), and they are active when the
simulator is built with assertions on.

The bench procedures sit in a class so that the simulator compiles each of
them once. A class method that writes a design input directly was seen to
leave the design's logic unevaluated until the next clock edge, so the methods
set copies of the inputs and one module process moves them to the pins.


Runs
----

Every run starts with both resets and reads ``ID`` and ``CONFIG``. All runs
except ``axi_protocol``, ``root_swap`` and ``stage_load`` then load the
``base`` case (a zero fill of the eight SRAM targets, the rows, then ``root``
with lookup enable 1), look up its keys before, and look up every key in every
slice after.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - plusargs
     - what it checks
   * - ``+test=workload``
     - All eight slices offered keys in 55% of cycles (a 400GbE port leaves
       45% empty) while the ``update`` case is written, with readbacks and
       counter snapshots between its writes. Prints the figures below, checks
       every counter and the empty error log at the end.
   * - ``+test=update_load``
     - Keys in every cycle while the ``update`` case is written and while
       ``RES`` is filled and written back (R6); each slice refuses exactly one
       key for each row write. A readback waits while its slice has keys in
       every cycle and completes in the first gap (R1). Readbacks of every
       target in the gaps of a 55% load lose no slot.
   * - ``+test=root_swap``
     - The ``root_swap`` case under keys in every cycle (R3), then twelve more
       ``root`` writes switching between the old and the new root trie. Every
       result must be the case's result before or after. Then a root trie of
       the bench's own with four dense bitmaps, looked up at all 256 infix
       values, to exercise the popcount. Last, each way of each stage in turn
       gets a kind 0 entry, first with a next hop, then with its complement
       and then with hit 0, and every slice looks it up. The stages of these
       tables are otherwise empty, so that entry is the last hit.
   * - ``+test=stage_load``
     - The ``load80`` case, whose three hash stages hold at least 80% of their
       entries (R2); the bench counts the valid ways and looks up every key in
       every slice.
   * - ``+test=parity``
     - First every bit of each row that one ``base`` key reads is flipped in
       turn and the key looked up in all slices (1,152 row writes). Then, for
       each of the six hash targets, an error is placed in a random row and in
       its complement, and each slice alone looks up a key that reads it, so
       that every bit of the row in ``ERR_FIRST`` is seen as 0 and as 1 from
       every slice. Then the ``parity`` case: for each of the eight SRAM targets and each slice, a
       key with an error there is offered to that slice and some higher ones
       in one cycle, and the error log is checked and cleared, with
       ``IRQ_STATUS``, ``irq`` and the strobes of ``ERR_SLICE`` on the way.
       Then every key in every slice, the count saturated at 0xFFFF, W1C
       clears and an ``ERR_FIRST`` clear while reports arrive, the ``disable``
       case (no reports with lookup disabled) and the ``repair`` case.
   * - ``+test=reset_core``
     - ``rst_n`` for 2 to 5 cycles in mid-traffic while a readback waits and
       every slice has keys in flight that read a row with a parity error:
       ready low during the reset and high in the first cycle after it, the
       key offered then accepted with hit 0 and no report (R4), an AXI read
       held over the reset and accepted in the first ``aclk`` cycle after it,
       the ``clk`` records cleared (the error log empty) and the ``aclk``
       registers kept. Then a
       fill cut by ``rst_n``, with the row in doubt read back and the rest of
       the table checked.
   * - ``+test=reset_axi``
     - ``aresetn`` for 2 or 3 ``aclk`` edges while a fill taken before it runs
       on, traffic continues and a B response is owed: the owed response is
       dropped, ``irq`` falls, the ``aclk`` registers clear, a read held over
       the reset is accepted in the first cycle after it, and the fill, the
       counters and the error log are untouched. A second ``aresetn`` leaves
       ``STATUS`` and ``RDATA`` of a finished readback as they were.
   * - ``+test=axi_protocol``
     - Every register's reset value, read-only and unmapped addresses,
       ignored address bits 1:0, strobes, AW before or after W, back-pressure
       on B and R, a read and a write of one register in the same cycle, every
       refused command (none sets an interrupt), a command refused while a
       readback waits, ``root`` writes and readbacks of every slice with other
       staging data, a fill, and counter snapshots.
   * - ``+test=reset_core +seed=2``, ``+test=reset_axi +seed=2``,
       ``+test=axi_protocol +seed=2``
     - The same with other reset lengths and phases, cut points and strobes.

``+seed=N`` sets the bench's random choices (default 1), and ``+period_ns``
sets the ``clk`` period (default 0.909), with ``aclk`` at twice that. A
watchdog ends a run after 600,000 cycles.


What is not checked
-------------------

* A ``CMD`` write accepted just before ``rst_n`` but not yet taken by the
  core, and a ``CMD`` write whose B response ``aresetn`` drops. Both have an
  outcome left open by the specification, and the bench avoids them.
* ``IRQ_STATUS`` across ``aresetn``, where the specification allows events to
  be lost. It is checked only for events after the reset.
* The exact edge at which an error report, an ``IRQ_STATUS`` bit or a
  completion lands. The bench waits for the bounds of the specification and
  checks the state after them, and a readback is held only to the poll
  limit, because its slot is not seen at the ports.
* After a fill cut by ``rst_n``, every row whose slot came in the 12 edges
  before the reset may hold either content. The bench reads those rows back
  and accepts either, without checking that they form one boundary.
* A slice's own ``err_valid`` in the cycle after ``rst_n`` is sampled low.
  The top's error log is in reset in that cycle, so a report there never
  reaches a register, and the slice ports are not seen from this bench. The
  slice bench below checks it.


Figures
-------

The workload run prints ``FIGURE latency_cycles N`` and
``FIGURE lost_slots N``, defined in Emblica-LPM interface, Lookups at the
ports. The window of ``lost_slots`` opens with the first key offered after the
``base`` case has enabled lookups and closes with the last key offered.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - measured
     - limit
   * - ``latency_cycles``
     - 11
     - 13
   * - ``lost_slots``
     - 0
     - 0


Running it
----------

The runs read ``tests/cases/`` by paths from the project root, so they start
there. With Verilator:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module lpm_tb \
       -Mdir build/tb/obj -o lpm_tb tb/lpm_tb_pkg.sv rtl/*.sv SRAM_MODEL tb/models/asap7_icg.v tb/lpm_tb.sv
   build/tb/obj/lpm_tb +test=workload +period_ns=0.909

``SRAM_MODEL`` must write a whole row. The kit's ``fakeram_256x128`` model
ORs each write into the old row, so a zero fill leaves the unknown power-up
contents in place and later writes merge with earlier ones. We run with a copy
whose write replaces the row.

The eleven runs took 21 to 23 s together in Verilator on a shared machine,
after a build of about a minute, and every run also passes in the four-state
simulator. Concurrent assertions were checked in the four-state runs and in a
Verilator build with assertions on. With these eleven runs on the present RTL,
the sign-off's coverage check found every line and branch reached. All 50
mutants of the top's draw were caught, and 49 of the 50 in the slice's draw.
The survivor keeps the slice's ``err_valid`` out of reset, which only shows
in the cycle described under What is not checked; the slice bench catches it,
which brings the slice's draw to 50 of 50.


Slice bench
-----------

The top bench cannot see the ports of a slice, and the top's error log is in
reset in the cycle after ``rst_n`` is sampled low. The slice bench
``lpm_slice_tb`` (``tb/lpm_slice_tb.sv``) therefore drives one ``lpm_slice``
as ``dut`` through its own ports. It is written from Emblica-LPM interface
(Slice ports, Resets, Table writes) and runs as an extra bench of the slice's
sign-off, with ``+seed=1`` and ``+seed=2``.

We fill the eight SRAM targets with zero rows over the update bus while keys
are offered in half the cycles and lookups are still disabled. Then a small
table is written: one S1 entry for 2001:db8::/32, a root trie with seven runs
whose results wrap from RES word 0xFF to word 0, and two rows with a parity
error (S1B row 0x24 and RES word 0x01). ROOT with lookup enable 1 comes last,
under keys in every cycle. The rows and the results of the bench's eleven keys
were computed with the reference model and are typed into the bench. The low
32 bits of every key are random, since they change no result of this table.

The monitor samples at the falling edge of ``clk`` and checks every cycle:

* ``key_ready`` is low exactly in the cycle after an edge that samples a
  write (target codes 0 to 8) or ``rst_n`` low, and high in every other
  cycle. Two writes with target codes 9 and 15 take no slot and change
  nothing. Their rows would give a parity error had they reached S1B or RES.
* A key accepted at edge a gives its result and error report in cycle a+10,
  with its tag. Keys accepted before the slot of the ROOT write, or after a
  reset, give hit 0 with no report. The others give the model's result, and
  keys that read a bad row give ``err_target`` and ``err_row``. In every other
  cycle ``res_valid`` and ``err_valid`` are low.
* Readbacks of BM, S1B, ROOT and S1A pulse ``rb_done`` once within 16 cycles
  of their slot, and ``rb_data`` then matches the row for the ``rb_word`` of
  the edge before. A readback issued while keys are offered in every cycle
  waits for a gap, and one with ``upd_sel`` low never completes.

In mid-traffic, keys that read a bad row are accepted in every cycle, so that
a lookup with an error report is in every pipeline stage, and a readback
waits. ``rst_n`` is then held low for two edges (three with ``+seed=2``,
which also offers keys in random cycles during the reset). The result
registered at the first edge that samples ``rst_n`` low still comes out, the
ten lookups behind it give neither ``res_valid`` nor ``err_valid``, and the
pending readback never completes. The key offered in the first cycle after
the reset is accepted and answered with hit 0 and no report, because
``root`` was cleared. A ROOT readback then returns 0, and after a new ROOT
write the same keys report their errors again, since the tables survive.

Each run ends with counts of what it saw and fails if the reset cut fewer than
ten lookups with errors or the first key after it was not taken. A run takes
about 0.1 s in Verilator and about half a second in the four-state simulator.
The bench catches the mutant that keeps the slice's ``err_valid`` out of
reset, which raises ``err_valid`` in the cycle after ``rst_n`` is sampled low,
and with it every mutant of the slice's draw was caught (30 of 30, and 20 of
20 in control logic). To run it by hand, build the slice's files from
``designs/lpm_slice.json`` with ``SRAM_MODEL`` and the clock gate model as
above, with ``--top-module lpm_slice_tb``.
