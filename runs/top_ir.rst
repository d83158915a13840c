Top static drop
===============

The top's share of the 3% limit on static drop is 2.0% (the specification's Power). The estimate
(``make top-ir``) takes the placed top at the typical corner, counts each slice at 45 mW, and feeds
each rail at its bumps: 16 um pads on a 25 um grid, VDD and VSS alternating.

The first placement's record gave 2.56% on VDD and 2.80% on VSS. The same flow on today's slice
gives 1.98% and 1.52%, so that figure belonged to the earlier slice outline and grid, and we did
not chase it further.

Cause of what is left. On both rails the worst point is a slice, at the node by which the estimate
draws the slice's current, on its rails in its outer half, 26 to 28 um from the die's edge (VDD at
``u_slice7``, 399.2 and 26.0 um, VSS at ``u_slice0``, 399.3 and 244.3 um). The strip's own cells
see at most 0.83% on VDD and 0.76% on VSS.

Fix. Each pad used to feed only the one M9 strap of its net nearest its centre. M9 straps stand
10 um apart, so a 16 um pad covers one or two of its net, and it now feeds every strap under it, at
five points over its height. The sign-off command gets the same pads as ``power.sources``, one point
a strap at the pad's centre.

=======================================  ==========  ==========
Run                                      VDD drop    VSS drop
=======================================  ==========  ==========
first placement (earlier slice)          2.56%       2.80%
one strap a pad                          1.98%       1.52%
every strap under a pad (this build)     1.96%       1.39%
trial: M8 and M9 at 2.0 um, 8.1/8.0 um   1.54%       1.11%
=======================================  ==========  ==========

The trial with wider and denser M8 and M9 straps read 0.4% less, but its extra via stacks from M8 down
to the strip's M5 straps cut through M6 and M7: at global route the trunk's taps spread by 28.5 ps and
the registers of both levels by 149 ps, against 10.3 and 68.3 ps with the grid as it is. It was
not kept.

Open. VDD stays 0.04% under the share, on an estimate that reports each slice at one node.
The sign-off command's own drop analysis needs the routed top and was not run.
