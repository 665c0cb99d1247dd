ECO 1: counter clear on the routed top (release 1.1)
====================================================

ECO 1 adds the clearing snapshot of the counters (Emblica-LPM interface,
Clearing snapshot) to the routed top of release 1.0, in both revisions
(Emblica-LPM plan, ECO 1). The RTL and testbench of release 1.0 stay as they
are; ``eco/eco1/rtl.patch`` and ``eco/eco1/tb.patch`` apply to copies in
``build/eco1/``. ``flow/lpm_top/eco1.tcl`` writes the patched logic onto the
release 1.0 database of each revision, which make rebuilds from the frozen RTL
and scripts and checks against the recorded checksums of the release DEFs
(``eco/eco1/release_1.0.sha256``) before the ECO starts.

The figures below come from the ECO runs of the working tree (logs of the ECO
step, ``5_4_eco1.log``) and from whole sign-off runs on those layouts
(``signoff run signoff/lpm_top_eco1.toml -D variant=...``). The clean
``make signoff`` of commit 510afb9 rebuilt both ECO'd tops with the same cell
lists and netlists, byte for byte, and its sign-off runs gave the same
figures (``runs/clean_signoff_1_1.rst``).


What was added, and where
-------------------------

The script counts 272 reset inputs of the counters on the reset tree, each
reaching the counters of one slice alone, and moves them onto the slice's own
reset. It adds 105 cells of logic in both revisions; repair then buffers the
new and changed nets and pads the new short paths for hold.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - cells added
     - base
     - narrow
   * - logic of the change (Emblica-LPM plan, ECO 1)
     - 105
     - 105
   * - buffers for slew and load on new nets (mostly the eight slice resets)
     - 25
     - 25
   * - repeaters for setup, less those that repair took out again, on the
       select and restart nets from the west end of the strip
     - 52
     - 32
   * - hold pads on new paths
     - 11
     - 17
   * - total (the frozen check's ``cells_added``; in the base, repair's
       rebuilt logic took two of the rows above back out)
     - 191
     - 179
   * - new or changed nets at the edit (before repair)
     - 202
     - 199

The request and select registers (``toggle_q``, ``snap_seen``, ``up_q``,
``select_high``, ``select_low``) stand at the west end of the strip (x below
10 um), and the counters of the four columns of slices at x = 150 to 740 um,
so each restart register sits among its slice's counters and its D net crosses
up to 730 um of the strip. The two new flip-flops on the west side and the
eight restart registers joined the top chains next to a flip-flop of their
clock, 0.3 to 7.2 um away, on that flip-flop's leaf:

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.0
     - release 1.1
     - new flip-flops
   * - 16 (clk)
     - 920
     - 924
     - ``restart[0]`` to ``restart[3]``
   * - 17 (clk)
     - 920
     - 924
     - ``restart[4]`` to ``restart[7]``
   * - 18 (clk, then aclk after the lockup latch)
     - 919
     - 921
     - ``clear_q`` (clk part), ``snap_clear`` (aclk part)

No chain changes clock at a new flip-flop, so no lockup latch was added, and
no top chain is longer than the slices' longest (1,013).

.. image:: images/lpm_top_base_eco1_west.png
   :width: 100%

The base top's west end of the strip, 60 x 30 um around ``clear_q``, with the
new cells in red: ``snap_clear`` and ``clear_q``, the select decode and the
take, the restart select gates, and the first repeaters of the long nets.

.. image:: images/lpm_top_base_eco1_slice7.png
   :width: 100%

Slice 7's counters, 60 x 30 um around ``restart[7]``: the restart register, its
rst_q gate, the slice reset and its buffers, and the bit-0 loads.


Trials that decided the script
------------------------------

