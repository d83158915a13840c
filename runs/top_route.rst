Top routing
===========

The top's route stage (``flow/top/route.tcl``) stops at detailed routing, so the top has no routed
layout yet. Global routing and the repairs before it run.

Pins of the row B slices
------------------------

Detailed routing stops at once: the router finds no way into 1,008 slice pins, every one of them
on a slice of row B, which stands at R180. The slice puts its strip-edge pins on its own M3 tracks
(36 nm pitch, 9 nm offset) and M5 tracks (48 nm pitch, 12 nm offset). Turned by 180 degrees, a pin
at x within the slice lands at x0 + W - x. The M3 pins then meet the top's tracks
only where x0 + W is 18 nm past a multiple of 36 nm, and the M5 pins only where it is 24 nm past a
multiple of 48 nm. Both ask for an odd and an even multiple of 6 nm, so no place of a turned slice
puts both layers on tracks, whatever its width. At R0 both meet at any x0 on a 144 nm grid.

The floorplan now places each slice with place_macro, which moves it onto the nearest place where its
pins meet the tracks. Row A is on tracks. For row B it finds none, so the slice keeps its computed
place, and the floorplan lists what is left::

    u_slice3 R0 at (9.360, 158.736), pins off the tracks: none
    u_slice4 R180 at (9.261, 0.000), pins off the tracks: M5 203 M3 264

The cure lies in the slice: its strip-edge pins on one layer, or its and the top's M5 tracks at an
offset of 15 nm. The ring pins on M4 meet the tracks in both orientations. Two trials of the whole
top flow with a changed copy of the slice's abstract, its strip-edge pins moved onto M5, show the
next step:

=======================================  ===============  ==============================================
Strip-edge pins in the trial abstract    Violations left  Most of them
=======================================  ===============  ==============================================
M5, next free track to each pin          27,992           M6 end of line and V5/V6 cuts at the pin rows
M5, four tracks (192 nm) apart           2,548            1,788 M5 shorts at row A's pins, inside the
                                                          slice's obstruction
=======================================  ===============  ==============================================

So the slice's pins on M5 want four tracks between them, as the specification (Pins and layers)
planned, and the way into row A's pins needs a look once the slice's real pins exist. Every slice
then went on tracks, and the floorplan's channel check stopped one channel at 10.02 um: the slices
are now set out 144 nm closer than the channel allows.

Global route and repair
-----------------------

Global routing has no overflow (18.9% of the die's capacity used, 8.2% of the die above 100% in
places). Three changes came from trial runs of this stage:

* Clock nets keep to M4 to M7. On M2 and M3 the top's tree spread its registers by 72 ps at FF at
  global route, against 57 ps on M4 to M7, and hold at FF read -27 ps against -15 ps.
* No design repair on the global routes. It added 22,050 buffers against wire lengths that no
  limit asks for, and setup came out at -333 ps against -128 ps before it.
* The hold buffers HB1xp67 to HB4xp67, which the platform bars with all its fractional cells, are
  allowed to hold repair. On the previous floorplan hold buffers then took 8.8% of the cell area
  instead of 10.4%, and setup at global route came out at -97 ps instead of -171 ps.

======================  =================  ================  ============  ======  ===============
Stage                   Setup WNS, SS      Setup TNS, SS     Hold WNS, FF  Cells   Hold buffers
                        (ps)               (ps)              (ps)                  (area share)
======================  =================  ================  ============  ======  ===============
placed (ideal clocks)   +29.1              0                 n/a           40,521  0
tree and repair         -79.2              -476.4            +10.0         44,525  3.37%
global route            -129.7             -3,853.2          -46.0         44,525  3.37%
global route, repaired  -123.5             -836.2            -5.9          55,172  10.68%
======================  =================  ================  ============  ======  ===============

Hold repair at global route put 10,185 buffers at 2,306 endpoints, because the top tree's registers
spread from 27 to 65 ps there (Top clock tree). That leaves the hold buffers at 10.68% of the cell
area, over the specification's 10%, and hold at FF at -5.9 ps. The top's cells (55,172) are far over
the ceiling of 28,000 in the top's limits; placement alone holds 40,521.

Of the 21 endpoints that miss setup after the repair, 15 are scan ports and the slices' scan inputs,
timed in functional mode against budgets of 364 ps (``u_slice0/scan_in[1]`` -123.5 ps,
``scan_out[0]`` -79.8 ps). Six are bits of the link input register ``u_cmd.in_data_q``, down to
-33.6 ps, on ``cmd_data`` paths that hold repair lengthened.

Not run
-------

Detailed routing, antenna repair, fill, ``final.def``, ``final.v`` and ``final.spef``, the GDS
merge of a routed top, and the sign-off command's slack and electrical checks, all of which need the
routed top. The GDS script ran on the repair stage's DEF with the slice's ``final.gds``: the eight
slices carry the slice's layout, and only the fake memories are empty. The sign-off command's
early run on the placed top passed lock, placement (taps), constrained, exceptions and sdc.
