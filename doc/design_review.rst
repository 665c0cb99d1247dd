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


Review of the routed design and the revised plan
------------------------------------------------

The first routed design of the frozen RTL was read against its targets (F1 to
F6), and the revised plan was then reviewed against the requirements by a
reviewer who had no part in it (R14 to R17). Each case was checked, and the
plan's revision at RTL freeze carries each fix. Each row names the run or
check that covers it, with its figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The routed slice holds 1,628 um2 of cells in a 195 x 105 um outline,
       29.7% by the floorplan check as it stood (24.6% with the halo union
       of R14), against 50% at RTL freeze. The slice's size sets the top's
       outline.
     - high
     - A second slice floorplan. The north band goes, the SRAMs stand
       against the north core edge, and the pair channels are sized from
       the pin escapes, at the die-area goal of 17,300 um2.
     - three trials at global route and the slice of record: 188.35 x 91.8
       um (17,291 um2), 1,667 um2 of cells in 3,338 um2, 49.9%, slice
       sign-off SIGNOFF PASS (``runs/slice_floorplan.rst``)
   * - F2
     - The slice's gated and free clock branches differ by about 70 ps. Hold
       repair put about 2,650 buffers on flip-flop D and SI pins, a quarter
       of the slice's cells, against about 600 planned, and the skew is
       30.7 ps against 25 ps.
     - high
     - The slice's tree balances the branches through the clock gates to
       within 25 ps, so hold repair is left mostly with the SRAM inputs.
     - the slice of record: skew 72.6 to 12.4 ps at SS in the tree builder,
       sign-off clock skew 30.7 to 23.0 ps; hold buffers 2,248 to 2,480 and
       cell area 1,628 to 1,667 um2, because at FF the tree still spreads by
       about 52 ps and scan links and input ports take most of the buffers.
       The skew is met; the hold-buffer cut is not (``runs/slice_floorplan.rst``)
   * - F3
     - The top's insertion delay at the slice clock pins and port registers
       is evened out after routing by clock-buffer flavour swaps, which stop
       where a leaf has no faster flavour. In the narrow top a leaf of 59
       loads left 35 clock pins over 60 ps of slew at TT, the worst at
       62.8 ps.
     - high
     - A designed distribution from the ``clk`` pin to the eight slice clock
       pins with matched length and stages, the slices' insertion delay
       taken as the pins' latency, and leaf loads bounded so that no clock
       pin exceeds 60 ps at TT. The routed-database ECO only trims what
       remains.
     - six routed builds of a designed trunk missed the spread by
       construction (best 64.1 ps before the trim); the layouts of record use
       the tree builder's tree with leaves of at most 16 sinks, whose
       clock-pin slew passes at TT in both revisions, and the ECO trims the
       spread from 61.8 and 47.8 ps to 39.2 and 31.0 ps at SS. The designed
       distribution is open (``runs/top_clock.rst``)
   * - F4
     - The top's two ``clk`` chains hold 1,182 and 1,183 flip-flops, more
       than any slice chain (1,013), so the top sets the shift length.
     - medium
     - Lockup latches where a chain changes clock, so the top's about 2,760
       flip-flops fill its three scan ports with chains of about 920. The
       floorplan check holds the top's chains to the slice's longest chain.
     - routed tops of both revisions: chains of 920, 920 and 919 flip-flops
       with one DLLx1 latch on chain 18; scan shift through all 19 chains
       passes, and the floorplan check passes against 1,013
   * - F5
     - An integrator places and times the top as a block, the way the top
       uses the slice, but the hand-off has no LEF or Liberty of the top, and
       the top's SDC sources a script of the sign-off installation.
     - medium
     - A LEF abstract and Liberty models at the three corners for the top
       of each revision, and plain SDC written from the constraints.
     - the hand-off target reading each view back (``runs/handoff.rst``)
   * - F6
     - In func mode the top's scan ports carry multicycles of 11 (``clk``)
       and 6 (``aclk``) cycles with a reason but no proof or testbench
       assertion behind it.
     - low
     - The constraint names its proof (``scan_en`` held at 0 by case
       analysis in func mode, so the scan data pins are not used) or a
       testbench assertion checks it.
     - the ``scan_in`` multicycles name their proof (``scan_en`` held at 0,
       the SDFH ignores SI then, and the equivalence check holds ``scan_en``
       at 0); every top ``scan_out`` leaves through an AND with ``scan_en``,
       so its multicycles are gone; the top sign-off's exception and
       equivalence checks pass
   * - R14
     - The outline was sized as the SRAMs with their halos (13,801 um2)
       plus twice 1,628 um2, taking the die as the core and each halo once.
       The check subtracted every halo box on its own, counting abutted
       backs twice, over a core one row inside the die. A die of the
       formula's size would read far above 50%.
     - high
     - One definition in the plan and the check: cell area without fill or
       taps over the core less the union of the SRAM boxes grown by their
       halos and clipped to the core. The ring between die and core is
       added to the outline, and the die-area goal is 17,300 um2.
     - floorplan check cases in ``tests/cases/floorplan``: abutted backs
       pass at 34.6% where the old count read 85.3%, and cells over the
       bound fail at 52.7%. On the routed slices of slice sign-off 3 the
       check reads 24.6% (base) and 27.7% (narrow), where it read 29.7%
       and 33.8%. The new slice: 49.9%
   * - R15
     - At 176 x 97 um with 5 um channels, a south band of 176 x 11 um
       holding the key pipeline, hashes, compare, trie stage and write data
       is 84% dense with all 1,628 um2 of cells, and cells spread into the
       channels end up to 86 um from the read-data pins.
     - high
     - The room goes beside the read-data pins, with each stage's compare
       and select in the lower part of its pair channel. The second trial
       takes channels of about 7 um with a band of about 6 um.
     - three trials at global route (A, C and B), trial B taken on
       (``runs/slice_floorplan.rst``)
   * - R16
     - The outline is sized on a cell area that includes about 2,050 hold
       buffers (about 164 um2) that the balanced slice tree of F2 removes.
     - medium
     - The outline stays as fixed from the RTL-freeze figure. Utilisation
       may fall below 50% after area recovery, and no cell is added to
       raise it. The definition and the stage at which it is measured are
       stated once.
     - the slice of record: 1,667 um2 with the balanced tree, 49.9% of the
       outline fixed at the goal's edge (``runs/slice_floorplan.rst``)
   * - R17
     - With 160.48 um of SRAMs and halos and five channels of about 5 um,
       a narrow slice 3.6 um narrower cuts every channel 14% below its
       derived width.
     - medium
     - The narrow revision uses the base slice unchanged and takes its 3%
       from the top's column channels (at least about 6 um) and edge
       margins.
     - the narrow top on the base slice: channels of 6.48 um by the
       floorplan check, and the pin comparison of the two revisions


