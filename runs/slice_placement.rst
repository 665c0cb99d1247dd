Slice trial placement
=====================

The first layout of ``lpm_slice`` took the synthesized netlist (6,543 cells at
that point in the RTL) through floorplan, global and detailed placement and
the clock tree, in both revisions, with the slice constraints at SS, 5% OCV
and 30 ps of setup uncertainty. Placement density was 0.62 and the global
route adjustment 0.20 on every layer.

.. list-table::
   :header-rows: 1

   * - figure
     - base placed
     - base clock tree
     - narrow placed
     - narrow clock tree
   * - cells / free rows
     - 18.6%
     - 20.8%
     - 20.5%
     - 22.7%
   * - setup WNS / TNS at SS
     - +1.6 / 0 ps
     - +26.5 / 0 ps
     - +25.5 / 0 ps
     - +23.2 / 0 ps
   * - hold at SS
     - 
     - +10.0 ps
     - 
     - +10.0 ps
   * - cells
     - 7,584
     - 9,182
     - 7,604
     - 9,059

The worst placed path ran from the trie's group count through the group sum
and the RES address muxes to ``u_sram_res/addr_in``: a ripple adder of about
nine full adders, and a last gate that drives 17 fF over BMb and RES. It met
the clock, so no RTL change followed. After the tree the worst path was the
bitmap read through the mask and the 16-bit popcount (+26 ps).

Two things were found for later runs:

* Hold repair inserted 1,410 buffers against the planned 600. About 420 sat on
  the key and bus inputs, whose minimum input delay is zero, about 250 on scan
  links and about 300 on SRAM write data.
* The S1 channel and the last channel were nearly empty, because the readback
  row register takes all nine read buses and sits by the south pins.

Not run here: routing, sign-off and the shift mode's own timing.
