Recovery: hold buffers and area (release 1.2)
=============================================

Release 1.2 lays out the function of release 1.1 again at both levels and in
both revisions, with release 1.1's pins, outlines and keep-out, to take out
the hold buffers that release 1.0 left at every level (Emblica-LPM plan,
Recovery). This record gives the diagnosis on release 1.1, the trials that
decided the flow, and the figures of release 1.2 against release 1.1.

Diagnosis of release 1.1
------------------------

``scripts/hold_classes.tcl`` times each cell named ``hold<N>`` at FF on the
sign-off netlists and parasitics, the slice alone and the top flat with its
slices, and sorts it by the worst hold path through it. The classes of the
slice below come from the release 1.1 slice rebuilt from e27dc44 (its DEF has
the checksum that release 1.1 recorded for release 1.0's slice, which
release 1.1 kept), timed by ``make
hold-classes-slice``. The top's classes come from the same script run on the
clean sign-off of 510afb9 in an earlier session; its report was not kept, so
only the classes noted from it are given and the rest is shown as one
remainder.

.. list-table:: Hold buffers of the slice by class, at FF
   :header-rows: 1
   :widths: 46 16 16 22

   * - class (worst hold path through the buffer)
     - release 1.1
     - release 1.2
     - launch to capture clock, mean (1.1 / 1.2)
   * - input ``key_*`` to a register
     - 206
     - 289
     - 
   * - input ``upd_*`` to a register
     - 426
     - 0
     - 
   * - inputs ``rst_n`` and ``scan_in`` (scan input)
     - 8
     - 6
     - 
   * - scan link, register to scan input (across gated branches, from a
       free to a gated branch, between leaves of one branch)
     - 805
     - 45
     - 22.3 / 20.8 ps
   * - register to register across branches (two gated, free and gated)
     - 245
     - 86
     - 21.8 / 22.3 ps
   * - register to SRAM (write data, address and enables)
     - 790
     - 641
     - 22.4 / 24.2 ps
   * - all
     - 2,480
     - 1,067
     - 

The 1.2 column is the slice of the working tree's layout with the flow of
commit 21a84f7 (the slice of the clean sign-off, by DEF checksum), timed
the same way. The scan links lose their buffers because the reorder keeps
neighbours on one leaf, and the update bus because its least delay now
counts the 48 ps that the top gives it. The keys gain 83, since their least
delay fell from 0 to -25 ps: they come straight from the top's ports and
reach the first slices before those slices' registers are clocked. The
write data keep most of theirs: the SRAMs' 55 ps of hold is a property of
the macro.

.. list-table:: Hold buffers of the top by class, at FF
   :header-rows: 1
   :widths: 46 18 18 18

   * - class
     - base, release 1.1
     - base, release 1.2
     - narrow, release 1.2
   * - register to register across two gated branches
     - 2,485
     - 1,450
     - 1,977
   * - scan link, register to scan input
     - 788
     - 59
     - 36
   * - register to output port
     - 555
     - 122
     - 147
   * - slice register to top register
     - 440
     - 21
     - 0
   * - input port to register (AXI, reset, scan input)
     - about 200
     - 102
     - 76
   * - register to register within a branch or from a free to a gated
       branch
     - the rest, about 330
     - 301
     - 241
   * - all
     - 4,797
     - 2,055
     - 2,477

The narrow top of release 1.1 had 5,294, whose classes were not noted
beyond 531 buffers on the keys into the slices. In release 1.2 the gated
branches still take most of the top's buffers: their launch and capture
clocks lie 42.5 ps (base) and 38.2 ps (narrow) apart on average at FF, most
of them the readback's ``clk`` registers against the AXI slave's ``aclk``
registers, whose trees the tree builder builds apart.

The causes, in the order of their share:

* Repair pads ends that already meet. The router's hold repair goes on
  inserting buffers at ends above its margin: 759 buffers for 52 ends under
  the margin at the slice's global route, and 1,122 after the tree and 3,664
  at global route for 442 ends in the base top. At FF the padded paths keep a
  median hold slack of 26 ps in the slice and 123 ps in the top.
