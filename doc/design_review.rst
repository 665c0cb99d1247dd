Emblica-LPM design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults below, each with its failing case. Every fix is in the
specification (Emblica-LPM plan and Emblica-LPM interface). The last column
names the test or run and its result; runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Keys reach slice 3 in every cycle and software reads back one S2 row of
       slice 3. The readback took an acceptance slot, so one lookup was lost
       with no table write, and ``lost_slots`` credited it and hid the loss.
     - high
     - A readback never drops ``key_ready``. It uses the first cycle with no
       key offered to its slice and waits while keys come in every cycle.
       ``lost_slots`` credits table writes only.
     - workload (readbacks in the gaps, ``lost_slots`` = 0) and update_load
       (the readback waits): both pass
   * - R2
     - With one 4-way bucket per key, 256 random keys (a quarter of 1,024)
       overflow a bucket with about 60% probability, and five S3 keys built
       to one index fail at any load.
     - high
     - SRAM a and SRAM b are indexed by different hashes, the builder moves
       entries between a key's two rows, reaches 80% for random keys and
       refuses a key it cannot place.
     - stage_load passes; the model reaches 87 to 92% of every stage with
       four ways
   * - R3
     - With ::/0 to D and 2000::/4 to B, adding 1000::/4 to C rewrites the
       root bitmap row and a result word. Between the two writes 2001:db8::1
       returns C or D instead of B, and nothing points to the root.
     - high
     - A ``root`` register in each slice, written in one slot. A new root
       trie is built in spare rows and switched in.
     - root_swap passes
   * - R4
     - A key in the first cycle after ``rst_n`` reads unwritten SRAMs. In
       four-state simulation the result, the parity flag and ``irq`` are X,
       and in silicon random rows give false hits. A scan test leaves the
       SRAMs the same way.
     - high
     - Lookup enable in ``root``, cleared by ``rst_n``. While it is 0 keys
       are accepted, no SRAM is read, results have hit 0 and no parity error
       is reported.
     - reset_core and the four-state reset simulation (RTL and synthesized
       netlists) pass
   * - R5
     - A north-row result travels at least 160 um to the south edge, and the
       469 ps output budget also carries the launching register's latency. An
       estimate at SS came to 483 ps.
     - medium
     - Result registers in the south strip next to the pins (latency 11 of
       13), the key budget derived again for 175 um with the capture
       latency, and insertion delay checked by the skew script.
     - whole sign-off runs of the routed top: every port budget met in both
       revisions; flat timing misses ``key4_ready`` by 4.4 ps in the narrow
       revision (listed)
   * - R6
     - A bitmap fill while keys arrive in every cycle had one slot for 256
       row writes, so writes and lookups contended for the SRAM port.
     - medium
     - A fill is 256 ordinary row writes, each with its own slot, and
       ``lost_slots`` credits each one.
     - update_load (fill under full load, ``lost_slots`` = 0) passes
   * - R7
     - The 1,242 SRAM inputs of a slice need 63 ps from the clock at FF and
       are driven straight from registers. Padding each pin would cost 2,300
       to 3,500 cells in the 8 um channels.
     - medium
     - Hold delay once per bus bit ahead of the fan-out, with about 600 hold
       cells in the slice's budget.
     - FF hold on the routed slice: +9.3 ps (base), +7.3 ps (narrow) in the
       slice's sign-off. Hold repair used over 2,000 buffers, not 600, mostly
       on flip-flop inputs behind the skew between gated and free clock
       branches
   * - R8
     - The top's ``clk`` flip-flops (768 counter bits, 277 bus stage bits and
       the result registers, about 1,400) exceed 1,000 in one chain.
     - medium
     - Two ``clk`` chains and one ``aclk`` chain at the top, 19 scan ports
       in all.
     - scan shift simulation: the slice's chains (1,012 and 1,013) pass, and
       all 19 top chains shift; the top has about 2,360 ``clk`` flip-flops,
       so its two ``clk`` chains hold 1,182 and 1,183, over the plan's 1,000
       (listed)
   * - R9
     - With 1 um macro halos a narrow slice of 189 x 100 um leaves about
       5,100 um2 for 3,300 um2 of cells (64%), above 56%.
     - medium
     - Slices of 195 x 105 um (49.4%) and 189 x 105 um in the narrow revision
       (54.6%), a flatter 150 x 30 um keep-out and a 40 um strip, so the top
       is about 826 x 272 um.
     - utilisation script on both routed slices: 29.7% and 33.8%, under the
       56% bound; the slice came to a third of its planned size, so the 50%
       target is missed (listed)


Second review of the plan
-------------------------

A second reading of the plan against the requirements gave the cases below.
Each was turned into a directed run of the top-level testbench, which was run
on the design as it stood; where it failed, the design was fixed at the cause
and the specification says what now holds.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R10
     - A fill takes at least 256 ``clk`` cycles, and only the next command
       waits for it. Software that loads the next entry into ``WDATA`` (or an
       ``aresetn``) during the fill would give the remaining rows of every
       slice another entry, with good parity.
     - high
     - None needed: the engine copies ``WDATA``, target and row when it takes
       a command and holds them until the next one, and ``aresetn`` does not
       reach that copy. The specification now says that every row of a fill
       gets the data of its acceptance.
     - fill_staging passes, as it did on the design before the fixes of R12 and R13
   * - R11
     - ``root`` is used at two depths: lookup enable before the S1 read and
       the root row in cycle 7. If both changed at one point, lookups next to
       a ROOT write under traffic could see the new enable with the old root
       (a short route with hit 1) or the reverse.
     - high
     - None needed: each lookup samples the enable when it is accepted and
       carries it, and the row and base change when the write's slot reaches
       cycle 7, so every lookup sees enable, row and base as they stood at its
       acceptance edge.
     - enable_traffic passes, as it did on the design before the fixes of R12 and R13
   * - R12
     - With ``rst_n`` falling just after an ``aclk`` edge, the core saw it one
       ``clk`` cycle before the AXI slave. A ``CMD`` write accepted at the
       next ``aclk`` edge was dropped by the engine in reset while software
       got OKAY, and a one-cycle pulse was never seen by the slave.
     - high
     - The core's reset is a ``clk`` register loaded from the slave's
       ``aclk`` sample of ``rst_n``, so the readies are low before it acts,
       it lasts whole ``aclk`` cycles, and the readies rise one ``aclk``
       cycle after it ends. A command accepted before it is taken by the
       core and then stands as a command in progress.
     - reset_transfer fails on the design before the fix (handshakes at edges where the core reset acts) and passes after it; the four-state reset simulation passes
   * - R13
     - Keys reach slice 3 in every cycle, which the requirements allow. A
       readback from slice 3 waits for an empty slot, and the engine held
       every later table write behind it, so all eight slices kept an old
       route for as long as the traffic lasted.
     - high
     - The slice keeps a waiting readback's target and row in registers of
       its own, and the engine runs writes and readbacks as two sequences
       with ``STATUS`` bits of their own. A write takes its slot while the
       readback waits, and the readback returns the row as its own slot
       reads it.
     - readback_wait fails on the design before the fix (the write is refused while the readback waits) and passes after it; the slice bench runs writes past waiting readbacks
