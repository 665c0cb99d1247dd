Slice floorplan, second version
===============================

The first slice floorplan (195.05 x 105.03 um, 8 um pair channels, a north and
a south band) held the routed cells of the frozen RTL at 29.7% by the old
floorplan check, and at 24.6% once the check counted the free area as the core
less the union of the SRAM halos (abutting backs share theirs, taps are not
cells). The specification's goal on the slice is a die of at most 17,300 um2,
which is 50% on the first layout's 1,628 um2 of routed cells. The plan
(Floorplan, Slice) derives the new outline; this record holds the runs that
chose it, all at commit d45984a's flow with trial settings on make's command
line.

Trials at global route
----------------------

Each trial was laid out to global route with the tree built under a 20 ps
skew bound, a placement density of 0.60 and a 10 ps hold margin.

.. list-table::
   :header-rows: 1

   * - trial
     - A
     - C
     - B
   * - pair channel, east channel (um)
     - 5.4, 5.4
     - 6.5, 5.2
     - 7.0, 7.5
   * - south band, SRAM row at y (um)
     - 10.53, 10.80
     - 8.37, 8.64
     - 6.21, 6.48
   * - die (um)
     - 179.064 x 96.120
     - 183.222 x 93.960
     - 187.542 x 91.800
   * - gcell edges over the derated capacity
     - 16, all with free tracks
     - 42, all with free tracks
     - 22, all with free tracks
   * - setup slack at global route, SS
     - +30.7 ps
     - +25.5 ps
     - +22.5 ps
   * - hold buffers (tree step + global route)
     - 1,841 + 1,181
     - 1,747 + 981
     - 1,734 + 656
   * - design area less the SRAMs (taps included)
     - 1,803 um2
     - 1,772 um2
     - 1,736 um2

In trial A the east channel stayed nearly empty while the band filled (see
the picture below); in trial B the cells spread over the channels beside the
read data and over the band. Trial B was taken. Its hot spot is the band at the
readback pins (x 106 to 114 um), where a few gcells took one or two tracks over
the router's derated capacity::

    violation type: Horizontal congestion
        comment: capacity:24 usage:26 congestion:2
        bbox = (114.0000, 1.1400) - (114.5700, 1.7100) on Layer -

.. image:: images/lpm_slice_trial_b_grt.png
   :width: 600

Trial B to GDS
--------------

Taken on to detailed routing, trial B routed with four M4 spacing faults,
where the floorplan had snapped each SRAM to the site grid and so left the
abutting backs 0.02 um apart::

    violation type: Metal Spacing
        srcs: inst:u_sram_s1b.u_macro inst:u_sram_s2a.u_macro
        bbox = (41.7220, 6.4800) - (41.7420, 90.4800) on Layer M4

The floorplan check read 1,638.92 um2 of cells in 3,257.64 um2 of free area,
50.3%, over the 50% bound. The SRAMs now abut exactly, the east channel grows
from 7.5 to 8.3 um (die 188.352 x 91.8 um = 17,291 um2, at the goal's edge),
and hold is repaired with a 6 ps margin instead of 10.

The slice of record
-------------------

Laid out with the slice flow of d45984a; the flow after the scan-stitch merge
(0542fd1), whose stitch leaves a slice's chains as they were, rebuilt it in a
separate work folder to the same netlist, DEF, SPEF, chain map and views, byte
for byte (the GDS differs only in its date).

.. list-table::
   :header-rows: 1

   * - figure
     - first floorplan (a73f7fb)
     - second floorplan
   * - die
     - 195.048 x 105.030 um = 20,486 um2
     - 188.352 x 91.800 um = 17,291 um2
   * - routed cells, no fill or taps
     - 1,628 um2
     - 1,667 um2
   * - free area (core less the union of SRAM halos)
     - 6,609 um2
     - 3,338 um2
   * - utilisation, floorplan check
     - 24.6%
     - 49.9%
   * - tree: latency and skew at SS (tree builder)
     - 220.8 to 293.4 ps, 72.6 ps
     - 262.1 to 274.6 ps, 12.4 ps
   * - hold buffers (cells named by hold repair)
     - 2,248
     - 2,480
   * - setup slack at SS (flow's final report)
     - +40.5 ps (sign-off)
     - +23.1 ps

The bounded tree balanced the gated and free branches at SS, but the hold
buffers did not fall. Of the 2,480, 662 drive flip-flop SI pins, 468 D pins,
234 SRAM write-data pins, 961 are links of longer chains and the rest feed
other cells. Timing a trial's tree at both corners showed why: the tree is
balanced at SS, and at FF its registers lie up to 52 ps apart over both
corners (the tree builder's own figure), because the free branches pass more
buffer stages than the gated ones, which scale differently. Hold at FF then
fails on scan links between neighbouring flip-flops under different leaves
(102 SI ends below 0 ps, 426 below 10 ps), and on about 340 input ports, whose
minimum input delay of 0 counts from the mean insertion delay. No setting of
the tree builder that we tried moved the FF spread (smaller leaves of 16 sinks
within 25 um, no inverters, only large buffers, LVT, SLVT or RVT clock gates:
52.2 to 57.1 ps). Ordering the scan chains by clock leaf after the tree is
built, which would remove most SI buffers, is not done.

Sign-off
--------

One whole run of the sign-off command on this slice, with ``--record``
(``runs/signoff.csv``, rows ``lpm_slice``), ended in SIGNOFF PASS; a first whole
run without ``--record`` had passed every check but ``record``, which had no
row for the new name. From the recorded run::

    PASS  slack        36 of 36 items passed, 197 s
    PASS  clocks       10 of 10 items passed, 579 s
    PASS  ir           2 of 2 items passed, 676 s
    PASS  drc          3 of 3 items passed, 1151 s
    PASS  gatesim      24 of 24 items passed, 1242 s
    PASS  mutants      2 of 2 items passed, 1462 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: ... die_area_um2=17291 core_area_um2=17140 cell_area_um2=1666.8 ...
      setup_slack_ns=0.025951 hold_slack_ns=0.004562 ...
    SIGNOFF PASS lpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first floorplan, base (slice sign-off 3)
     - second floorplan
   * - setup at SS
     - +40.5 ps
     - +26.0 ps
   * - hold at FF
     - +9.3 ps
     - +4.6 ps (an SRAM write-data pin)
   * - clock skew (sign-off figure)
     - 30.7 ps
     - 23.0 ps
   * - port skew at SS
     - 
     - 11.9 ps
   * - clock-pin slew at TT
     - 30.0 ps
     - 28.3 ps
   * - static IR drop
     - 0.46%
     - 0.67% (VDD), 0.57% (VSS)
   * - power (sign-off's estimate)
     - 
     - 66.3 mW

The hold margin is thinner than before (6 ps of repair margin against 10).
Flat timing at the top reads hold inside a slice a few ps worse than the slice
alone; the project's flat-timing check on the tops is the one that judges it.
