First DRC and LVS of the filled GDS
===================================

The decks ran on the first filled GDS (flow of commit b7c3c26, 44 minutes for
DRC with the extra rules and 26 for LVS at 4 threads). LVS passed, with the
kit's SRAMs compared at their pins. DRC found two causes.

::

   FAIL  drc   fail rule/NBL.c: 8 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (1782.24, 1036.95) ...
               fail rule/NBL.d: 8 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (1782.24, 1018.80) ...
               fail rule/NW.b1: 20 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1514.18, 1717.53) ...
               fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1340.64, 956.34)

Every NW.b1, NBL.c and NBL.d marker lies on a joint between two macros: the
joints inside each lane row (x = 827 and 1514 um, 1.39 um apart) and the one
between the two tracked tables of a pair (x = 1782 um, 0.96 um apart). The
plan let macros in a row abut because their signal pins are all on one edge,
but the macros' wells and buried n-layers reach their sides. The floorplan
now keeps 5 um between macros side by side, and its check fails on the old
layout. The rows grow by 10 um and the east strip stays above 450 um.

TM2.c asks at least 25% TopMetal2 over the whole block. The requirements give
TopMetal2 to the chip and ask fill on Metal1 to TopMetal1 only, so the block
draws none, and the item stands in ``signoff/pending``.