Floorplan review at RTL freeze
------------------------------

The second slice floorplan and the new top floorplan and clock distribution
(the plan's Floorplan, Outline at 50% utilisation, The narrow revision and
Clocking) were given to one reviewer who had no part in them, with only the
requirements and the plan. Each finding was checked, and the plan carries the
fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - The outline was sized on 1,628 um2 of cells, but the trials of the
       same floorplan held 1,736 to 1,803 um2 at global route (taps
       included), 53% to 55% of the free area, and hold buffers come on top
       after global route. At 50% with 1,736 um2 the die would be 17,424
       um2, over the 17,300 um2 goal.
     - high
     - Trial B was taken to GDS before the outline was fixed: 1,639 um2 of
       routed cells without taps (50.3%). The east channel grew to 8.3 um
       (die 17,291 um2, at the goal's edge) and the hold margin went from
       10 to 6 ps.
     - floorplan check on the routed slice of record: 1,667 um2 in 3,338
       um2, 49.9% (``runs/slice_floorplan.rst``)
   * - R19
     - A table write puts different data on the facing pins of a pair (bits
       127:0 on SRAM a, 255:128 on SRAM b), so 256 write-data nets, not 128,
       reach each pair channel; with about 20 address nets that is twice the
       135 M5 tracks of a 7 um channel.
     - medium
     - The plan counts 256 nets and routes the write data up over the SRAM
       bodies on M5 (348 tracks each), turning into the channel beside the
       pins; the channel's width is set by the compare cells next to the
       read data.
     - detailed routing of trial B and of the slice of record with no
       violation, and the slice sign-off's routing check
   * - R20
     - The first trunk fed both rows from one column buffer in the strip, so
       the north row's pin buffers had about 104 um of M7 more than the
       south row's, and the spread budget (45.45 ps less the slices' own
       skew) has no room for a row offset.
     - medium
     - One H-tree for each row along its own channel, with the root in the
       middle column channel halfway between the row roots. The first version
       measured 15.7 ps between the rows at SS; the per-row trunk still left
       the south row 24 to 32 ps late from the strip's wires, and the
       designed trunk is not in the layouts of record (open, with its figure).
     - six routed builds of the trunk (``runs/top_clock.rst``)
   * - R21
     - The width and height formulas counted the core inset twice (796.86
       and 247.32 um for the stated 796 and 246.24 um).
     - low
     - One inset on each axis in the formulas.
     - the plan's table against the floorplan check's die figure
   * - R22
     - Trial B was reported with no overflow while the text spoke of tracks
       over capacity at the readback pins.
     - low
     - The plan gives both figures: no overflow, and 22 gcell edges one or
       two tracks over the router's derated capacity with free tracks left.
     - ``runs/slice_floorplan.rst``
   * - R23
     - M7 runs north-south, so no east-west wire crosses the keep-out on M7;
       the bus and the columns' return words (about 500 wires) have only M6
       over it.
     - low
     - The plan counts the crossing on M6 over the keep-out and M2, M4 and
       M6 above it, about twice what is needed.
     - global and detailed routing of both tops with no overflow, and the
       floorplan check's keep-out wire test
   * - R24
     - In the narrow revision ``clk`` and ``rst_n`` (x = 400 um) lie under
       column 2, outside the span that the pin rule cites; the plan gave two
       different top cell counts.
     - low
     - The pin table states where ``clk`` and ``rst_n`` lie in each
       revision, and the plan uses the synthesis count (8,973).
     - the pin comparison of the two revisions