* The platform's clock wire estimate (51 ohm/um) is well above the routed
  clock nets (about 22 ohm/um in the slice and 18.5 in the top), so the tree
  is built and first timed on far sinks that look later than they are.
* Scan links cross leaves and gated branches, since the chains are stitched
  by place before the tree (805 buffers in the slice, 788 in the base top).
* The slice's inputs took a minimum delay of 0 from the mean register clock
  where the top delivers the update bus at least 48 ps later (426 buffers on
  ``upd_*``).
* The SRAM write data need 55 ps of hold at every corner, and at FF the
  SRAMs' leaves end 20 to 30 ps after the bus registers (790 buffers).

The write data from the AXI register file (``aclk``) to the update engine
(``clk``) take 1,445 of the base top's 2,055 buffers and 1,972 of the narrow
top's 2,477, about seven on each of the 256 bits. On the routed layouts the
bits keep 78 ps (base) and 100 ps (narrow) of hold slack at FF on average in
the own one-corner timing. The release left the cause open; it was found
afterwards and is given under "The write data, stage by stage" below: the
repair at global route timed the ``clk`` tree on the global route's
estimate, which puts 50 to 63 ps more wire delay on the update engine's
clock than the routed layout has, and padded the bits against skew that
routing does not leave.

Trials
------

Each trial was judged on the routed slice by the hold buffer count, the own
skew check at SS and FF and sign-off's slack, clocks and electrical checks,
and on the tops by the hold buffer count, the same sign-off checks, the flat
timing and the port register skew check.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - trial
     - result
     - decision
   * - slice: the SRAMs' clock pins one tree stage earlier, against the write
       data class
     - the stage above overloaded, and the key registers' clock rose by
       100 ps
     - undone
   * - slice: skew bound of 10 ps in place of 20
     - no change in the tree or the counts
     - bound stays at 20 ps
   * - slice: the routed tree evened out by the router's clock repair before
       the routed repair
     - skew at SS rose
     - undone
   * - slice: hold repair only at ends under the margin, M5 clock wire
       estimate, scan reorder, new least port delays, BUFx4 in the tree
     - 1,182 hold buffers; skew 25.4 ps at SS (a gated branch of BUFx4
       leaves with 14 loads each, 52 ps a stage); sign-off hold +2.5 ps
     - BUFx4 leaves the tree's list
   * - slice: as above without BUFx4, routed repair to 4 ps of hold
     - 1,013 hold buffers; skew 21.9 / 18.6 ps at SS / FF; sign-off hold
       +0.8 ps on an SRAM write bit, 3.5 ps under the routed repair's figure
     - routed repair to 10 ps
   * - slice: routed repair to 10 ps (release 1.2)
     - 1,067 hold buffers; skew 21.9 / 18.6 ps; sign-off setup +26.2 ps,
       hold +6.0 ps
     - kept
   * - tops on the slice of release 1.1's flow stage, the platform's clock
       wire estimate at the top, repair only under the margin
     - narrow 2,966 hold buffers (bound 2,638); the base run stopped when
       the slice's views changed under it
     - M5 clock wire estimate at the top as well
   * - tops with the M5 estimate, unbounded trees
     - 2,055 (base) and 1,577 (narrow) hold buffers; sign-off electrical
       failed on the scan enable's nets (48 pins over 320 ps at SS in the
       base, 3 in the narrow top, worst 362 ps)
     - the routed repair times the scan enable for slew
   * - as above with the scan enable timed for slew in the routed repair
     - electrical passes; base: port register spread 25.0 / 31.3 ps at SS /
       FF; narrow: 60.8 / 56.9 ps after the trim, against 45.5 ps, with
       the top's result registers 30 to 45 ps early
     - base kept
   * - narrow top, tree bounded to 40 ps
     - 2,477 hold buffers; spread 23.9 / 23.8 ps; sign-off setup +2.9 ps on
       the update bus to slice 0, flat setup +10.7 ps
     - kept for the narrow top
   * - narrow top, tree bounded to 20 ps
     - 2,694 hold buffers, over the bound of 2,638
     - not taken

Release 1.2 against release 1.1
-------------------------------

