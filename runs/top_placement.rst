Top trial placement
===================

The top was placed in both revisions on an interim abstract of the slice (a
LEF and Liberty written from the slice's clock-tree database), with the top's
own netlist (8,230 cells). Every figure here rests on that abstract and is an
estimate.

The strip was first 40 um tall, as planned. Its trial global route overflowed
by 11,835 tracks above the keep-out, where a 40 um strip leaves 5 um for the
strip's east-west wires. At 45 um (north margin 5 um, die still 272 um) the
same trial overflowed by 248 tracks, and the floorplan keeps 45 um.
Timing-driven placement buffered the long strip nets while spreading and
raised the trial overflow from 1,527 to 5,602, so it is off at the top.

.. list-table::
   :header-rows: 1

   * - setup WNS at SS (ps)
     - base placed
     - base after a trial repair
     - narrow placed
     - narrow after a trial repair
   * - key inputs
     - -49.1
     - +45.4
     - -161.6
     - +11.6
   * - ``key_ready``
     - +25.7
     - +51.9
     - +48.5
     - +61.5
   * - ``res`` outputs
     - +184.5
     - +194.9
     - +125.7
     - +171.5
   * - bus stage to slices
     - -290.8
     - +54.9
     - -280.4
     - +44.2
   * - worst overall
     - -603
     - -81.1 (``rst_n``)
     - -518.5
     - -12.8 (counter snapshot)

The trial repair ran once in memory after placement and is not a flow stage.
It added about 12,000 buffers on the long strip nets. The worst paths left are
``rst_n`` from its pin to all eight slices, the counter snapshot from the
registers at the west end to the counters under every column, and the error
count to the AXI read data.

The scan chains of the top's ``clk`` logic came to 1,104 and 1,105
flip-flops, over the plan's 1,000, because the top has about 2,200 ``clk``
flip-flops rather than the 1,400 planned. The trial IR estimate at the bump
points, with 60 mW a slice, was 1.85% on VDD and 1.36% on VSS against the
top's 2% share.
