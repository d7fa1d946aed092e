OCC placement regions
=====================

This run took the RTL of commit 1c475ff (both read-port fixes of run 03 merged, the RTT update and drain decision
registered) through synthesis and into placement, with each OCC held in a small exclusive region beside its clock pin
and clk_tx moved to the middle of the west edge. Synthesis gave 89,417 cells and 25,390 um2 with the macros.

Global placement with the pins placed (stage 3_3) failed after 430 iterations:

::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    Divergence occured in 1 regions.
    [INFO GPL-1012] Total routability artificial inflation: 10070.06 (+69.29%)
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,
    and the HPWL has significantly worsened.

The region of OCC B (5 x 2.2 um, 16 cells) kept an overflow near 0.19 that rose again, while the routability mode
inflated the other cells by 69% to clear it. The regions were dropped. The OCC cells are now moved next to their pins
by ``occ_place.tcl`` after global placement, and detailed placement legalizes them (run 05).

=================================  ==================  =================
Figure                             Run 02              Run 04
=================================  ==================  =================
Cells after synthesis              88,038              89,417
Global placement, stage 3_3        completed           GPL-0307 at 430
Routability inflation              not recorded        +69.3%
=================================  ==================  =================