Each trial ran the ECO to routing on both revisions or on one (working tree,
7 threads). Cells are those added; setup is laypnr's own figure after routing
at SS, before the clock trim.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - trial
     - what it showed
     - change that followed
   * - restart decoded from ``snap_load`` in the counters' clock cycle
     - setup on the counters -506 ps before repair, -152 ps after, since the
       clear reaches deep into the carry logic
     - a restart register per slice (RTL patch)
   * - restart register's D from ``snap_load``'s D pin
     - -262 ps (base) on the restart D: that pin is at the far end of the
       reset tree
     - the take rebuilt from the request registers
   * - every start cell fixed, fill left out of the frozen table's exception
     - frozen check: placement 0 changes; the fill exception matched nothing
     - exception dropped
   * - the select registers' nets reaching gates placed far away
     - the pick paths slowed and repair bought 63 repeaters for them (base)
     - gates that read a start register stand beside it
   * - equivalence of the narrow ECO'd netlist
     - 16 registers (bit 0 of each counter) differ: the load of bit 0 lacked
       rst_q, which may fall at the edge after the restart register is set
     - bit-0 load gated by rst_q from the nearest branch of the tree
   * - restart register halfway between the west end and the counters
     - 201 cells (base), 188 (narrow): the slice reset's path took more repair
     - back among the counters
   * - rst_q in the take at the west end
     - base restart D -31 ps after repair (rst_q's QN 300 um away)
     - rst_q joins at each restart register from its slice's branch

The last trial (the script as committed) met setup and hold after routing in
both revisions: +14.1 / +5.5 ps (base) and +6.3 / +8.2 ps (narrow) in the
router's own timing.

The clock trim of release 1.0 then ran on the result. In the base it moved
two leaf buffers to SLVT (``clkbuf_leaf_84_clk``, ``clkbuf_leaf_7_clk``) and
took the spread at the port registers from 34.3 / 33.9 ps to 32.4 / 32.6 ps
at SS / FF; in the narrow top it found 31.1 / 33.6 ps and made no move.


Sign-off of the ECO'd tops
--------------------------

The frozen check compares each final layout with the release 1.0 DEF of its
revision:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
   * - ports, pins, pin order, outline, placement
     - 0 changes
     - 0 changes
   * - ``cells_added``
     - 191
     - 179
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized`` (the clock trim's and the release ECO's flavour
       swaps)
     - 33
     - 0
   * - ``nets_rerouted``
     - 1,777
     - 1,785

Equivalence proves the final routed netlists against the resynthesized
patched RTL (6 of 6 items, with ``scan_en`` at 0), and the bench of release
1.1 passes on them (gatesim, 24 of 24). The worst paths of the whole top are
those of release 1.0 (the update bus):

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrow
   * - setup, func, SS
     - +24.3 ps, ``bus_data[135]`` to ``u_slice6/upd_data[135]``
     - +12.9 ps, ``bus_data[210]`` to ``u_slice0/upd_data[210]``
   * - hold, func, FF
     - +7.8 ps, ``upd_data[244]`` to ``upd_data[180]`` (SI)
     - +8.2 ps, ``clear_bits[3]`` to ``report_log[1]`` (SI)

The worst register-to-register paths through the new cells, from a timing
query of the sign-off's netlist and parasitics (OpenSTA, ``report_checks
-through`` the new cells' outputs; port paths are left to the sign-off's own
slack check above):

.. list-table::
   :header-rows: 1

   * - path
     - base
     - narrow
   * - setup at SS, into a counter (slice reset)
     - +144.7 ps (``miss_count[206]``)
     - +149.7 ps (``hit_count[201]``)
   * - setup at SS, into a restart register
     - +249.9 ps (``restart[4]``)
     - +248.5 ps (``restart[3]``)
   * - hold at FF, into a counter
     - +47.1 ps (``miss_count[3]``)
     - +45.4 ps (``miss_count[336]``)

The restart registers' D paths have about 250 ps to spare after routing,
where repair, working on estimated wires at placement, saw them short and
bought repeaters: 52 (base) and 32 (narrow) net of removals.


Not met
-------

- **Cells added, base.** The ECO's own ceiling is 180 cells added (set from
  the count of 95 cells of logic at the time and a trial's 52 slice-reset
  buffers). The narrow top is within it (179); the base top added 191. Three
  placements of the restart registers were tried (among the counters with
  the flow's placement margin, among the counters with the routed-database
  ECO's margin, halfway along the strip): 196, 195 and 201 cells in the base,
  and the final script 191. What bounds it is the eight restart nets from the
  west end of the strip, up to 730 um long: repair at placement buys
  repeaters for them that the routed extraction shows were not all needed
  (250 ps to spare). A setup repair after detailed routing, on extracted
  wires, is the next step. It stays in ``signoff/pending``.
- **Only changed nets rerouted.** The edit's nets were routed in the router's
  ECO mode, but the detailed router moves sound wires of other nets to make
  way where new cells and wires land. The frozen check counts the nets whose
  wires differ from release 1.0 (``nets_rerouted``, 1,777 and 1,785 of about
  25,000). In a diff of the narrow top's DEFs from the trial before last,
  932 nets of unchanged connections had moved, 872 of them within 10 um of a
  new cell and none farther than 44 um. No option of the router keeps sound
  wires in place without stalling it (FIXED wires). It stays in
  ``signoff/pending`` as the project's own row.

Also noted, not checked by any bar: the ECO loads the flow's libraries
without its list of cells not to use, so repair sized some new gates to the
small ``xp`` drive strengths and two restart registers to stronger scan
flip-flops, as the release's own routed repair does with its cells. The
second draw of mutants (seed 2) on the patched RTL leaves one survivor in the
slice's table port (``read_phase`` held at its wrap), which no test through
the top's ports was found to reach (doc/testbench.rst).
