Top route to GDS
================

This run takes the top from synthesis to a merged GDS on the routed slice whose strip-edge pins
are on M3 alone. Detailed routing ends with no violations and no antenna violations, and the
final views (``final.def``, ``final.v``, ``final.spef``, ``final.gds``) are written. Every figure
below is the router's own timing at SS and FF with 5% OCV, on extracted parasitics where so marked.

Slices on the tracks
--------------------

With one vertical pin layer, a slice turned by 180 degrees meets the top's M3 tracks wherever its
west edge lies 18 nm past a multiple of 36 nm, so place_macro finds a place for every slice. The
floorplan now reads the pin layer and its track pitch from the slice's abstract, sets the slices
out one pitch (36 nm, was 144 nm) closer than the channel allows, and stops when any slice keeps a
pin off its tracks::

    slice strip-edge pins on M3, track pitch 0.036 um
    u_slice3 R0 at (9.108, 158.736), pins off the tracks: none
    u_slice4 R180 at (9.126, 0.000), pins off the tracks: none

All eight slices report none, and the channels are 9.936 um.

Pins under the slice's obstruction
----------------------------------

The first detailed route on these places left 4,426 violations, 3,576 of them M3 shorts between a
top net and a slice, one at each M3 pin of every slice (y 113.4 um for row B, 158.7 um for row A).
The slice's abstract blocks every layer over the slice's bounding box, and its supply pins reach
23 nm past the outline, so the obstruction also covers the last 23 nm of the way into each pin.
No signal wire of the slice leaves its outline (the supply straps end 9 nm past it, and stay in
the abstract as pin shapes). The top now reads the abstract through a run-time copy whose
obstructions end at the outline (``flow/top/abstract.tcl``). A trial detailed route of the same
netlist with that copy converged to 0 violations.

Clock balance
-------------

On the new slice's models the top's registers came 64.0 ps after the slices' at SS, and 22.6 ps
after with the top's tap ahead of the first split. The balance step now also puts delay buffers in
front of the split, which delays the eight slices alike. One buffer (36.8 ps) left the top 6.8 ps
early. The trunk's rule of double width and spacing had never been applied (the layer range was
written ``M6-M7``, which the rule skips with a warning), and now is.

Hold
----

The hold buffers of the previous pass (10.68% of the cell area) came from two repairs. Hold was
repaired on placement estimates (4,114 buffers) and again on global routes (10,185 more), and the
two disagree by tens of picoseconds, because the tree's routed branches come out longer than the
tree builder priced them. The first repair also lengthened the ``cmd_data`` paths into
``u_cmd.in_data_q``, which then missed setup by up to 33.6 ps. Hold is now repaired once, on the
global routes. The top's registers then need 10,631 hold buffers (7.75%), and the link registers
meet setup with 113 ps to spare in the extracted timing.

Two other fixes were tried and dropped:

* Moving the clock pins of the gates that capture slice outputs (``u_xbar.g_capture[*]``) and the
  AXI read data up their trees, by hold slack read on global routes. It took hold buffers to
  9.02%, but the moved gates loaded the upper tree, so the top's registers spread from 452 to
  644 ps at SS at global route, over the insertion limit of 600 ps and the spread limit of 100 ps.
* A hold margin of 12 ps in place of 5 ps at global route. It needed 14,785 buffers (10.88%) and
  still left -1.4 ps at FF once extracted.

With the scan data ports cut in functional mode, the flow no longer repaired hold from
``scan_in`` into each chain's first flop, which shift mode still times. The sign-off command's
first run on this layout found those paths up to 44 ps short in shift at FF (below). The route
stage now lifts the cut for its hold repair alone. After that change one path misses hold at FF
by 1.5 ps in the router's timing, a word register's output into the scan input of the next word
of the range builder's FIFO (``u_range.g_fifo[5].g_word[0].word_q[11]`` to ``g_word[1]``).

Results
-------

