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
* Readbacks are compared with the shadow row as it stands at the readback's
  slot. Where no write runs while a readback waits, that is the row as the
  command starts. ``STATUS`` is checked bit by bit: bit 2 from a write or fill
  until it completes, bit 3 from a readback until it completes, and bit 1 only
  cleared by a readback. Writes and fills are also held to the command time
  bounds of the interface specification (B response, first slot, next slot
  and completion), and a readback whose gap the bench gives to a busy slice is
  held to 48 cycles from that gap.
* Results with a parity error build an expected error log (first error,
  count, sticky bits), which is compared with ``ERR_FIRST``, ``ERR_COUNT``,
  ``ERR_SLICE``, ``IRQ_STATUS`` and ``irq`` once the reports have settled.
* Counter snapshots are taken under traffic. The bench keeps the counts of
  every recent edge and requires the snapshot to match one edge between the
  write's acceptance and its B response. Since release 1.1 a write with
  ``CNT_SELECT`` bit 8 set also restarts that slice's counters, and the
  existing tests set the bit at random. The bench then subtracts the
  snapshot from its counts at the edge that the snapshot matched and from
  every later edge, so the result registered at that edge counts after the
  restart. Where several edges match, there was no result between them, and
  each gives the same counts. The bench also keeps the results of each slice
  since ``rst_n`` and the sum of its clearing snapshots, and every snapshot
  plus that sum must equal the results at the ports at one edge of its
  window.
* Keys of a case file also carry the model's results. Before the first slot
  of the case the reference must give the model's result before the writes,
  after the last slot the result after them, and in between either one.

Random keys are drawn from the active case's keys, from those keys with one
bit or one byte changed, and as near misses: a key whose S1 or S2 tag differs
from a stored entry in one bit while its row in one half stays the same, so
that every tag bit of the verify compare is tried.

The clock and AXI sides follow the specification's sampling rules. Inputs are
driven a quarter period after a rising edge and outputs are sampled at the
falling edge of ``clk``. The bench keeps its own copy of the core reset as
the specification times it: ``rst_n`` sampled at ``aclk`` edges and two
``clk`` registers behind that sample, so that ``key_ready``, the dropped
lookups and the cleared records are judged against r0 = A0+2 and r1 = A1+2.
The AXI readies must be low in the ``aclk`` cycles that start at A0 to A1, and
a handshake at an ``aclk`` edge at which the core reset acts fails the run.
The AXI side is sampled at the ``clk`` falling edge that precedes each
``aclk`` rising edge, where a procedural monitor checks the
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

Every run starts with both resets and reads ``ID`` and ``CONFIG``. All tests
except ``axi_protocol``, ``root_swap`` and ``stage_load`` then load the
``base`` case (a zero fill of the eight SRAM targets, the rows, then ``root``
with lookup enable 1), look up its keys before, and look up every key in every
slice after.

