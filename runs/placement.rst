First placements of both levels
===============================

Both runs used the RTL while it was still being finished, so they judge the floorplans, not the
final netlists.

Slice (commit 75125ff). The outline came out at 102.9 by 113.4 um, not the plan's 108 by 95. The
RAMs sit flush at the side edges and block M4 over their height, so the 276 ring pins at two M4
tracks each need a 28 um band above them, which sets the height. The area at 56% then sets the
width. Utilization was 54.9% after the scan swap and 56.7% after placement. The worst path,
+59.5 ps, runs from the chain regfile's read data through the settled-flag lookup into the bind
queue flags. Hold before the tree was -27 ps, mostly on the ring inputs budgeted at -20 ps.

Top (commit 449ff63). The die is 459.7 by 272.2 um: four slices and three 9.99 um channels wide,
two slices and a 45.4 um strip high. The strip's height came from trial global routes: 1.0% of the
die over capacity with a 36 um strip, 0.5% at 40.5 um and 0.1% at 45 um. Placed WNS was +30.5 ps
on the AR register 217 um from the east pins. Two slice budgets were exceeded: ``alloc_*`` used
657 ps outside the slice against 500 (gates between the pin and the top's capture register, fixed
in 415a8c6), and slice 0's ``ring_in`` used 501.6 ps (the injection register 150 um away, open).
Placement added 15,635 repair buffers, so the top placed at 42,801 cells.

An IR estimate of the placed top at 404 mW, with each slice counted at an estimated 45 mW, gave
2.56% on VDD and 2.80% on VSS against the top's 2.0%. This is open. Clock trees, routing and the
sign-off command's layout checks were not run on the top.
