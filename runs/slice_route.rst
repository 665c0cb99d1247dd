Slice routing and sign-off subset
=================================

The slice was taken from the trial placement to GDS in both revisions, then
through the sign-off command's placement, macro, grid, routing, timing and
constraint checks.

The first global route of the base revision overflowed on 420 edges, in the
south band and at the mouths of the SRAM channels, where the read buses leave
the SRAM pins. The platform ignored the flow's single global-route adjustment,
so the per-layer adjustments are now set in the global-route hook (M2 and M3
0.20, M4 0.15, M5 and M6 0.10), and the placement density came down to 0.35
(base) and 0.30 (narrow) after tries at 0.30, 0.35 and 0.40. Overflow fell to
zero in both revisions.

The first sign-off run then failed parasitics on 93 nets of the scan-enable
tree, which had the same names as their buffers, and the narrow slice failed
slew (323 ps against 320 ps at ``bus_data[32]/SE``) because the tree was built
on the first placement and its leaves spread in the final one. The tree is now
built after the final global placement, with its nets named apart.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
   * - setup WNS / TNS at SS
     - +23.9 ps / 0
     - +10.3 ps / 0
   * - hold at FF
     - +9.0 ps
     - +5.9 ps
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - cells (no fill or taps)
     - 11,145
     - 10,755
   * - cell area
     - 1,659 um2
     - 1,634 um2
   * - cells over the core less SRAMs and halos
     - 27.7%
     - 30.5%
   * - SLVT share of cells
     - 2.0%
     - 3.9%
   * - clock latency / port skew at SS
     - 262 / 14.8 ps
     - 273 / 13.2 ps

From the sign-off report of the base revision::

    pass   placement    4/4    taps: 12.42 um (at most 30)
    pass   routing      6/6    0 of 13247 signal nets open, 0 violations
    pass   slack        36/36  setup_slack_func_SS 0.0239, hold_slack_func_FF 0.0090
    pass   clocks       10/10  clock_slew_ps 30.9, clock_skew_ns 0.031
    pass   electrical   13/13
    pass   structure    7/7    (err_target[3] listed as a constant output)
    pass   lvs          7/7    no LVS deck for ASAP7: metal traced to cell pins

Hold repair added about 2,650 buffers to the base slice and 2,230 to the
narrow one, against the planned 600. Most sit on flip-flop D and SI pins and
come from about 70 ps of skew between gated and free clock branches, and about
165 chains end at SRAM write data. The setup margin of the narrow slice
(+10.3 ps) and its hold margin (+5.9 ps) are thin; flat timing at the top is
known to lose 4 to 6 ps of hold inside a block.

The kit has no layout for ``fakeram_256x128``, so the GDS holds the SRAMs as
empty cells. Not run in this record: the testbench, gate-level simulation,
mutants, coverage, power and IR drop, which need the testbench.

Core inset and supply pins
--------------------------

The slice's core now stands one row inside its die, so that no shape of the
slice lies past its outline (Slice, top routing and supply grid). Its M6
supply pins were then widened from 0.288 to 0.544 um and set every 2.7 um
instead of 5.4, because the top's drop analysis draws the slice's current at
the middle of each pin. Both revisions were built again and checked with the
sign-off command's routing, electrical and slack checks:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
   * - setup WNS at SS, core inset
     - +22.3 ps
     - +51.5 ps
   * - hold, core inset
     - +9.3 ps
     - +0.7 ps
   * - setup WNS at SS, inset and new pins
     - +36.3 ps
     - +37.7 ps
   * - hold, inset and new pins
     - +7.3 ps
     - +2.8 ps
   * - routing check
     - pass
     - pass

The narrow slice's hold margin is thin: its worst ends are input port paths
(``rst_n`` to its register at FF, +2.8 ps, and ``upd_data[40]`` to its bus
register at SS), which the top's own registers and wires delay further; flat
timing at the top still has to confirm them. The base slice's worst hold end
is a scan path (+7.3 ps). A whole run of the base slice with the inset core and the first pins
passed (SIGNOFF PASS, 66.0 mW, its own drop 0.43% against 1%); the slice with
the new pins has not had a whole run yet.
