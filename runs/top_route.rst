Top routing
===========

The top's route stage (``flow/top/route.tcl``) stops at detailed routing, so the top has no routed
layout yet. Global routing and the repairs before it run.

Pins of the row B slices
------------------------

Detailed routing stops at once::

    [ERROR DRT-0073] No access point for u_slice7/bind_handle[1] (srt_slice). 504 pins have none
    (srt_slice/alloc_entry[2] S: 2, ...)

Every pin named is on a slice of row B, which stands at R180. The slice puts its strip-edge pins on
its own M3 tracks (36 nm pitch, 9 nm offset) and M5 tracks (48 nm pitch, 12 nm offset). Turned by
180 degrees, a pin at x within the slice lands at x0 + W - x. The M3 pins then meet the top's tracks
only where x0 + W is 18 nm past a multiple of 36 nm, and the M5 pins only where it is 24 nm past a
multiple of 48 nm. Both ask for an odd and an even multiple of 6 nm, so no place of a turned slice
puts both layers on tracks, whatever its width. At R0 both meet at any x0 on a 144 nm grid.

The floorplan now places each slice with place_macro, which moves it onto the nearest place where its
pins meet the tracks. Row A is on tracks. For row B it stops (MPL-0005), the slice keeps its computed
place, and the floorplan lists what is left::

    u_slice0 R0 at (347.760, 158.736), pins off the tracks: none
    u_slice4 R180 at (9.018, 0.000), pins off the tracks: M5 203
    u_slice5 R180 at (121.932, 0.000), pins off the tracks: M3 264
    u_slice7 R180 at (347.760, 0.000), pins off the tracks: M5 203 M3 264

The cure lies in the slice: its strip-edge pins on one layer (M5 alone, at two tracks a pin, takes
about 45 um of the 103 um edge), or its and the top's M5 tracks at an offset of 15 nm. The ring pins
on M4 meet the tracks in both orientations.

Global route and repair
-----------------------

Global routing has no overflow (17.9% of the die's capacity used, 7.1% of the die above 100% in
places, worst at the west end beside row A). Three changes came from trial runs of this stage:

* Clock nets keep to M4 to M7. On M2 and M3 the top's tree spread its registers by 72 ps at FF at
  global route, against 57 ps on M4 to M7, and hold at FF read -27 ps against -15 ps.
* No design repair on the global routes. It added 22,050 buffers against wire lengths that no
  limit asks for, and setup came out at -333 ps against -128 ps before it.
* The hold buffers HB1xp67 to HB4xp67, which the platform bars with all its fractional cells, are
  allowed to hold repair. Hold buffers then took 8.8% of the cell area instead of 10.4%, against the
  specification's 10%, and setup at global route came out at -97 ps instead of -171 ps.

======================  =================  ================  ============  ======  ===============
Stage                   Setup WNS, SS      Setup TNS, SS     Hold WNS, FF  Cells   Hold buffers
                        (ps)               (ps)              (ps)                  (area share)
======================  =================  ================  ============  ======  ===============
placed (ideal clocks)   -30.7              -48.7             n/a           40,538  0
tree and repair         -82.1              -900.2            +10.0         43,074  2.40%
global route            -159.5             -17,489.7         -16.6         43,074  2.40%
global route, repaired  -96.7              -682.6            +1.4          52,706  8.82%
======================  =================  ================  ============  ======  ===============

Of the 17 endpoints that miss setup after the repair, 15 are scan ports and the slices' scan
inputs, timed in functional mode against budgets of 364 ps (``u_slice0/scan_in[1]`` -96.7 ps,
``scan_out[0]`` -66.4 ps). Two are functional: ``u_cmd.ready_q`` at -19.8 ps, from ``cmd_mask``
behind two hold buffers, and ``u_range.beat_data_q[103]`` at -2.5 ps. Hold repair at global route
answers the top tree's wider spread there (Top clock tree).

Not run
-------

Detailed routing, antenna repair, fill, ``final.def``, ``final.v`` and ``final.spef``, the GDS
merge of a routed top, and the sign-off command's slack and electrical checks, all of which need the
routed top. The GDS script ran on the repair stage's DEF with the slice's ``final.gds``: the eight
slices carry the slice's layout, and only the fake memories are empty. The sign-off command's
early run on the placed top passed lock, placement (taps), constrained, exceptions and sdc.