=========================  ===========  ===========  ===========  ===========  ===========
Figure                     Previous     Placed       Global       Global       Routed,
                           pass, GR     (this run)   route        route,       extracted
                           repaired                               repaired
=========================  ===========  ===========  ===========  ===========  ===========
Setup WNS, SS (ps)         -123.5       +38.9        -56.7        +15.4        +30.1
Setup TNS, SS (ps)         -836.2       0            -582.4       0            0
Hold WNS, FF (ps)          -5.9         n/a          -73.9        -10.3        -1.5
Hold TNS, FF (ps)          -55.0        n/a          -40,260.7    -18.5        -1.5
Cells                      55,172       39,577       42,894       53,501       53,501
Hold buffers (area share)  10.68%       0            0.02%        7.75%        7.75%
Tap spread, SS / FF (ps)   11.8 / 9.3   n/a          14.0 / 13.2  15.5 / 14.2  7.6 / 5.4
Insertion, SS / FF (ps)    524.9/364.8  n/a          482.6/334.3  490.7/341.3  466.6/302.5
Spread at registers, both  82.1 / 72.3  n/a          72.3 / 75.3  79.8 / 82.1  69.1 / 42.2
levels, SS / FF (ps)
Router violations          stopped      n/a          n/a          n/a          0
=========================  ===========  ===========  ===========  ===========  ===========

Global route overflow is 0. The limits of the specification (Clocking, Targets) are 20 ps of tap
spread, 600 ps of insertion, 100 ps of spread at the registers and 10% of hold buffers. The SPEF
holds the 13 trunk nets and the delay buffer's net. The GDS merge wrote 375 cells, with only the
fake memories empty.

Sign-off
--------

``signoff run signoff/srt.toml --only slack,electrical,clocks`` on the layout before the ``scan_in``
change passed electrical (13 of 13) and clocks (16 of 16), with a setup slack of +34.1 ps in every
mode and corner. Slack failed on hold::

    fail hold/func/FF: -0.011689 ns (at least 0), u_slice4/rsp_data[146] to u_xbar.g_capture[4].data_q[146]$_DFF_P_/D; 45 of 29942 endpoints miss, by 0.1872 ns in all
    fail hold/shift/FF: -0.04355 ns (at least 0), scan_in[38] to u_cmd.in_data_q[140]$_DFF_P_/SI; 52 of 29982 endpoints miss, by 0.3411 ns in all

The shift misses (also 7 at SS and TT) led to the change above. The functional misses are slice
outputs into the crossbar's capture registers, which the router's own extraction had passing,
probably because its one extraction serves both corners and reads hold at FF a few picoseconds
better than the sign-off command's.

The same run on the final layout, with the ``scan_in`` hold repaired, passed clocks (16 of 16)
with a setup slack of +25.0 ps, and the shift misses from ``scan_in`` are gone. It fails two
checks::

    fail hold/func/FF: -0.011954 ns (at least 0), u_slice4/rsp_data[146] to u_xbar.g_capture[4].data_q[146]$_DFF_P_/D; 39 of 29942 endpoints miss, by 0.1635 ns in all
    fail slew/func/SS: 9 pins over; worst load_slew16369/A 0.3504 ns (at most 0.32), u_range.beat_data_q[99]$_DFF_P_/D 0.35 ns (at most 0.32)

The hold misses are the same slice-to-capture paths, also seen in shift at FF. The slew misses
are new in this layout. The worst is a BUFx3 that setup repair put in on the global routes
(``rebuffer7227``), driving the BUFx12f ``load_slew16369`` of placement's slew repair, on a net
that reaches ``u_range.beat_data_q``. A slew repair after the timing repairs on the global routes,
with some of the limit in hand, is the next step. Neither miss was worked on again before this
record was written.

Not checked here
----------------

Flat timing across both levels, the sign-off command's whole run, and the slice's own fix of its
abstract (obstructions ending at its outline), after which the top's copy would change nothing.