Figures of release 1.2 from its clean ``make signoff`` (commit 21a84f7,
runs/clean_signoff_1_2.rst); release 1.1's from the clean sign-off of
510afb9 in brackets. Routed cells are the layout's standard cells less tap
and filler cells.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - figure
     - slice
     - top base
     - top narrow
   * - hold buffers (``make hold-buffers``)
     - 1,067 (2,480)
     - 2,055 (4,797)
     - 2,477 (5,294)
   * - routed cells
     - 9,536 (11,034)
     - 17,566 (23,985)
     - 17,760 (23,805)
   * - ``cell_area_um2``
     - 1,542.3 (1,666.8)
     - 2,547.0 (3,330.0)
     - 2,533.7 (3,251.0)
   * - setup at SS / hold at FF, sign-off
     - +26.2 / +6.0 ps (+26.0 / +4.6)
     - +10.5 / +3.3 ps (+24.3 / +7.8)
     - +2.9 / +4.8 ps (+12.9 / +8.2)
   * - flat timing, func setup at SS / hold at FF
     - 
     - +18.25 / +3.28 ps (+28.73 / +7.78)
     - +10.65 / +4.70 ps (+16.68 / +8.17)
   * - skew among the slice's registers, SS / FF (own check)
     - 21.9 / 18.6 ps (26.4 / 15.7)
     - 
     - 
   * - port register spread, SS / FF (own check, bound 45.5 ps)
     - 
     - 25.0 / 31.3 ps (31.7 / 31.7)
     - 23.9 / 23.8 ps (26.7 / 36.5)
   * - scan links, centre to centre, as stitched / after the reorder
     - 8,065 / 6,465 um
     - 5,955 / 8,141 um
     - 6,015 / 8,213 um
   * - SLVT share of cells
     - 3.81% (5.58%)
     - 18.43% (25.01%)
     - 13.47% (17.50%)
   * - power (workload, TT)
     - 66.3 mW (66.3)
     - 534.9 mW (535.6)
     - 534.9 mW (535.5)
   * - routed wire length
     - 216,068 um (216,167)
     - 782,528 um (1,123,690)
     - 776,078 um (1,087,140)

The scan links are the sum of the distances between linked cells' centres,
from the reorder's own report. Release 1.1 stitched by place and had no
reorder, so its order is the "as stitched" figure of a placement like 1.2's.
In the slice the reorder shortens the links by a fifth. In the tops the
leaves are scattered over the strip, and ordering by leaf lengthens the
links by about 37%, while the top's scan links lose 729 (base) of their
hold buffers.

Setup at the tops fell by 10 to 14 ps. The worst path is still the update
bus into a slice at SS, as in release 1.1 (``bus_data[175]`` into slice 0
in the base, ``bus_data[200]`` into slice 0 in the narrow top).

Report excerpts
---------------

``make hold-classes-slice`` on the slice of release 1.2::

    # hold buffers by class, scope slice, 1067 buffers
    class                                                            buffers    mean skew     max skew
    input key_prefix to register                                        214            -            -
    input key_tag to register                                            64            -            -
    input key_valid to register                                          11            -            -
    input rst_n to register                                               2            -            -
    input scan_in to register scan input                                  4            -            -
    register to register scan input, free and gated branches             11         20.4         25.0
    register to register scan input, same branch, other leaf              1         20.5         20.5
    register to register scan input, two gated branches                  33         20.8         26.4
    register to register, free and gated branches                         1         19.2         19.2
    register to register, two gated branches                             85         22.3         25.7
    register to sram                                                    641         24.2         30.5

``make port-budgets VARIANT=base`` on the base top of release 1.2::

    group                     ports   earliest     median  port with the earliest
    input key                   648      -16.2        8.4  u_slice6/key_tag[11]
    input raw_inputs             24       11.8      251.0  u_slice7/scan_in[0]
    input rb_word                24       88.2      168.8  u_slice3/rb_word[2]
    input upd                  2168       40.4      177.1  u_slice5/upd_sel
    output key_ready              8       41.8       49.4  u_slice2/key_ready
    output res                  304       -6.3       34.7  u_slice7/res_tag[1]
    output strip_outputs        360       -6.0      107.4  u_slice3/err_row[0]
    input: earliest data arrival at the slice pin less the reference, the largest minimum input delay the top allows
    output: the largest minimum output delay that keeps the top's hold slack at or above 0

