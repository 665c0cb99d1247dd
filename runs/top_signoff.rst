Top sign-off on the frozen RTL
==============================

These runs take the top from the second review's RTL changes to whole
sign-off runs in both revisions. The slices are those of the slice sign-off
record (inset core, wide M6 pins), the top's grid that of the grid record.

RTL changes and their reasons
-----------------------------

Four of the RTL changes since the first freeze come from the second review
(R12 and R13 in Emblica-LPM design review): the core reset now comes from the
AXI slave's ``aclk`` sample of ``rst_n`` through a ``clk`` register, and table
writes overtake a waiting readback. The slices' ``rst_n`` pins hang on that
register, so the port path that missed setup by 9.4 ps in the first run no
longer exists.

The first builds on the new RTL then showed three paths, each fixed at its
cause:

.. list-table::
   :header-rows: 1

   * - build
     - miss
     - cause
     - fix
   * - base, global route
     - -58.3 ps, ``bus_target`` to ``u_slice6/upd_target``
     - the slice decoded a readback ahead of its bus register, into a clock
       gate's enable (130 ps of setup at the pin in its view)
     - the bus register takes every command again, and the readback moves to
       its own registers one edge later (e503551)
   * - narrow, routed
     - -27.5 ps, ``u_regs.cmd_toggle`` (``aclk``) to
       ``u_update_engine.upd_row``
     - the engine's start logic read the ``aclk`` toggle directly, and the
       crossing's hold buffers sat on that logic
     - toggle, op and ``aclk_up`` registered in ``clk`` first (e67ecbc)
   * - narrow, routed
     - -39.7 ps on ten endpoints, ``u_regs.err_clear_toggle`` to
       ``u_error_log.clear_bits``
     - the same pattern in the error log and the counters
     - the same registers there (8b882f7)

The slices' reset tree also lost its wide rule: launched by a register it has
most of a cycle, and the wide M6 wires had left 88 router violations (shapes
that were not rectangles, spacing) along the south trunks.

Routed-database ECO
-------------------

The routed base top then missed setup by 19.8 ps in sign-off on six
endpoints of the counters' 48-bit carry chains, which had met at global
route. The top's libraries gained SLVT, and the fill step's hook
(``flow/lpm_top/eco.tcl``) now extracts the routed database and moves the
combinational cells of every path within 10 ps of the clock at SS to the SLVT
flavour of the same cell, which keeps footprint, pins and wires. In the last
build repair already had SLVT to hand, and the step found nothing to change
in the base revision; in the narrow one it moved two cells::

    [INFO FLW-0951] ECO: 0 cells to SLVT; worst setup 11.0 ps, worst hold 3.7 ps    (base)
    [INFO FLW-0951] ECO: 2 cells to SLVT; worst setup -22.5 ps, worst hold 2.1 ps   (narrow)

The narrow figure is the layout step's own view, two corners in one session;
its worst path is the ``key4_ready`` port budget, which sign-off meets.

GDS merge
---------

The first whole runs of this layout failed LVS: 31,246 (narrow) and 42,818
(base) filler and decap cells of the SLVT flavour stood one row off in the
GDS. The GDS merge's layer and LEF list had been written when the top used
LVT and RVT only, and the layout step did not renew it, so the merge placed
the flipped SLVT cells without their LEF height. The layout step now clears a
variant's objects whenever its inputs change, and the GDS of both revisions
was merged again from the same DEF.

Whole runs
----------

Whole runs of ``signoff run signoff/lpm_top.toml -D variant=base`` and
``variant=narrow`` with ``--record``, at commit 8388afc with the objects fix
of the next commit applied to the GDS merge by hand (the layout step would
otherwise have redone every stage, to the same result):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
   * - setup, func at SS (ps)
     - +15.5
     - +39.4
   * - hold, func at FF (ps)
     - +6.1
     - +5.5
   * - static IR drop, VDD / VSS (share 2%)
     - 1.68% / 1.49%
     - 1.70% / 0.76%
   * - slew at SS
     - passes
     - 2 pins over (0.345 ns at ``load_slew24896/A`` against 0.32 ns, and
       0.300 ns at ``u_slice3/scan_en`` against 0.294 ns), listed
   * - verdict
     - SIGNOFF FAIL: 29 passed; failed: levels
     - SIGNOFF FAIL: 28 passed; failed: levels; open: electrical (the listed slew)

The narrow revision's two slew misses are invisible to the layout step's own
timing, which puts the worst slew 52 ps inside the limit; the two tools
extract differently, and the step had nothing to repair. They stand in
``signoff/pending`` for that revision only.

