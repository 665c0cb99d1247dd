Top routing and first whole sign-off
====================================

The top was taken to GDS in both revisions on the slices' final views (LEF
and a Liberty file for each corner, each written in a session of its own),
with the top RTL of commit 79c606a. Three long paths of the trial placement
were cut in the RTL first, each with a register stage whose behaviour at the
ports the specification already allowed: the counter snapshot now picks one
word for each column next to its counters and registers it at mid-span, the
error log reduces the slices' reports in a stage of its own, and each slice's
``rb_done`` is registered under its column. The testbench passed unchanged.

Global routing first overflowed above the keep-out, where the strip's
east-west wires pass 10 um of strip, and at the slices' pin edges, where the
slice LEF's obstructions reached past its outline and covered the ground just
outside its pins. The flow now clips those obstructions to the outline, keeps
the strip's units in their fences and sets per-layer adjustments for the
top's global route. Detailed routing of the base revision ended with no
violations after 8.5 minutes on four threads.

The whole sign-off run of the base revision (``signoff run
signoff/lpm_top.toml -D variant=base``) gave, among its first results::

    PASS  size, design, placement, equiv, rtl, bench, coverage, parasitics,
          electrical, corners, grid, macros, power, gatesim
    FAIL  structure    s_axi_bresp[0], s_axi_rresp[0] constant; s_axi_awaddr[1:0],
                       s_axi_araddr[1:0] unread
    FAIL  crossings    u_slice*.err_target[3] (asynchronous) to u_error_log.target_q
    FAIL  slack        setup/func/SS: -0.009412 ns, rst_n to u_slice7/rst_n;
                       3 of 8383 endpoints miss, by 0.01569 ns in all

The first two are listings, not faults: the slave answers only OKAY and
SLVERR, its registers are words, and bit 3 of a slice's error target is a
constant that the slice's timing view gives no clock. They are now listed in
the configuration with their reasons, and a run of those two checks alone
passes. The setup miss is the raw ``rst_n`` from its pin at the centre of the
south edge to the east-most slices: 410 ps of input delay, then 266 ps of
buffered wire to ``u_slice7/rst_n``, which arrives with a 158 ps slew, 9.4 ps
after the slice's register needs it. It is listed in ``signoff/pending``; the
fix is an ECO on the routed database that sizes up the last buffers of that
tree, or a reset register stage in the strip, which the specification's reset
timing does not allow without a change.

Not reached before this record was written: the rest of the base run
(routing, clocks, constraints, IR drop, DRC, LVS, mutants, levels, record) and
any whole run of the narrow revision.

Later lines of the same run::

    PASS  clocks, exceptions, sdc, mutants, lvs
    FAIL  constrained  8 endpoints are unconstrained: u_error_log.target_q[3], [7], ... /D
    FAIL  ir           drop/VDD: 3.609 % (at most 2), 25.3 mV at u_slice0 (165.543, 214.851)
                       drop/VSS: 3.7437 % (at most 2), 26.2 mV at u_slice4 (579.591, 213.965)

The unconstrained endpoints are the error log's copies of bit 3 of each
slice's error target, the same tied output as above. The top's constraints
now state it with a case analysis on ``u_slice*/err_target[3]``, and a run of
the crossing, constraint, exception and SDC checks alone passes with it (the
crossing listing is then not needed). The IR drop is a real miss: the worst
points are inside the north-row slices, 3.6% and 3.7% below the supply
against the top's 2% share, and stand in ``signoff/pending``.

The routing check then failed on the real slice LEF::

    FAIL  routing      rules/Metal_Spacing/M2 to M6: 19, 19, 222, 269, 82
                       rules/Short/M5: 3576, e.g. _02741_ and inst:u_slice1 at 112.380 45.079 um

Every marker lies at a slice's north or south edge. The slice's core equals
its die, so its supply rails stand 23 nm past the outline and its LEF's
obstructions with them. The top's router was given a copy of the LEF with
the obstructions clipped to the outline, to reach the pins at the edge, and
its wires then run where the real obstructions are. The fix belongs in the
slice: a core inset from the die, so that nothing of it lies past its
outline, and the unclipped LEF at the top.