The write data, stage by stage
------------------------------

``make write-data-stages`` (``scripts/write_data_stages.tcl``) times the 256
write data bits at FF in three saved stages of a top's layout, each on the
parasitics that the flow's repair used at that stage: after the tree
(``4_1_cts``) on the placement estimate with M5's figures for clock wires,
after global routing (``5_1_grt``) on the global route's estimate, and on
the routed layout (``6_final``) on the sign-off's FF extraction. It loads
the fast corner's libraries alone. For each stage it gives the hold buffers
on the bits, the mean early launch clock at the ``byte_q`` registers and
the mean late capture clock at the ``upd_data`` registers, with the part of
each that lies in wires, their difference, and the hold slack; on the two
estimated stages it also takes the buffers out and times the bits again.
It ran on the layouts of the clean sign-off of 2026-12-21 (commit b4ad4d7,
`Clean sign-off of release 1.2`), whose verdicts and figures equal those of
release 1.2.

.. list-table:: Write data bits at FF, means over the 256 bits (ps)
   :header-rows: 1
   :widths: 22 12 14 14 10 14 14

   * - top, stage, parasitics
     - hold buffers
     - launch clock (wires)
     - capture clock (wires)
     - skew
     - slack, min / median
     - without the buffers
   * - base, tree, placement estimate
     - 558
     - 258.4 (36.7)
     - 304.1 (82.7)
     - 45.7
     - 7.3 / 25.9
     - -16.5 / -6.0
   * - base, global route, its estimate
     - 1,445
     - 274.5 (49.4)
     - 364.9 (134.7)
     - 90.4
     - 23.8 / 31.6
     - -63.1 / -50.3
   * - base, routed, FF extraction
     - 1,445
     - 257.1 (37.7)
     - 299.5 (84.7)
     - 42.5
     - 70.7 / 77.5
     - not timed
   * - narrow, tree, placement estimate
     - 392
     - 263.2 (27.9)
     - 301.0 (72.4)
     - 37.8
     - 5.6 / 25.6
     - -7.1 / 1.7
   * - narrow, global route, its estimate
     - 1,972
     - 270.8 (31.0)
     - 378.7 (135.2)
     - 107.9
     - 26.6 / 33.1
     - -77.9 / -67.5
   * - narrow, routed, FF extraction
     - 1,972
     - 259.7 (25.1)
     - 297.9 (72.8)
     - 38.2
     - 90.6 / 100.3
     - not timed

The capture clock comes from the die's ``clk`` port through seven levels of
the tree's trunk, about 130 um a net on M4 to M7, to the update engine's
clock gate and its three-level branch of 256 sinks; the launch clock comes
from the ``aclk`` port through the delay chain and a short tree to 32 byte
gates of eight sinks each. The placement estimate puts 82.7 ps (base) and
72.4 ps (narrow) of wire delay on the capture clock and the routed layout
84.7 and 72.8 ps; the global route's estimate puts 134.7 and 135.2 ps there,
and only 13 and 3 ps more on the launch clock. The skew that the repair at
global route saw was therefore 90.4 and 107.9 ps against the 42.5 and 38.2
ps that the routed layouts have, and it padded the bits with 887 (base) and
1,580 (narrow) buffers beyond those after the tree, which the routed layouts
do not need. The tree's own 38 to 46 ps between the two branches is real: it
is the deeper ``clk`` trunk and the update engine's three-level branch
against the ``aclk`` delay chain, which balances the mean of all ``aclk``
registers against the mean of their ``clk`` partners rather than these 256
pairs.

In a one-off session of the router loaded with both corners, as the flow's
repair runs (its script is not kept), the tree stage gave the same slack at
FF as with the fast corner alone (``7.3`` ps minimum and
``25.9`` median with the buffers, ``-16.5`` and ``-6.0`` without, in the
base top), so the mixing of corners that the sign-off command's notes warn
of plays no part here.

