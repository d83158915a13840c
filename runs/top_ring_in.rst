Slice 0's ring input against its budget
=======================================

The first top placement (First placements of both levels) brought slice 0's ``ring_in`` to its pins 501.6 ps after
the clock, against the input budget of 500 ps (the specification's Slice port budgets). The path
still had slack, which is why placement left it so: the slice's model puts its ring register right
behind the pins, so the top saw 115 ps to spare and never had reason to shorten the wire.

Cause. The injection register (``u_ring.head_*``, 276 bits) drives only slice 0's ``ring_in``, whose
pins sit in the outer half of the slice's east edge (y 244 to 271 um). Timing-driven placement kept
the register in the strip beside its own inputs, the read data and the burst table, 65 um west of the
die's edge and 120 um below the pins. Repair then filled the 185 um with twelve BUFx2 repeaters at
about 41 ps each::

    u_ring.head_row[0]$_DFF_P_/QN   62.7   (385.1, 150.4)
    rebuffer8070 .. rebuffer15925   five BUFx2 east along y 151.5
    rebuffer15926 .. rebuffer15932  seven BUFx2 north along x 452.8
    u_slice0/ring_in_row[0]        583.7

The crossing register at the west end had the same fault on the far side: it stood in the west
margin from y 119 to 210 um, so slice 4's ``ring_in`` (outer half of its west edge at R180, y 0 to
27 um) got 544 ps once the floorplan put the slices on tracks.

Fix. Both registers now have a box in the die's end margin, as wide as the margin and 40 um high,
centred on the mean height of what they join. The crossing register stands midway between slice 3's
``ring_out`` and slice 4's ``ring_in`` (y 116 to 156 um). The injection register stands midway
between the strip's middle and slice 0's ``ring_in`` (y 183 to 223 um), so that its inputs keep
slack too.

================================================  =========  ===============  ====================
Run                                               Slice      Worst ring_in    Into the injection
                                                             (ps, max 500)    register, slack (ps)
================================================  =========  ===============  ====================
first placement, placed slice views               0          501.6            n/a
no boxes, slice views from its clock tree         0          588.8            n/a
no boxes, slices on tracks, same views            4          543.9            +117.2
with boxes, same views                            4          326.4            +61.9
with boxes, placed slice views (this build)       4          388.5            n/a
================================================  =========  ===============  ====================

Figures are the top's arrival at the slice pins with ideal clocks at SS, from the placement's own
budget report. In this build the worst ``ring_out`` uses 398.9 ps of its 500. The trials with the
slice views from its clock tree stage used views written in a scratch folder, before the routed
slice's views existed. Flat timing of the ring hops was not run.
