Top route on the slice's own abstract, and the ECO rounds
=========================================================

This record covers the top's third pass to GDS, on a machine rebuilt from the committed files:
the slice's abstract with the layout's own shapes, the new power grid (``top_grid.rst``), the
route stage without its late slew repair, and the ECO stages on the routed top. Figures are the
router's timing at SS and FF with 5% OCV unless marked as sign-off's.

Slice abstract
--------------

Report lines (top whole sign-off at 26aec95)::

    routing     3,576 M3 shorts and about 350 spacing faults at the slice edges

The top's router read the slice's abstract through a copy with its obstructions cut back to the
outline, while sign-off read the abstract as written. The abstract is now written from the
slice's own shapes, with one obstruction over the outline on M1 to M5 added
(``flow/slice/views.tcl``), and both read it as it stands. The placed and the routed abstracts
agree in size and pins (8,675 lines each); a copy with one pin moved makes the top's check stop.
The slice's sign-off on this machine gave SIGNOFF PASS with the same figures as at 4d3a311 (setup
+46.6 ps, hold +8.5 ps).

Route stage
-----------

The previous pass ended its route stage with ``repair_design -slew_margin 25`` after hold repair,
for the nine slews that sign-off found. On this build that added about 11,000 buffers (64,812
cells against 53,501), and setup fell from +14.0 ps to -203.2 ps at global route and ended at
-157.6 ps, on long buffered paths into ``u_xbar.g_merge[*].data_n_q``. That repair was taken out;
slews and the last hold misses go to an ECO on the routed top instead.

ECO rounds
----------

After detailed routing the top had 26 pins over the 320 ps slew limit (worst 469 ps at
``rebuffer4530/A``, behind a BUFx24 on a long wire) and hold -9.9 ps at FF (39 endpoints, FIFO word
paths in ``u_range``, with the capture clock 60 ps after the launch).

A first try ran the design repair over the whole routed top, with a 10% slew margin. It found
409 slews, 2,253 long wires and 7,004 nets over the slices whose edges it also sharpened; it added
7,227 buffers, touched 21,492 nets, and its detailed route was still at 464 violations after 12
rounds, when it was stopped.

The ECO stages (``flow/top/eco.tcl``, ``flow/top/eco2.tcl``) now:

1. read the routed top and its SPEF at both corners;
2. make the driver of each net over the slew limit the strongest cell of the same function and
   flavour, in up to three rounds;
3. buffer, by design repair, only the nets whose driver is already the strongest, with every other
   net held untouched;
4. repair hold to 2 ps at FF (first round only);
5. legalize, take up the wires of every net of a cell that was added, moved or resized, and route
   those again incrementally;
6. extract, and write the round's views.

The second round repeats steps 1 to 3 and 5 to 6 on the first round's routes.

Sign-off found what the router's timing did not: 17 slews up to 0.343 ns on the clock gates' SE
pins in ``u_range`` and on two buffers of the scan enable (first ECO build, below). The
functional constraints hold ``scan_en`` and ``scan_mode`` constant, and the router's timing then
checks no slew on their nets. The ECO now lifts that case analysis while it reads and repairs
slews.

Results
-------

=========================  ============  ============  ============  ============  ============
Figure                     Global route  Global route  Routed,       First ECO     Second ECO
                                         repaired      extracted     round         round
=========================  ============  ============  ============  ============  ============
Setup WNS, SS (ps)         -150.7        +14.0         +28.5         +13.5         +13.5
Hold WNS, FF (ps)          -77.4         -14.7         -9.9          +6.6          +6.6
Pins over the slew limit   n/a           n/a           26            5             1
Cells                      38,877        48,499        48,499        50,574        50,578
Hold buffers (area share)  0.14%         8.28%         8.28%         9.49%         9.49%
Tap spread, SS / FF (ps)   27.5 / 24.3   31.0 / 26.6   7.7 / 6.1     7.7 / 6.1     7.7 / 6.1
Insertion, SS / FF (ps)    519.8/358.5   520.4/358.8   487.3/320.0   487.5/320.2   487.5/320.2
Spread at registers, both  105.5 / 94.8  105.4 / 95.5  64.7 / 48.3   63.9 / 47.6   63.9 / 47.6
levels, SS / FF (ps)
Router violations          n/a           n/a           0             0             0
=========================  ============  ============  ============  ============  ============

These columns are the build of 408c6f5 with the slews read as before (scan nets unchecked). Global
route overflow is 0. The first ECO round put 2,057 hold buffers in for 39 endpoints, which the
hold repair counts as +0.1% of area; the hold share rose from 8.28% to 9.49%, under the
specification's 10%.

Sign-off of that build (``signoff run signoff/srt.toml``, whole run)::

    PASS  slack        setup and hold met in both modes at every corner
    OPEN  electrical   slew/func/SS: 17 pins over; worst u_range.g_fifo[7].g_word[5].u_word_gate.u_icg/SE 0.3432 ns
    OPEN  ir           drop/VDD: 2.1863 % (at most 2), 15.3 mV at u_slice7 (399.111, 25.959)
                       drop/VSS: 2.3171 % (at most 2), 16.2 mV at u_slice0 (399.186, 244.27)
    PASS  gatesim, lvs, power, corners, parasitics, grid, macros, equiv, rtl, bench, coverage, mutants

The routing, DRC, slack, gate-level and levels rows of the pending list no longer failed and were
removed (``signoff_top2.rst``).

With the slews read on the scan nets too and aimed at 304 ps (45bd3a7), the first round found 68
pins over 304 ps, made 37 drivers stronger and buffered 15 nets, and its routes left 3 pins over;
the second round left none. Setup is +13.2 ps at SS and hold +6.6 ps at FF in the router's timing,
with 50,596 cells and the hold share at 9.49%. Sign-off of that build passes electrical (13 of 13)
and slack, and misses only the drop. Its ECO databases were made by the committed ECO scripts
under a scratch output path and then put in the build, to save a second route of the same
netlist.
