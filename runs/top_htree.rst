Top clock tree
==============

The top's clock is a scripted H-tree (``flow/top/htree.tcl``) with the top's own tree built below
one of its taps. This run started from the placed top of the current floorplan and timed the slices
by the routed slice's models, whose clock tree paths give the slice's own insertion delay (215 to
252 ps at SS).

Trunk. The script reads the eight slice clock pins and pairs them into four columns. The trunk runs
along the strip's middle (y 136.07 um). The first split lies at x 229.90 um, midway between the
branch points at 117.15 and 342.65 um, which lie midway between their columns. BUFx16f buffers
stand at the root, at one feed repeater and at the three splits, and a BUFx12f tap stands in the
first row past each slice's halo, so every slice is reached through the same four buffers and the
same length of wire. The 13 trunk nets keep to M6 and M7 with a rule of double width and spacing.

Top's tree. Built in one call with the tap's net and the 201 nets behind clock gates, the tree left
the gated registers up to 285 ps after the others, by the tree builder's own count. The trees behind
the gates are now built first, and the tree at the tap then balances the gated registers against the
rest. The top's registers then lie within 26.9 ps of each other at SS.

Balance. With its tap after the first split the top's registers came 38.3 ps after the slices'.
The script moved the tap ahead of the split. That left them 2.1 ps early, less than half of one delay
buffer, so none was added::

    slow: slice registers 426.1 ps, top registers 464.4 ps, gap -38.3 ps
    the top's tap moved ahead of the first split
    slow: slice registers 429.6 ps, top registers 427.4 ps, gap 2.1 ps
    one delay buffer adds 40.3 ps, so the top's tap takes 0

Results
-------

Each register is taken midway between its early and late arrival. A slice's registers are its tap's
arrival plus the least and the most clock tree path of its model, taken back from the model's 5%
derates. The limits are those of the specification (Clocking).

=========================  ======  ==============  ===============  =====================
Stage                      Corner  Tap spread      Insertion, max   Spread at registers,
                                   (ps, max 20)    (ps, max 600)    both levels (max 100)
=========================  ======  ==============  ===============  =====================
tree built                 SS      1.1             440.6            27.4
tree built                 FF      1.0             298.2            30.6
global route               SS      13.3            519.4            79.5
global route               FF      10.4            357.7            67.2
global route, repaired     SS      11.8            524.9            82.1
global route, repaired     FF      9.3             364.8            72.3
=========================  ======  ==============  ===============  =====================

At global route the top's registers spread from 26.9 to 64.9 ps at SS. The longer branches of its
tree, mostly behind clock gates whose registers lie across 150 um of strip, get longer routes than
the tree builder priced. A rule of double spacing on every level of the tree changed nothing, and a
shorter distance between tree buffers (50 and 30 um, in a trial) made it worse (insertion 515 and
649 ps). The
spread stays within the limits, but it drives the hold repair at global route (Top routing).

Not checked: detailed routing and extraction, which will give the trunk's figures anew, and flat
timing of both levels.