The sign-off allows twelve runs, so two runs carry a second test, named by
``+then=NAME``. The first test runs exactly as it does alone. If it passes,
the bench drains the keys, applies both resets together as at power-up,
reseeds its random choices from ``+seed`` and runs the second test, and the
run passes only if both pass. The tables survive the resets, so the second
test starts with lookups disabled and loads ``base`` again. ``counter_clear``
follows ``readback_wait``, and ``readback_select`` follows ``axi_protocol``.
Each test also runs alone with ``+test=NAME``.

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
     - Two rounds, with ``rst_n`` low for 2 or 3 cycles and then for 4 or 5.
       Each holds ``rst_n`` low in mid-traffic while a readback waits and
       every slice has keys in flight that read a row with a parity error:
       ready low during the reset and high in the first cycle after it, the
       key offered then accepted with hit 0 and no report (R4), an AXI read
       held over the reset and accepted in the first ``aclk`` cycle after it,
       the ``clk`` records cleared (the error log empty) and the ``aclk``
       registers kept. Then a
       fill cut by ``rst_n``, with the row in doubt read back and the rest of
       the table checked. Then four RES words are each written and ``rst_n``
       follows as soon as ``STATUS`` shows the write complete. A completed
       write is no longer in progress, so every word must read back new.
       Last, six RES words are written with ``rst_n`` falling 2 to 5 cycles
       after the slot while ``STATUS`` is polled. A read taken at A0 or earlier
       that shows the write complete makes the word certain, and otherwise it
       may read back old or new.
   * - ``+test=reset_axi``
     - Two rounds, with ``aresetn`` low for 2 and then 3 ``aclk`` edges, each
       while a fill taken before it runs
       on, traffic continues and a B response is owed: the owed response is
       dropped, ``irq`` falls, the ``aclk`` registers clear, a read held over
       the reset is accepted in the first cycle after it, and the fill, the
       counters and the error log are untouched. A second ``aresetn`` leaves
       ``STATUS`` and ``RDATA`` of a finished readback as they were. Then 40
       ``aresetn`` pulses sampled at one ``aclk`` edge, each followed in the
       first cycle that accepts again by a row write, fill or readback
       ``CMD``, a plain or clearing ``CNT_SELECT`` write, or an ``ERR_FIRST``
       or ``ERR_SLICE`` clear, with both parities of the writes answered OKAY
       to that register and to all four such registers since the last
       ``aresetn``. Checks: ``STATUS`` busy in every ``aclk`` cycle up to the
       last slot (0x9 while the readback waits), a second ``CMD`` refused,
       the slot, completion and done bit, the snapshot taken between
       acceptance and B, and the error log cleared when read at the B
       handshake.
   * - ``+test=axi_protocol``
     - Every register's reset value, read-only and unmapped addresses,
       ignored address bits 1:0, strobes, AW before or after W, back-pressure
       on B and R, a read and a write of one register in the same cycle, every
       refused command (none sets an interrupt), a second readback refused
       and a write taken while a readback waits, ``root`` writes and
       readbacks of every slice with other staging data, a fill, and counter
       snapshots.
   * - ``+test=fill_staging``
     - A fill of S1A whose ``WDATA`` is rewritten with a row of bad parity as
       soon as the ``CMD`` has its B response, and a fill of S1B cut by
       ``aresetn`` (which clears ``WDATA``) and then given other staging data.
       Each fill row holds an S1 entry with tag 0, so that the keys
       {24'h0, r, ...} read row r of both halves. After each fill every such
       key is looked up in every slice and rows are read back from each slice.
       All must show the data staged when the fill was accepted.
   * - ``+test=enable_traffic``
     - A root trie of 32 runs is built in spare rows. Six times, a core reset
       under keys in every cycle in every slice clears ``root``, and a ROOT
       write with lookup enable and the new row and base follows 12 to 27
       cycles later. Then lookup is disabled and enabled again, and the root
       is swapped ten times between the old and the new trie. The bench first
       checks that the two roots give different results for most keys, so a
       lookup that sees the new enable with row 0 and base 0, or the old root
       after the slot, fails.
   * - ``+test=reset_transfer``
     - Eight core resets of 1 to 3 ``aclk`` edges in mid-traffic, with
       ``rst_n`` falling just after an ``aclk`` edge and just after the
       ``clk`` edge between two. AR is offered in every ``aclk`` cycle, and in
       turn AW and W as well, a readback ``CMD`` accepted at A0, a write
       ``CMD`` accepted at A0, and a readback ``CMD`` first offered at r0.
       Checks: no handshake while the reset acts, the first AR (and AW) after
       it at r1+2, a ``CMD`` taken at A0 answered OKAY and dropped (``STATUS``
       and ``RDATA`` 0, no done bit, the written row either way), and the
       ``CMD`` offered at r0 accepted at r1+2 and completed. Last, a
       ``rst_n`` pulse of one ``clk`` cycle that no ``aclk`` edge samples,
       during a fill and streamed transfers, must change nothing. Then a row
       write, a readback and a fill ``CMD`` are each accepted at A0 of a core
       reset sampled at one ``aclk`` edge (a row write with two edges first),
       with a ``STATUS`` read offered from A0 on: the read must be accepted at
       r1+2 and give 0, and ``STATUS``, ``RDATA`` and the done bit stay 0
       after it.
   * - ``+test=readback_wait``
     - One slice has keys in every cycle while a readback of an S1A row waits
       on it (``STATUS`` 0x9). A second readback is refused. Two writes of
       that row take their slots in every slice and complete with bit 3 still
       set, and every slice looks up the new entry. A fill follows, during
       which the busy slice has no key in the write slots, and a readback, a
       write and a fill are refused. The readback must still wait. In the gap
       that the bench then gives, it returns the row of the second write
       within 48 cycles. Then a readback and a write are refused during a
       fill that leaves ``STATUS`` bit 1 set. Then every SRAM target is read
       back from every slice in one gap between keys that read another row of
       that target with other content, so that a row captured a cycle early or
       late shows. Last, in every slice and for every target, a readback
       waits while its row is written, and its gap comes in the cycle right
       after the write's slot, so it must return the row just written.
   * - ``+then=counter_clear``
       (after ``readback_wait``)
     - Release 1.1. With keys in every cycle in every slice, each slice gets
       a clearing snapshot, a plain one and a second clearing one, and
       ``CNT_SELECT`` must read 0. Clearing snapshots follow while a fill of
       ``RES`` and the rewrite of its rows take slots. A clearing write
       accepted at A0 of ``rst_n`` is answered, and its snapshot reads 0
       after the reset. One offered while the core reset acts is accepted
       at r1+2, and one offered while ``aresetn`` acts in the first
       ``aclk`` cycle after it. Twice a clearing write loses its B response
       to ``aresetn``, and the snapshot registers must then show either the
       old snapshot or the counts of one edge, with the restart made. The test
       fails unless every slice had a clearing snapshot at an edge with a
       result and one came during a table write. Last, a plain snapshot of
       each slice checks the sum of all clearing snapshots since ``rst_n``.
   * - ``+then=readback_select``
       (after ``axi_protocol``)
     - Every slice has keys in every cycle. Ten times for each slice, a
       readback of another slice completes in a gap given to that slice,
       and then the slice's own readback of a row with other content is
       sent. The slice gets one gap 0 to 9 cycles after the ``CMD`` write
       starts and a second one 30 cycles later, so the first gap comes
       before, while or after the command reaches the slice. A slice must
       ignore a readback addressed to another slice, and one that kept the
       earlier readback would use the first gap for it and return the other
       row.

``+seed=N`` sets the bench's random choices (default 1), and ``+period_ns``
sets the ``clk`` period (default 0.909), with ``aclk`` at twice that. A
watchdog ends a run after 600,000 cycles.


What is not checked
-------------------

* A ``CMD`` write whose B response ``aresetn`` drops. Its outcome is left
  open by the specification, and the bench avoids it.
* The edge of a counter snapshot, which the ports do not show. The bench
  finds it from the value, which names one edge only where the slice
  registers a result at every edge of the window. For a clearing write whose
  B response ``aresetn`` drops, the specification gives no window, and the
  bench takes the 16-cycle bound of the B response.
* ``IRQ_STATUS`` across ``aresetn``, where the specification allows events to
  be lost. It is checked only for events after the reset.
* The exact edge at which an error report, an ``IRQ_STATUS`` bit or a
  completion lands. The bench waits for the bounds of the specification and
  checks the state after them. A readback is held only to the poll limit
  unless the bench gives its gap, because its slot is not seen at the ports.
* After a fill cut by ``rst_n``, every row whose slot came in the 12 edges
  before the reset, and the next row of the fill, may hold either content.
  The bench reads those rows back and accepts either, without checking that
  they form one boundary.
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

The twelve runs took about 24 s together in Verilator in the sign-off's bench
check, after a build of about a minute, and every run also passes in the
four-state simulator. Concurrent assertions were checked in the four-state
runs and in a Verilator build with assertions on. With these twelve runs on
the present RTL, the sign-off's coverage check found every line and branch
reached (598 lines and 251 branches at the top, 224 and 95 in the slice). All
30 mutants of the top's draw were caught, and all 20 of its control draw. The
first draw on this RTL left two survivors: a readback row captured two cycles
early, and a write reported complete before it reached its row. The last
parts of readback_wait and reset_core were added for them and catch both. The
slice's draw was caught in full as well (30 of 30, and 20 of 20 in control
logic), with the slice bench below counted in it.