Release review of release 1.0
-----------------------------

The landed release 1.0 and a clean ``make signoff`` of it were read against
their targets. No fault of function or sign-off was found, and the findings
below are weaknesses that later releases carry.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - F7
     - Hold buffers are about a fifth of each level's cells: 2,480 of 11,034
       in the slice, 4,786 (base) and 5,277 (narrow) in the top. The slice
       tree is balanced at SS but its registers lie 52 ps apart at FF, and
       the chains are not reordered after the tree.
     - medium
     - Open, for a later release: a tree whose branches track across
       corners, scan reorder after the tree, and port hold budgets from the
       top's earliest launch.
     - hold-buffer count, skew at SS and FF, sign-off hold (not run for this)
   * - F8
     - The slice's reported worst setup path at SS is a scan path (+26.0 ps,
       ``scan_in[1]`` through three hold buffers to an SI pin), not the worst
       functional one (+34.1 ps).
     - low
     - Open, with F7.
     - the sign-off setup report of the slice
   * - F9
     - ``equiv-placed-slice`` passed a variable named after the equivalence
       tool.
     - low
     - The Makefile passes ``EQUIV_NETLIST_lpm_slice``, a neutral name, and
       the tool's variable stays in ``tools/``.
     - ``grep`` of the Makefile for the tool's name: none
   * - F10
     - The README named release 1.0 only by its tag, which a clone of the
       branch need not carry.
     - low
     - Each release section of the README names its release commit, in the
       commit after it.
     - the README's release sections


Review of ECO 1 (release 1.1)
-----------------------------