Trial after the release: hold at global route on the placement estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/trials/grt_hold_placement.tcl``, given to the top's layout in place
of its ``PRE_GLOBAL_ROUTE_TCL``, repairs setup at global route on the
global route's estimate as before and hold on the placement estimate with
M5's clock wire figures. It is not part of the released flow and lies
outside the top's layout inputs. Both tops were laid out with it from the
release's netlists and slice, at 7 threads, in a build folder of their own::

    make -j1 top-layout VARIANT=narrow ORFS_WORK=build/trial ORFS_FROM=5_1_grt \
      PRE_GLOBAL_ROUTE_TCL=$PWD/flow/trials/grt_hold_placement.tcl ROUTED_HOLD_MARGIN=10

The tree stage of these layouts equals the release's (the write data rows
of the tree stage are the same to the tenth of a ps). Trial 1 left the
routed repair's hold margin at the top's 0; trial 2 set it to 10 ps, as in
the slice. Each was judged by the hold buffer check, the sign-off command's
``slack``, ``electrical`` and ``clocks`` groups, the own flat timing and
skew checks, and ``make write-data-stages``; no other sign-off group, and
no hand-off, ran on them.

.. list-table:: Trial layouts against release 1.2 (hold at FF, setup at SS, ps)
   :header-rows: 1
   :widths: 26 12 22 14 14 12

   * - top, layout
     - hold buffers
     - sign-off setup / hold
     - flat setup / hold
     - port register spread SS / FF
     - write data bits: buffers, min slack
   * - base, release 1.2
     - 2,055
     - +10.5 / +3.3
     - +18.25 / +3.28
     - 25.0 / 31.3
     - 1,445, 70.7
   * - base, trial 1
     - 777
     - +11.6 / -1.6, two repeater inputs over the slew limit
     - not run
     - not run
     - not timed
   * - base, trial 2
     - 808
     - +55.8 / +7.0
     - +58.95 / +7.00
     - 27.4 / 32.0
     - 559, 13.4
   * - narrow, release 1.2
     - 2,477
     - +2.9 / +4.8
     - +10.65 / +4.70
     - 23.9 / 23.8
     - 1,972, 90.6
   * - narrow, trial 1
     - 568
     - +0.2 / +0.1
     - +6.94 / +0.07
     - not run
     - 392, 0.1
   * - narrow, trial 2
     - 604
     - +0.2 / +3.7
     - +6.95 / +3.65
     - 30.0 / 23.4
     - 421, 3.6

Trial 1 of the base missed hold by 1.6 ps on six AXI write data inputs and
left two repeater inputs 10 to 27 ps over the 320 ps slew limit; trial 2's
routed repair, held to 10 ps of hold, passed all three groups in both
revisions. On the trial layouts the write data keep about the tree stage's
buffers (559 base, 421 narrow), and each top's hold buffers fall to 808 and
604, about a third and a quarter of release 1.2's. The narrow top's setup
slack of +0.2 ps is the thinnest figure of trial 2. DEF checksums of trial
2: base ``b0cda329e373…``, narrow ``5f5bf104f102…`` (SHA-256, first 12
digits).

These are trials, not a release: no DRC, LVS, equivalence, gate-level
simulation, scan or power check ran on them, and release 1.2's layouts,
views and figures stand as recorded.

Not checked or open
-------------------

* The readback and error outputs of the slice keep a least output delay of
  0, while the tops of release 1.2 need them 6.0 ps (base) and 4.1 ps
  (narrow) after the slice's mean register clock (``make port-budgets`` on
  both tops). The flat timing proves the pair, since the slice's outputs come
  later than its constraint asks. It is listed in ``signoff/pending``; the
  next slice layout must take -15 ps there.
* The update bus keeps its budget of 35 ps by 5.4 ps in the base top (40.4
  ps measured), and the keys theirs of -25 ps by 8.8 ps (-16.2 ps).
* The surplus on the ``aclk`` to ``clk`` write data in both tops stays in
  release 1.2; its cause is found (The write data, stage by stage) and no
  layout has yet been made without it.
* The change of ``scan_en`` between shift and capture is timed in no mode,
  as in releases 1.0 and 1.1.
* The top's class counts of release 1.1 are those noted from an earlier
  run, whose report was not kept; the narrow top's were not noted.
* The top's clock distribution by construction stays open from release 1.0
  (``signoff/pending``).