On the release 1.1 copy of the RTL, the twelve runs, with ``counter_clear``
and ``readback_select`` as second tests, took about 23 s together in the
sign-off's bench check. Coverage stayed at every line and branch (615 lines
and 253 branches), and the top's draw was caught in full (30 of 30, and 20 of
20 in control logic). Run on the release 1.0 RTL, ``counter_clear`` fails at
``ID`` and at the first plain snapshot after a clearing one.

The draw with seed 2 left two survivors in the slice's table port:

* The readback select of slice 2 held at 1, so that the slice also takes
  readbacks addressed to other slices. ``readback_select`` was added for it,
  and the slice then returns the other slice's row in its own readback.
* The readback phase counter of slice 7 running on from 10 to 15 before it
  returns to 0. It still survives (19 of 20 control mutants caught), and the
  equivalence proof does not finish within its time limit.

We found no sequence at the ports that shows the second one. The
specification ends a readback's work in the slice with the capture at the
target's stage, RES being the last, and the ``rb_done`` pulse in the next
cycle. If the counter follows the slot through the stages, as its wrap at 10
suggests, the extra states come after that. A later readback of the same slice
cannot reach it within them, because the top copies the row one ``rb_data``
word per edge and sends a readback only when none is waiting or being copied,
and software must see ``STATUS`` bit 3 clear before it writes the next
``CMD``. Writes do not wait for a readback. Trials that we did not keep, with
write slots 1 to 25 cycles after a readback's slot in every slice and with
pairs of readbacks sent as soon as ``STATUS`` allowed, did not catch it.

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
  waits for a gap, and one with ``upd_sel`` low never completes. A slot that
  carries a write is never a readback's slot, even with ``key_valid`` low.

Two readbacks are then held while keys come in every cycle except the write
slots, so that each write's slot has ``key_valid`` low. Writes to S1A row
0x94 and RES word 0xFF pass a readback of BM row 0x10, which must return its
own row, and a write of S1A row 0x94 passes a readback of that row, which must
return the written row once a gap comes.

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
reset, which raises ``err_valid`` in the cycle after ``rst_n`` is sampled low. To run it by hand, build the slice's files from
``designs/lpm_slice.json`` with ``SRAM_MODEL`` and the clock gate model as
above, with ``--top-module lpm_slice_tb``.