From the base revision's report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  crossings    2 of 2 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  parasitics   3 of 3 items passed, 374 s
    PASS  electrical   13 of 13 items passed, 390 s
    PASS  slack        36 of 36 items passed, 393 s
    PASS  corners      11 of 11 items passed, 394 s
    PASS  grid         7 of 7 items passed, 524 s
    PASS  coverage     3 of 3 items passed, 579 s
    PASS  rtl          6 of 6 items passed, 647 s
    PASS  bench        16 of 16 items passed, 662 s
    PASS  macros       7 of 7 items passed, 738 s
    PASS  power        4 of 4 items passed, 738 s
    PASS  clocks       16 of 16 items passed, 826 s
    PASS  constrained  19 of 19 items passed, 826 s
    PASS  exceptions   3 of 3 items passed, 826 s
    PASS  sdc          21 of 21 items passed, 833 s
    PASS  gatesim      24 of 24 items passed, 854 s
    PASS  lvs          7 of 7 items passed, 1079 s
    PASS  routing      6 of 6 items passed, 1216 s
    PASS  ir           2 of 2 items passed, 1541 s
    PASS  mutants      2 of 2 items passed, 2089 s
    PASS  drc          3 of 3 items passed, 4537 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail lpm_slice: build/signoff/lpm_slice-base/report.json says PASS, but changed since: rtl/lpm_error_log.sv, rtl/lpm_counters.sv
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lpm_top-base (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

The one failing check is the level check: the slice's whole runs (at d88ac1d)
predate the last RTL change of two top units (8b882f7, the registered
handshakes in the error log and the counters), and the slice's configuration
lists the whole top RTL, because its bench is the top's testbench. Every
other check of both revisions passes, DRC included (it ended 4,537 s into the
run). The slice's whole runs were made again at the present RTL (2b11a06) and
pass in both revisions; a whole top run after them has not been made yet.

Whole runs after the slices' runs
---------------------------------

The same layouts (the top's flow unchanged since 8388afc but for the step that
clears stale objects) were run whole again at commit 2a187ea, after the
slices' whole runs at 2b11a06 on the whole frozen RTL:

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - setup (ps)
     - hold (ps)
     - DRC windows
   * - base
     - SIGNOFF PASS lpm_top-base: 30 passed
     - +15.5
     - +6.1
     - 465 of 2,324, ended at 4,916 s
   * - narrow
     - SIGNOFF OPEN lpm_top-narrow (not signed off): 29 passed; open:
       electrical (the two listed slew pins)
     - +39.4
     - +5.5
     - 454 of 2,268, ended at 4,666 s

The level check passes in both. The figures are those of the runs at 8388afc;
``runs/signoff.csv`` holds them.

Third layout: scan-enable tree, clock trim, hold and Vt steps
-------------------------------------------------------------

Four causes from the runs above, each fixed where it arises:

.. list-table::
   :header-rows: 1

   * - miss
     - cause
     - fix
   * - narrow slew at SS, 0.345 ns at ``load_slew24896/A`` and 0.300 ns at
       ``u_slice3/scan_en``
     - one 250 um leaf net of the scan-enable tree: the tree took
       ``u_slice3``'s load at the slice's centre, and the far end of the
       net sign-off reads with its own slew, which the layout step's timing
       put at 0.124 ns
     - loads of a hardened block count at their pin, and a leaf's group
       spans at most 120 um (``flow/common/scan_enable_tree.tcl``, 08fc698);
       the narrow slew passes in sign-off since, and its two pending rows
       are gone
   * - spread of insertion delay at the port registers at SS, 54.8 ps (base)
       and 59.2 ps (narrow) against 45.5 ps
     - the tree builder balances the slices' clock pins on estimated wires;
       routed, they arrive up to 36 ps apart, the north slices' long feeds
       latest, and the result registers' leaves up to 40 ps before the
       slices' registers
     - the routed-database ECO trims the tree: it moves each slice's
       clock-pin buffer and the result registers' leaves (or the buffer
       above, where a leaf has no flavour left or its move would break the
       clock slew bound) between SLVT, LVT and RVT of the same cell while
       the spread narrows; the slice's views now carry the insertion delay
       to its port registers by clock-pin slew (3d20ee5)
   * - hold at SS after detailed routing, -13.0 ps (base) and -4.6 ps
       (narrow) in the layout step's timing, both on ``clk``-to-``aclk``
       crossings
     - routing took up to 24 ps of the hold slack that the global route's
       repair left
     - the ECO moves a cell or hold buffer of each path under 5 ps one
       flavour slower where setup allows, or else a leaf (or the buffer
       above it) of the path's clocks (590fb2b)
   * - SLVT 32.56% of the base top's cells against 32% (own Vt check)
     - repair picks SLVT freely, and the new placement gave it more work
     - SLVT logic cells with 60 ps of setup slack go back to LVT, the most
       slack first, down to a quarter of the cells (faa2db1)