The specification of the clearing snapshot (Emblica-LPM interface, Clearing
snapshot) and the plan of the ECO (Emblica-LPM plan, ECO 1) were given to one
reviewer who had no part in them, with only the requirements, the interface
and the change request. Each finding was checked against the design, and the
specification, the plan or the testbench carries the fix. E9 came up while
the reference model of the counters was written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The sign-off of the ECO reads the resynthesized patched RTL, so a
       reset input left on another slice's reset by the script would pass the
       bench on RTL while the routed netlist clears a bit of the wrong
       slice.
     - high
     - No change: sign-off's equivalence check proves the final routed
       netlist of each revision against the resynthesized patched RTL
       register by register, and the bench runs on that netlist too. The
       plan says so.
     - sign-off equiv and gatesim of ``lpm_top_eco1-base`` and
       ``lpm_top_eco1-narrow``
   * - E2
     - ``rst_q`` also clears the pick, the snapshot and their control. Moved
       onto a slice's reset, a snapshot bit would clear at the edge at which
       it loads.
     - medium
     - The script sorts each reset input by the flip-flops that it reaches:
       only inputs that reach the counters of one slice alone move, and a
       mixed cone stops the script.
     - the ECO log (272 reset inputs, each of one slice) and sign-off equiv
   * - E3
     - ``aresetn`` alone returns the toggle to 0 after an odd number of
       writes, which the core could take for a new clearing write.
     - medium
     - No change to the design: since release 1.0 the core drops a toggle
       change made by ``aresetn`` while ``aclk_up`` is low. The
       specification now says that ``aresetn`` alone never takes a snapshot
       or restarts a counter.
     - counter_clear (writes around ``aresetn``) and reset_axi
   * - E4
     - The nearest leaf may be behind a clock gate, and the trim may be
       blocked by the marks that keep start cells untouched.
     - medium
     - A new flip-flop takes only a leaf that buffers alone connect to the
       clock port, and the marks are lifted before the trim, which swaps
       flavours and moves nothing.
     - the ECO log, sign-off clock slew, the own clock skew check
   * - E5
     - A release 1.0 driver that writes ones into bit 8, or a master that
       copies a byte store to every lane, now clears.
     - medium
     - No design change: bit 8 is taken whatever the strobes, as the slice
       bits are. The specification says so, and that drivers of release 1.1
       write bit 8 explicitly.
     - counter_clear and the release 1.0 snapshot checks with random upper
       bits, whose bookkeeping follows the clear
   * - E6
     - "Add up to exactly" fails once a counter wraps between clears, after
       about 71 hours at one result each cycle.
     - low
     - The sum rule holds modulo 2^48, and the specification gives the wrap
       time.
     - the model's wrap test
   * - E7
     - An inserted SDFH flip-flop shifts its chain by one and flips the
       polarity of what follows.
     - low
     - Each new flip-flop joins between two flip-flops of its clock, the
       chain map records the new order and polarity, and the scan shift
       simulation reads that map.
     - scan shift simulation of the ECO'd top, both revisions
   * - E8
     - After a clearing write whose B response ``aresetn`` drops, software
       cannot tell whether it was taken.
     - low
     - The specification states the limit: such an interval is counted as
       lost.
     - counter_clear (either outcome accepted, then the sums)
   * - E9
     - A write accepted just before ``rst_n`` can have its snapshot edge
       while the core reset acts, which the specification did not cover.
     - low
     - The specification says that such a write takes nothing, since the
       reset clears the counters and the snapshot.
     - counter_clear (a clearing write at the first edge of ``rst_n``)


Release review of release 1.1
-----------------------------

The landed release 1.1 and its clean ``make signoff`` were read against their
targets. F11 to F14 are its findings. F11 is fixed in release 1.2, and the
others are recorded.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - F11
     - The routed-database repair and ECO 1 loaded their database without
       the flow's list of cells not to use, so the final netlists held
       ``xp`` gates and resized scan flip-flops.
     - medium
     - Release 1.2: every stage that sizes or inserts cells applies the list
       after loading its database (the floorplan's repair, the routed
       repair at both levels, the top's routed-database ECO, which also
       refuses a listed master for each flavour swap). The check allows a
       listed cell only where the scan swap's record or the synthesized
       netlist places that master on that instance by name.
     - ``make dont-use-final`` on every final netlist (in ``make signoff``)
       and ``dont-use-placed-slice`` in CI; seen to fail on the release 1.1
       netlists
   * - F12
     - ECO 1 added 191 cells in the base top against its ceiling of 180:
       setup repeaters bought at the edit's placement on estimated wires.
     - low
     - No fix for release 1.1, whose record keeps it. A later ECO repairs
       setup on routed parasitics.
     - release 1.1's record (``runs/eco1.rst``)
   * - F13
     - The seed-2 mutant in the slice's table port (the readback phase
       running on from 10 to 15) survives without a finished proof.
     - low
     - Open for a release that may change the testbench; release 1.2 keeps
       the testbench of release 1.1.
     - listed in Testbench, Running it
   * - F14
     - ECO 1's detailed routing moved wires of about 1,500 unchanged nets,
       each extracted and timed again by the sign-off.
     - low
     - Closed with ECO 1's removal from the tree: release 1.2 lays out both
       levels again.
     - none needed


Review of the recovery plan (release 1.2)
-----------------------------------------

