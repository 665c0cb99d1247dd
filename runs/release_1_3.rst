Release 1.3: STATUS after a short reset, and the tops laid out again
=====================================================================

Release 1.3 mends the register unit so that ``STATUS`` and the B responses
of ``CMD``, ``CNT_SELECT``, ``ERR_FIRST`` and ``ERR_SLICE`` agree with the
core after a reset sampled at a single ``aclk`` edge (Emblica-LPM plan,
Release 1.3). The slice is unchanged. Both tops were laid out again from the
new netlist. This record gives the testbench cases that found the faults,
the layouts that decided the two new settings, and the result. The clean
sign-off of the release is in its own record (Clean sign-off of release 1.3).

Testbench cases
---------------

Two cases were added to the top's testbench and committed before the mend,
each failing on the register unit of release 1.2:

- ``reset_transfer``: a row write, a readback and a fill ``CMD`` accepted at
  A0 of a core reset that samples ``rst_n`` low at one ``aclk`` edge, with a
  ``STATUS`` read held from A0. The read is accepted at r1+2 and must give 0,
  since the core drops the command.

  ::

    BENCH FAIL cycle 43947: STATUS 0x00000005 at r1+2 = edge 43945, row write CMD accepted at A0 = 43939, rst_n low at 1 aclk edges
    BENCH FAIL cycle 44255: STATUS 0x00000009 at r1+2 = edge 44253, readback CMD accepted at A0 = 44247, rst_n low at 1 aclk edges
    BENCH FAIL cycle 44501: STATUS 0x00000005 at r1+2 = edge 44499, fill CMD accepted at A0 = 44493, rst_n low at 1 aclk edges

- ``reset_axi``: 40 pulses of ``aresetn`` sampled at one edge, each followed
  in the first accepting cycle by a ``CMD``, ``CNT_SELECT``, ``ERR_FIRST`` or
  ``ERR_SLICE`` write, with both parities of the earlier writes. With an odd
  number of ``CMD`` or ``CNT_SELECT`` writes since the last ``aresetn``, the
  register unit compared the new toggle with the core's acknowledgement
  sampled before the reset: the B came 2 cycles after acceptance, one
  ``STATUS`` read showed the write as done before its slot, and a ``CNT_*``
  read after the B returned the old snapshot.

  ::

    BENCH FAIL cycle 63159: STATUS bit 2 reads 0 at edge 63157 with row writes still to come (last slot at edge 63158)
    BENCH FAIL cycle 66559: STATUS 0x00000002 at edge 66557, readback CMD accepted at 66553 after aresetn at A0 66549
    BENCH FAIL cycle 82395: slice 1 snapshot 17887 hits 3841 misses between edges 82378 and 82379; now 11960 hits 3850 misses

In the mend, a command counts as under way only while the core has neither
taken nor dropped its toggle, and the acknowledgement samples are used from
the second ``aclk`` edge after ``aclk_up`` rises. All twelve runs pass on it,
and the sign-off command's coverage and mutant checks pass on the new
register unit.

First layouts
-------------

The first layout of the mend used release 1.2's flow unchanged. Both tops
passed sign-off's checks up to slack, with one miss in the narrow top:

::

    fail setup/func/SS: -0.015135 ns (at least 0), bus_data[148]$_DFF_P_/QN to u_slice6/upd_data[148]

The flow had timed the same path at +6.5 ps. The last wire of the net, from
a buffer to slice 6's pin (31 fF, 2.4 kohm), has the same total
resistance and capacitance in both extractions, but sign-off's splits it
into 22 segments against the flow's 56, so the slew at the slice pin read
191 ps against 167 ps and the slice's setup time 130 ps against 120 ps.
The narrow top's routed
repair now aims 25 ps past the clock, and the narrow top passed slack with
setup +23.5 ps and hold +4.0 ps.

The base top passed slack and every other check of the sign-off command,
but the own hold buffer count failed:

::

    hold buffers: FAIL: lpm_top base: 3377 cells named hold<N>, bound 2393

.. list-table:: Hold buffers of the base top by class, at FF (``make hold-classes``)
   :header-rows: 1
   :widths: 50 16 16 18

   * - class
     - release 1.2
     - first 1.3 layout
     - release 1.3
   * - across two gated branches (of them into the update engine: 1,847 in
       the first layout, 128 in release 1.3)
     - 1,450
     - 1,902
     - 187
   * - register to output (``res<n>_*``)
     - 122
     - 669
     - 127
   * - all
     - 2,055
     - 3,377
     - 990

This is the cause found after release 1.2 (Recovery: hold buffers and area,
"The write data, stage by stage"): the repair after global route times the
clock on the global route's estimate, which makes the update engine's clock
late, and pads the write data against skew that routing does not leave.
The base top now takes the hold repair after global route on the placement
estimate with M5's clock figures (``flow/lpm_top/global_route_hold.tcl``),
as in that record's trial. With the routed repair held to 10 ps of hold, the
layout took 573 hold buffers, but sign-off read hold at -1.4 ps on four
write data bits:

::

    fail hold/func/FF: -0.001395 ns (at least 0), u_regs.gen_wdata[6].gen_byte[1].byte_q[3]$_SDFF_PP0_/QN to u_update_engine.upd_data[203]$_DFF_P_/D; 4 of 8445 endpoints miss

The data path took about 48 ps in both extractions, and the update
engine's clock arrived 10.6 ps later in sign-off's (309.7 against 299.1 ps).
With 20 ps of hold at the routed repair the base top took 990 hold buffers
and passed slack with setup +12.7 ps and hold +8.8 ps. The narrow top keeps
release 1.2's repair after global route, with 1,828 hold buffers against
its bound of 2,638.