Two interim whole runs found the limits of the trim: with every result leaf
free to go to RVT, the narrow top's clock pins reached 65.2 ps at TT against
60 (44 pins behind a 59-load leaf the hold step had slowed), so a clock move
is now refused if it leaves the clock pins at the end of the tree below it
over 64 ps at SS, and a leaf over that bound goes one flavour faster
(bfdd92c to 69761a0). Those
interim runs also showed that a top run reads the slice's report for its
power check: the slices' runs must end before the top's start, so the
slices were run once the tops had passed that check.

The ECO's own report on the final databases (the layout step's timing, both
corners in one session)::

    (base)
    (27 moves of the clock trim, each logged as FLW-0955)
    FLW-0956 clock trim: spread 21.5 ps at SS (from 53.0), latest 530.3, earliest 508.8
    FLW-0963 clock slew: clkbuf_leaf_1_aclk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, clock pins 64.4 to 59.0 ps at SS
    FLW-0962 ECO: 8790 of 27007 cells SLVT; 2039 with 60 ps of setup slack or more to LVT; worst setup -70.0 ps
    FLW-0950 ECO round 1: 1 paths below 10 ps, 4 cells to SLVT
    FLW-0960 ECO hold: clock buffer clkbuf_leaf_7_aclk BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, worst hold 4.7 to 7.5 ps
    FLW-0958 ECO hold round 1: 4 paths below 5 ps, 4 cells one flavour slower
    FLW-0959 ECO: 4 cells slower for hold
    FLW-0951 ECO: 4 cells to SLVT; worst setup 22.2 ps, worst hold 7.5 ps

    (narrow)
    (23 moves of the clock trim, each logged as FLW-0955)
    FLW-0956 clock trim: spread 41.4 ps at SS (from 79.1), latest 524.8, earliest 483.4
    WARNING FLW-0965 clock slew: clkbuf_leaf_8_clk stays at 69.0 ps (BUFx8_ASAP7_75t_SL gave 69.0 ps, hold -11.5, setup 12.6, spread 41.4)
    WARNING FLW-0965 clock slew: clkbuf_leaf_10_clk stays at 69.0 ps (BUFx12f_ASAP7_75t_SL gave 69.0 ps, hold -11.4, setup 12.6, spread 41.4)
    WARNING FLW-0965 clock slew: clkbuf_leaf_13_clk stays at 69.0 ps (BUFx24_ASAP7_75t_SL gave 66.2 ps, hold -10.8, setup 12.6, spread 41.4)
    FLW-0962 ECO: 6044 of 23580 cells SLVT; 149 with 60 ps of setup slack or more to LVT; worst setup 12.6 ps
    FLW-0960 ECO hold: clock buffer clkbuf_leaf_10_aclk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, worst hold -4.6 to -1.0 ps
    FLW-0960 ECO hold: clock buffer clkbuf_2_0__f_aclk BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, worst hold -1.0 to 0.6 ps
    FLW-0958 ECO hold round 1: 3 paths below 5 ps, 3 cells one flavour slower
    FLW-0958 ECO hold round 2: 1 paths below 5 ps, 0 cells one flavour slower
    FLW-0959 ECO: 3 cells slower for hold
    FLW-0951 ECO: 0 cells to SLVT; worst setup 12.6 ps, worst hold 0.6 ps

Whole runs of the third layout
------------------------------

Whole runs of both revisions at commit a73f7fb, with ``--record``, the
slices' whole runs of the same commit ending before the tops' level check:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
   * - setup, worst over modes at SS (ps)
     - +24.5
     - +41.5
   * - hold, worst at FF (ps)
     - +7.2
     - +5.9
   * - static IR drop, VDD / VSS (share 2%)
     - 1.68% / 1.49%
     - 1.70% / 0.76%
   * - slew (data) at SS
     - passes
     - passes (the two pins of the earlier layout are gone)
   * - clock-pin slew at TT (60 ps)
     - 53.951 ps, passes
     - 35 of 2,759 pins over, worst 62.758 ps at
       ``u_update_engine.toggle_q$_DFF_P_/CLK``, listed
   * - verdict
     - SIGNOFF PASS lpm_top-base: 30 passed (DRC ended at 6,385 s)
     - SIGNOFF OPEN lpm_top-narrow (not signed off): 29 passed; open: clocks (DRC ended at 6,224 s)

The setup and hold figures are the worst slacks of the runs' timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

Limits of this record: the clock trim is a greedy walk over flavour swaps and
stops where the extreme elements have no flavour left or the clock slew bound
bars the move (the narrow top stops at 41.4 ps in the ECO's own estimate); the
layout step's extraction differs from sign-off's by a few ps either way, so the
ECO's figures are estimates and the own checks and sign-off are the measure.
The layout records of the two tops (``inputs.sha256``) were brought up to date
by hand for 0d7670b, which changes when the DEF and views are written and no
layout, so the last two top builds restarted at the fill step; a clean make
lays out every step.