The recovery plan (Emblica-LPM plan, Recovery) was given, before it was
final, to one reviewer who had no part in it, with only the requirements,
the architecture, the plan, the interface and the work order of release 1.2.
The review hunted faults at the boundaries, corners and modes. Each finding
was checked against the flow, and the table gives the change or the run that
covers it. The figures are those of the layouts of release 1.2 (Recovery run
record).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R1
     - The 10 ps margin of the slice's minimum port delays is smaller than
       the 18 ps by which one port group's figure differs between the two
       tops of release 1.1, and both tops get new trees, a new wire estimate
       and new repair, so a budget could be passed in a new top.
     - high
     - No change to the margin before the tops were laid out. Measured
       again on both tops of release 1.2, every input group and the
       ``key_ready`` and result outputs keep their budgets (the update bus
       by 5.4 ps in the base). The readback and error outputs do not: the
       new tops need them 6.0 ps (base) and 4.1 ps (narrow) after the
       slice's clock, where the slice's constraint asks for 0. The pair
       holds because the slice's outputs come later than its constraint
       asks; this stays open for the next slice layout (Recovery run
       record, Open).
     - flat timing, hold at FF and SS in func and shift, both revisions;
       the port budgets of release 1.2's tops in the Recovery run record
   * - R2
     - The budgets are derived at FF only, and hold must also hold at SS,
       where the slice's tree is later against keys that come from the top's
       ports.
     - high
     - The budgets count from ``at_mean_arrival clk``, which the timer
       evaluates at each corner, so one constraint file serves both. Hold at
       SS is checked across the hierarchy.
     - flat timing, hold at SS in func and shift, both revisions
   * - R3
     - The routed repair left hold at 4 ps in the slice, below the gap
       between the flow's timing and sign-off's and the flat timing's
       penalty inside a slice.
     - high
     - The slice's routed repair mends hold to 10 ps: the first routed slice
       of release 1.2 read +0.8 ps at sign-off after a routed repair to
       4.3 ps, and +6.0 ps after the repair to 10 ps. The top's trim runs
       after its routed repair with a hold floor of 5 ps.
     - sign-off hold of the slice and both tops; flat timing, hold at FF
   * - R4
     - The diagnosis and the repair read one corner and one mode, so a pad
       that looks wasted at FF could serve SS or shift, and shift-only ends
       would go unrepaired.
     - high
     - No change: the flow repairs at SS and FF together, and its func
       constraints time every scan link as well, since the scan flip-flop's
       view keeps its scan-input check under the case analysis of
       ``scan_en``. The shift mode's own port delays are checked at sign-off
       and in the flat timing. The slice's worst setup path at SS in func is
       a functional one (``key_valid`` to the table port's readback phase).
     - sign-off slack in func and shift at SS, TT and FF; flat timing in
       shift
   * - R5
     - A tree bounded at one corner does not balance gated against free
       branches at FF, and leaving out BUFx4 treats one leaf, not the bound
       behind it.
     - high
     - No further change. The own skew check reads both corners on the
       routed slice: 21.9 ps at SS and 18.6 ps at FF.
     - ``make slice-skew`` (SS and FF); sign-off clock slew at TT
   * - R6
     - M5's 19.3 ohm/um is below the slice's routed 22 ohm/um, so the SRAM
       leaves end later after routing than the tree was built for.
     - medium
     - No change: the routed repair and sign-off time the routed tree, and
       the SRAMs' spread stays at 6 ps at both corners.
     - ``make slice-skew``; sign-off setup at SS
   * - R7
     - A chain still crosses leaves, and a crossing into a later leaf may
       need pads; chain 18's lockup latch must follow its new last ``clk``
       flip-flop; the plan gave 920 flip-flops a top chain.
     - medium
     - The scan links' buffers fall from 805 to 45 in the slice and from
       788 to 59 in the base top. The latch
       stays the element after its run, which the reorder ends near it, and
       shift timing checks the link into it. The plan gives the chain
       lengths of release 1.2.
     - sign-off slack in shift at SS and FF; the shift simulation of all 19
       chains on the final netlists; the hold buffer classes
   * - R8
     - Cells that scripts place or swap by name are not steered by the
       list, and an exception matched by instance name alone would pass a
       scan flip-flop resized to a listed master.
     - medium
     - The check allows a listed cell only where the scan swap's record
       names that master for that instance, or the synthesized netlist has
       the same clock gate. The top's ECO refuses listed masters for its
       flavour swaps. The lockup latch, the scan output gates and tie cells
       are not on the list.
     - ``make dont-use-final`` on every final netlist, seen to fail on
       release 1.1's
   * - R9
     - The SRAM write data take most of the slice's bound, and the plan
       projects no count by class.
     - medium
     - No change: the class stays with repair. A multicycle hold on the
       SRAM data pins was not taken, since nothing proves the write data
       still across the writing edge.
     - the hold buffers by class (641 on the write data, 1,067 in all
       against 1,240)
   * - R10
     - The shift mode's minimum delays are asserted rather than derived,
       ``scan_out`` is missing from the budget table, and the change of
       ``scan_en`` between shift and capture is timed in no mode.
     - low
     - The table names the scan outputs. The change of ``scan_en`` is not
       timed: both modes hold it by case analysis, as in releases 1.0 and
       1.1, and the scan enable's own tree is left to the tester's timing.
     - flat timing in shift (both revisions); the scan enable's change is
       not covered
