First synthesis of the slice and the top
========================================

We synthesized both levels from the RTL of the first complete slice, with the functional constraints, the slow
(SS) libraries of LVT and RVT, the SRAM's typical-only view and registers kept under their RTL names. The slice
was also built with ``WAYS`` set to 2 and 3, for the size study only. All figures are estimates of the synthesis
tool before layout: buffers on wide nets, the clock tree, hold cells and repair are not in them, and SRAM paths
rest on a typical-only model.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Cell area (um2, SRAMs aside)
     - Estimated setup slack (ps)
   * - Slice, ``WAYS`` = 4
     - 6,907
     - 2,011
     - 1,134
     - +7
   * - Slice, ``WAYS`` = 3
     - 6,514
     - 1,922
     - 1,066
     - +4
   * - Slice, ``WAYS`` = 2
     - 6,497
     - 1,833
     - 1,055
     - +3
   * - Top, slices as black boxes
     - 8,230
     - 2,601
     - 1,263
     - +3

The slice counts include its nine SRAMs and 16 clock gates. Of the slice's logic cells, 2,207 are LVT (with every
flip-flop) and 4,691 RVT; no SLVT was needed. The first netlist of the slice, before the table port and trie
stage were finished, had 6,437 cells.

The slice comes to about a third of the 22,000 cells that the plan assumes, and ``WAYS`` moves it by only 6%,
because only the way compares and selects scale with it. Layout will add buffers for the 256-bit bus and the read
buses, the clock tree and about 600 hold cells, which we expect to bring the slice to some 9,000 to 10,000 cells.
Its cell area would then be about 1,500 um2, some 22% of the 6,700 um2 that the 195 x 105 um slice leaves beside
its SRAMs and halos, against the 50% that the floorplan is sized for; the SRAM row alone sets the slice's width.
The floorplan's figures need revisiting against this count.

Worst paths
-----------

The estimate includes wires and the buffers that layout will add, with clocks at the registers at time zero.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Slack (ps)
   * - Slice
     - ``u_trie.count_group`` to the RES SRAM address (group sum plus base, cycle 9)
     - +7
   * - Slice
     - ``u_table_port.bus_target`` through the write-slot decode to ``key_ready`` (560 ps output budget)
     - +26
   * - Slice
     - ``rb_word`` to ``u_table_port.rb_data`` (470 ps input budget)
     - +50
   * - Top
     - 48-bit miss counter carry, ``u_counters.miss_count``
     - +3

Timed with wire loads by fan-out alone and no buffering, the trie's popcount from ``u_trie.select_full`` (27
loads) to ``u_trie.count_group`` misses by 54 ps; the flow's repair buffers that net. The ``key_ready`` path
crosses the slice from the bus register in the south band to the key pins on the north edge, which the estimate
does not see; registering the write-slot flag would take it off the port budget.

Fix during the run
------------------

The first build missed the clock by 39 ps on ``key_ready``, because the synthesis tool counted its estimate of the
clock tree (133 ps) off every output budget. The port budgets count from the mean clock arrival at the registers,
so the synthesis script now sets a clock latency of zero after reading the constraints.

.. list-table::
   :header-rows: 1

   * - Slice, ``WAYS`` = 4
     - Cells
     - Estimated slack (ps)
     - Worst path
   * - Tree counted at the ports
     - 6,437
     - -39
     - ``rst_q`` to ``key_ready``
   * - Clocks at the registers
     - 6,543
     - 0
     - S1 hit to the S2 SRAM address

Checks
------

- Both netlists were proved equal to their RTL by the equivalence checker (``scan_en`` held at 0, scan outputs
  left out, the slices as boxes at the top).
- The early sign-off run (``--early`` on each synthesized netlist) gave SIGNOFF PARTIAL on both levels, with no
  failing item, once the slice's port budgets and a shift-mode entry for the top's other ports were in the
  configurations.
- Not checked: hold (not timed before layout), the fast corner, and the timing paths that cross the slice's
  boundary at the top, which need the slice's timing views.
