Slice outline at 56% starting utilization
=========================================

At 5557da9 the slice starts at 55.29% by the utilization check (``make check-utilization`` on
``4_scan.def``: 3,831.6 um\ :sup:`2` of cells in 6,929.6 um\ :sup:`2` left by the macros and
their 2 um keep-outs, outline 102.924 by 113.400 um). The check passes 56% within 0.5 points. At
56% the same cells need at most 6,842 um\ :sup:`2` free, so the outline must lose about 88
um\ :sup:`2`, and at 56.5% the free area may not fall below 6,782 um\ :sup:`2`. The frozen outline
is a ceiling, so neither side was allowed to grow. That leaves two targets: two rows less height
at the present width (102.924 by 112.320 um, 56.19%), or 15 sites less width at the present height
(102.114 by 113.400 um, 56.04%).

The outline used to be sized from the height that the ring pin band and the strip margin set, and
the width then fell to its least, four RAMs and two 18 um channels. Each attempt below loosens one
of those bounds, or both. The RTL, the netlist, the macros, the keep-outs and every other setting stayed as
at 5557da9.

How the attempts were run
-------------------------

Every attempt started from the synthesized netlist of the clean build of 5557da9 and ran
``make slice-place``, ``check-utilization``, ``check-floorplan`` and ``slice-cts`` at
``THREADS=4``, followed by the route stage's script up to the database it writes after global
route (``flow/slice/route.tcl`` without detailed routing). "GR" figures are from its first global
route (``global_route_summary.txt``), "repaired" figures from the global route after the repair on
it (``global_route_repaired_summary.txt``), both at SS for setup and the worse of SS and FF for
hold. The unchanged outline run the same way gave the same figures as the clean build at 8 threads.

Global placement moves these figures more than some floorplan changes do, so every floorplan was
also placed with ``-random_seed 2`` and ``3`` in ``global_place.tcl``. The unchanged outline then
ranged from +17.2 to +32.2 ps of repaired setup slack and from -44.5 to -103.4 ps before repair.

Congestion was read two ways. The router's routability estimate (``check_routability`` on the
global-routed database) gives the share of the die asking for more than 100% of what detailed
routing fills with ease, and the tracks asked for beyond 115%. Track use inside each RAM channel
was counted from the route guides, as the mean share of a gcell's tracks taken by wires passing
through it.

Timing that touches a RAM or regfile is an estimate, since the macros have a typical view only.

Attempt A: smaller strip margin
-------------------------------

A margin of 4.32 um of rows lay under the regfiles, and with the 2.16 um macro grid it held the
RAMs at y = 43.2 um. A first try kept that margin and cut the ring pin band from 28 to 27 um, which
the count of 276 pins at two M4 tracks (26.5 um) seemed to allow. Pin placement refused it::

  [WARNING PPL-0110] Constraint has 276 pins, but only 273 available slots.
  Increase the region 85.20um-112.32um on the RIGHT edge to 84.82um-112.32um.

So the band needs about 27.5 um in practice. With ``strip_margin`` at 2.16 um the regfiles sit just
above their keep-out at the strip edge, the RAMs drop to y = 41.04 um, and the band is 29.28 um.
The outline now takes the least width and a height from the area, rounded down to row pairs:
102.924 by 112.320 um. It starts at 56.19% and passes the floorplan check, and global route had no
overflow. The strip-edge band, which holds the bind and lookup pipelines, lost 2.16 um of height,
and congestion rose to 15% of the die over 100% (292 tracks beyond 115%, against 114). Repaired
setup slack came out at +15.6, +5.3 and +12.2 ps over the three placements, and one of them left a
hold miss of -1.0 ps at FF on ``ring_in_entry[0]``.

Verdict: reaches 56%, but timing at global route is worse than the unchanged outline's in every
placement and falls under the repair's 10 ps margin in one.

Attempt B: RAMs in two columns
------------------------------

The four RAMs stand in a column at each side edge, two high from the strip edge (y = 0 and 43.2
um), RAMs 0 and 2 in the west column at MY and 1 and 3 in the east one at R0, pin edges facing the
middle. The ring band above the columns keeps its place, 85.2 to 113.4 um, so the ring pins are
where they were. The regfiles stand by the strip edge between the columns, the handle regfile at MY
and the chain regfile at R0, facing each other across an 18 um channel. The 17 um between each
column and its regfile carries one RAM's pins. The strip-edge pins keep out from under the columns.
The width follows from the area at the present height: 102.114 by 113.400 um, 56.04%.

This is the least congested of the floorplans: 4% of the die over 100% and 14 to 17 tracks beyond
115% in all three placements, and setup before repair was -1.1, -70.5 and -9.8 ps (TNS -1.6, -1,265
and -30 ps), against -44.5 to -103.4 ps for the unchanged outline::

  Total          1251110        372112           29.74%             0 /  0 /  0
  [INFO GRT-9041] The design will route. The tightest area, (60.4, 1.1) (62.7, 3.4) um, asks for
  119% of what detailed routing fills with ease; 4% of the die asks for over 100%, and what passes
  115% adds up to 17 tracks.

After repair the slack was +17.4, +21.1 and +18.6 ps, but the register clock spread at SS was 34,
41 and 112 ps against 25 to 40 ps, and hold at FF was +3.1, -4.0 and +9.7 ps. The miss is the
``scan_in[1]`` input to the first flop of its chain, whose clock arrives 17 ps after the clock that
the port's budget counts from. The 112 ps placement has its ring band registers clocked late
(``u_fill.ring_take_q`` at 293 ps).

The floorplan check fails four times, as expected, because the regfiles no longer lie below every
RAM::

  FAIL: u_handle_rf reaches above the bottom of u_desc_ram0
  floorplan check: 4 failures

Verdict: reaches 56% with zero overflow and the lowest congestion, with better setup before repair
but lower setup after it, a hold miss in one placement and a wider clock spread. It changes the
slice arrangement that the plan and the architecture describe (two facing RAM pairs across the
middle band), so it would need the floorplan check's band rule changed and a review of the
changed floorplan before it could be used.

Attempt C: west channel sized from its track use
------------------------------------------------

The two RAM channels were 18.02 um each, from a fixed 14 um plus two keep-outs. On the unchanged
outline's global routes they were not equally loaded:

================  =========  =========  =========  =========
Channel           M2         M3         M4         M5
================  =========  =========  =========  =========
West, 18.02 um    18%        49%        32%        35%
East, 18.02 um    24%        66%        38%        53%
================  =========  =========  =========  =========

Mean share of each gcell's tracks taken by passing wires, from the route guides of the unchanged
outline. The channels' vertical layers carry the RAMs' wires; their 90th percentiles on M3 were 76%
west and 95% east.

So the east channel keeps 18.0 um and the west one takes what the width leaves, at least 16 um. The
height stays at its least (113.4 um) and the width follows from the area, rounded down to sites:
102.114 by 113.400 um, with a west channel of 17.234 um. It starts at 56.04%::

  PASS utilization: 56.04% at the start, 3831.6 um2 of cells in 6837.8 um2 free of 11579.7 um2,
  target 56% within 0.5 points

It passes the floorplan check unchanged, and global route had no overflow in any placement. The
routability estimate is close to the unchanged outline's (11 to 12% of the die over 100% and 110 to
125 tracks beyond 115%, against 9 to 11% and 102 to 129). The east channel's share of M3 rose to
73% as the placer moved logic towards it, and the west channel's fell to 45%.

Before repair, setup was -46.5, -49.5 and -44.0 ps (TNS -2,724, -748 and -375 ps), within the
unchanged outline's range and at its better end. After repair it was +11.7, +20.0 and +18.4 ps
against +32.2, +22.1 and +17.2 ps, and hold at FF was +7.6, +10.2 and +4.0 ps against +10.1, +4.7
and +8.0 ps. At the flow's own placement the repaired worst path runs from ``slice_id[2]`` on the
strip edge to ``u_fill.ring_take_q`` in the ring band, a path that the RAM channels do not cross.

As a control, both channels were narrowed alike to 17.617 um (same outline). Repaired setup then
came out at +6.0, -1.4 and -5.2 ps, so the narrowing belongs in the lightly loaded channel.

C's own placement was also routed by the flow's route stage (``make slice-route``), as were B's and
E's. It gave +21.7 ps setup at SS and +10.2 ps hold at FF on the extracted routes, no
router or antenna violations and 28,879 cells, against +32.4 ps, +9.3 ps and none for 5557da9's
clean build.

Verdict: reaches 56% with zero overflow, keeps every floorplan target and the plan's arrangement,
and is within the unchanged outline's range before repair. At the flow's own placement its setup
slack is lower than the unchanged outline's, by 20.5 ps after repair on the global routes and by
10.7 ps on the extracted routes, so it does not meet "no worse than the present outline" at that
placement. It stays above the repair's 10 ps margin in all three.

Attempt D: ring pins on M4 and M2
---------------------------------

With the side-edge pins on M4 and M2 the ring band needs about 13 um, and 15 um was set. M6 is
above the slice's routing layers, and the strip-edge pins stay on M3, because M5 pins lose their
tracks in row B's R180 (see the plan's pin table). At 56% the area, not the band, bounds the
height, so the outline is A's (102.924 by 112.320 um, 56.19%) with the strip margin at 4.32 um, and
the RAMs and regfiles rise by 10.8 um, which gives the strip-edge band the height that the band
lost.

Global route had no overflow, but at the flow's placement the routability estimate foresaw
detailed routing trouble at the ring band::

  [INFO GRT-9041] The design will route. A first detailed routing leaves 1959 violations among
  29509 nets, 0.5 a net where they lie (most dies close under 4, few over 5).

Repaired setup slack was +14.9, +19.6 and -60.2 ps. The last one stopped the route stage's gate for
detailed routing (setup under -5% of the period). The register clock spread at SS was 33 to 54 ps.
The floorplan check fails on 354 ring pins and on the flow's pin layers, since M2 is not among its
pin layers.

Verdict: reaches 56%, but it is the least stable of the floorplans and needs a pin layer that the
floorplan targets exclude.

Attempt E: pin band and west channel together
---------------------------------------------

A's first try showed that the ring pins need about 27.5 um of edge, not 28. With the band set to
27.5 um and the strip margin kept at 4.32 um, the least height is one row pair lower, 112.86 um,
and the RAMs stay at y = 43.2 um. The width then follows from the area as in C, and the west
channel gives up 0.30 um instead of 0.79: 102.600 by 112.860 um, channels of 17.72 and 18.0 um,
56.04%. It passes the floorplan check, and global route had no overflow.

Before repair this is the best of the arrangements with facing RAM pairs. Setup was -29.5, -23.3
and -52.6 ps and TNS -1,150, -191 and -1,223 ps, better than the unchanged outline in every
placement. After repair setup was +16.6, +19.9 and +19.4 ps and hold at FF +10.0, +9.3 and +9.3 ps, never
under 9.3 ps where the unchanged outline went down to +4.7 ps. Congestion was
10 to 12% of the die over 100% (79 to 189 tracks beyond 115%). At the flow's own placement the
register clock spread at SS was 49 ps (26 and 25 ps in the others).

That placement was also routed by the route stage. It gave +8.5 ps setup at SS on
``rsp_data[233]``, +10.2 ps hold at FF and no router or antenna violations, with a clock spread of
47 ps at SS. It took 167 s to route, against 116 s for C.

Verdict: reaches 56% with zero overflow and passes the floorplan check. It beats the unchanged
outline before repair and on hold, but not on setup after repair (+16.6 against +32.2 ps) or on the
extracted routes (+8.5 against +32.4 ps) at the flow's own placement.

Results
-------

Figures at the flow's own placement (no seed given). Setup is at SS, hold is the worse of SS and
FF, "GR" is the first global route, and overflow is given for both global routes.

=====================  ===================  ==========  ==========  ========  ===============  =======  ========  =======  ===========
Floorplan              Outline (um)         Free (um2)  Start util  Overflow  GR WNS/TNS (ps)  GR hold  Repaired  Rep.     Floorplan
                                                                                                        WNS (ps)  hold     check
=====================  ===================  ==========  ==========  ========  ===============  =======  ========  =======  ===========
Unchanged (5557da9)    102.924 x 113.400    6,929.6     55.29%      0, 0      -44.5 / -1,351   +5.6     +32.2     +10.1    passes
A, strip margin        102.924 x 112.320    6,818.5     56.19%      0, 0      -55.1 / -1,253   +1.7     +15.6     +9.4     passes
B, RAM columns         102.114 x 113.400    6,837.8     56.04%      0, 0      -1.1 / -1.6      +0.6     +17.4     +3.1     4 failures
C, west channel        102.114 x 113.400    6,837.8     56.04%      0, 0      -46.5 / -2,724   +4.6     +11.7     +7.6     passes
C control, both        102.114 x 113.400    6,837.8     56.04%      0, 0      -63.5 / -1,289   +2.1     +6.0      +10.6    passes
D, M4 and M2 pins      102.924 x 112.320    6,818.5     56.19%      0, 0      -80.2 / -801     +2.3     +14.9     +10.2    355 failures
E, band and channel    102.600 x 112.860    6,837.5     56.04%      0, 0      -29.5 / -1,150   +2.0     +16.6     +10.0    passes
=====================  ===================  ==========  ==========  ========  ===============  =======  ========  =======  ===========

Over three placements (the flow's own, seeds 2 and 3):

=====================  ====================  ====================  ==================  ===============
Floorplan              GR WNS (ps)           Repaired WNS (ps)     Repaired hold (ps)  Die over 100%
=====================  ====================  ====================  ==================  ===============
Unchanged (5557da9)    -44.5, -61.4, -103.4  +32.2, +22.1, +17.2   +10.1, +4.7, +8.0   9%, 11%, 11%
A, strip margin        -55.1, -79.8, -47.7   +15.6, +5.3, +12.2    +9.4, -1.0, +9.2    15%, 12%, 13%
B, RAM columns         -1.1, -70.5, -9.8     +17.4, +21.1, +18.6   +3.1, -4.0, +9.7    4%, 4%, 4%
C, west channel        -46.5, -49.5, -44.0   +11.7, +20.0, +18.4   +7.6, +10.2, +4.0   11%, 12%, 11%
C control, both        -63.5, -39.5, -78.8   +6.0, -1.4, -5.2      +10.6, +10.7, +9.7  11%, 13%, 12%
D, M4 and M2 pins      -80.2, -71.0, -136.2  +14.9, +19.6, -60.2   +10.2, +8.4, +5.9   8%, 5%, n/a
E, band and channel    -29.5, -23.3, -52.6   +16.6, +19.9, +19.4   +10.0, +9.3, +9.3   10%, 10%, 12%
=====================  ====================  ====================  ==================  ===============

The route stage (``make slice-route``) ran on the flow's own placement of B, C and E only:

=====================  ==============  ==============  ===========  =================
Floorplan              Setup SS (ps)   Hold FF (ps)    Clock SS     Router violations
=====================  ==============  ==============  ===========  =================
Unchanged (5557da9)    +32.4           +9.3            14.8 ps      0
B, RAM columns         +19.7           +0.9            32.7 ps      0
C, west channel        +21.7           +10.2           20.5 ps      0
E, band and channel    +8.5            +10.2           47.1 ps      0
=====================  ==============  ==============  ===========  =================

The unchanged outline's row is the clean build of 5557da9. "Clock SS" is the register clock spread.

What the top needs
------------------

The top derives its die from the slice abstract, so no top script changes for A, B, C or E. The
die is 4 x slice width + 3 x 9.99 + 2 x 9.03 um wide and 2 x slice height + 45.36 um high. For A,
B, C and E the top was built through placement (``make top-place``) with each slice's placed views,
and a trial global route of the placed top followed. In every case the top's floorplan found no
slice pin off its tracks in either row, kept every channel within 10 um, and the trial route had
no overflow::

    unchanged  die 459.702 x 272.160  Total  10789017  2034812  18.86%  0 / 0 / 0   7.3% above 100%
    A          die 459.702 x 270.000  Total  10745793  2017355  18.77%  0 / 0 / 0   7.4% above 100%
    B          die 456.462 x 272.160  Total  10749600  1984746  18.46%  0 / 0 / 0   7.2% above 100%
    C          die 456.462 x 272.160  Total  10749030  2001183  18.62%  0 / 0 / 0   7.4% above 100%
    E          die 458.406 x 271.080  Total  10765356  1979294  18.39%  0 / 0 / 0   7.4% above 100%

A slice height that is not an odd multiple of 24 nm puts row B's M4 ring pins off the top's M4
tracks at R180. The top's floorplan then moved row B up, by 24 nm for A and 12 nm for E, and for E
row A down by 12 nm, so that both rows stay on their tracks and the strip is 24 nm narrower. With
113.4 um (B and C) no move is needed.

In B the strip-edge pins lie only between the RAM columns and their keep-outs, 64.7 um of the
102.1 um edge, which the trial route did not mind. The top's placed setup slack was +33.2 ps (A),
+30.0 ps (B), +28.2 ps (C) and +45.8 ps (E) against +73.5 ps, each on a path inside the strip that
no slice pin is on.

D needs M2 on the top's side of each ring hop, which the top's layers (M2 to M7) allow, and M2
among the floorplan check's pin layers. D's top was not tried, and its die would be A's.

The dies are 124,119.5 um\ :sup:`2` (A), 124,230.7 (B and C) and 124,264.7 (E), all under the
top's 125,112.5 um\ :sup:`2`, and every slice stays under 11,671.6 um\ :sup:`2`.

Recommendation and what was not run
-----------------------------------

Every attempt reaches 56% with zero overflow at both global routes, but none does it with timing
no worse than the unchanged outline's on every figure at global route. The unchanged outline's own
placement is the best of its three for setup after repair, and no attempt matches its +32.2 ps.

C is the candidate for the full build of both levels. It keeps every floorplan target and the
plan's arrangement, and its height, the ring pins and the top's rows stay as they are. Its clock
spread stays at the unchanged outline's, and its routed setup and hold (+21.7 and +10.2 ps) are the
nearest to those of 5557da9 (+32.4 and +9.3 ps). E is the second choice. It has the best figures
before repair and the steadiest hold, but at the flow's placement it routed to +8.5 ps with a 47 ps
clock spread, which needs a look before it goes further. B has the least congestion and good setup
before repair, but it changes the architecture's floorplan, misses hold in one placement and widens
the clock spread, which the top's skew budget (93.8 of 100 ps at SS) can ill afford. A, the both
channels control and D fall below the repair's margin in at least one placement.

Not run: detailed routing of A, D, the control and every seeded placement; any sign-off check;
the top beyond placement and a trial global route, so its clock tree, skew at flops, IR drop and
flat timing with any new slice are unknown; equivalence of the restitched scan chains (the
floorplan check traced four chains of 1,472 flops in every attempt).

Both levels with attempt C
--------------------------

C was then built through both levels on the flow of this session's changes (the scan enable free
in shift mode, the ECO's padding trim and slew flavour pass), in a trial build beside the build of
5557da9, and both levels were timed by the sign-off command. The slice's whole run passed every
check but the record, whose figures were those of the old outline: setup +46.3 ps at SS, hold
+9.3 ps at FF, 11,579.7 um\ :sup:`2`. The top, on a die of 456.462 by 272.160 um, was tried
twice:

=======================================  ===========  =========  ==================  ==============
Top trial with slice C                   Setup at SS  Hold, FF   Slews at SS         Hold buffers
=======================================  ===========  =========  ==================  ==============
ECO of 9c8cc77                           +36.6 (r)    FAIL       n/a                 9.98% (r)
ECO of 022cfa0 (scan enable repaired)    +39.1        +3.7       2 pins over, 322.7  9.95% (r)
Old outline, ECO of 022cfa0              +33.2        +5.1       none, worst 273.5   9.55% (r)
=======================================  ===========  =========  ==================  ==============

(r) is the router's figure; the others are the sign-off command's (slack, electrical and clocks
only). The first trial missed hold in shift mode by 25.1 ps at FF from ``scan_en`` into
``u_ring.cross_data[168]/SE``, which led to the top's hold repair with the scan enable free. The
second passed slack but failed slews on ``rebuffer2813/A`` (322.7 ps) and
``u_slice3/ring_out_data[254]`` (321.2 ps), against 320.

C is not adopted. With the narrower die the top came out at 58,199 cells against 51,734 on the
old outline, its hold buffers stand at 9.95% of its cell area against the limit of 10%, and a slew
repair on top of that would leave almost no room. Why the narrower die asks for so many more cells
was not analysed. The utilization row stays pending with C's
56.04% as the best figure, limited at the top by hold buffering and slews rather than by the
slice.

C with the slices' output hold budgets
--------------------------------------

Once the slice outputs' hold budgets were derived from the measured arrivals (35 to 50 ps in
place of 20), C was tried again, since the top's hold buffers, which had limited it, were
expected to fall. The trial applied C's patch to an early form of that change (the hold budgets, with hold repair
keeping 20 ps of setup slack, before the port buffers were fixed to BUFx2 and the response budget
moved to 600 ps),
built both levels on six threads and judged them from the router's figures only:

====================================  ======================  =======================
Trial build                           Slice, routed (r)       Top after the ECO (r)
====================================  ======================  =======================
C, new hold budgets                   setup +9.1, hold +3.7   setup -33.9, hold +5.1,
                                                              hold buffers 9.91%,
                                                              58,524 cells
Old outline, same change              setup -1.9, hold -5.7   setup +2.7, hold +6.4,
                                                              hold buffers 9.05%
====================================  ======================  =======================

On C the top's worst setup path ran inside its crossbar merge
(``u_xbar.capture_select_q[15]`` to ``u_xbar.g_merge[1].data_n_q[113]``), not across a slice
port, and its hold buffers stayed at 9.91%. The narrower die, not the slices' budgets, limits C,
and it stays not adopted; the sign-off command was not run on this trial.

Starting utilization with clipped keep-outs
-------------------------------------------

The figures above subtracted a full 2 um ring around each of the six macros. The floorplan
places ``u_desc_ram0``, ``u_desc_ram3`` and both regfiles flush with the side edges and
``u_desc_ram1`` and ``u_desc_ram2`` back to back, so 518.4 um\ :sup:`2` of those rings lay
outside the die or on the other RAM and its ring. The utilization check and the floorplan's
sizing now take the union of every macro grown by its keep-out and clipped to the die. On the
present outline (102.924 by 113.400 um, 3,828.3 um\ :sup:`2` of cells after the scan swap)
``make check-utilization`` gives::

  with full keep-out rings: 55.25%, 6929.6 um2 free, 518.4 um2 of the rings outside the die or on another macro or ring
  FAIL utilization: 51.40% at the start, 3828.3 um2 of cells in 7448.0 um2 free of 11671.6 um2, target 56% within 0.5 points

The floorplan prints what 56% needs: 11,060.2 um\ :sup:`2`, that is 97.524 um wide at the
present height or 107.460 um high at the present width, about 610 um\ :sup:`2` less die. The
present outline stays the default (``slice_outline`` in the settings), and ``make slice-place``
gives a ``1_floorplan.def``, ``4_scan.def`` and ``6_place.def`` byte-identical to the earlier
build's.

Each attempt below is a file in ``flow/slice/outlines`` and runs with
``make THREADS=4 SLICE_OUTLINE=name SLICE_SEED=seed slice-place check-utilization
check-floorplan slice-global-route`` in a fresh build folder. Seeds 2 and 3 are given to global
placement; no seed is the flow's own placement. ``slice-global-route`` runs the route stage up
to its global-route database and the router's routability estimate ("die over 100%" is the share
of the die asking for more than 100% of what detailed routing fills with ease, followed by the
tracks beyond 115%). "GR" is the first global route, "repaired" the global route after repair,
both from ``reports/global_route*_summary.txt``. Setup is at SS and hold is the worse of SS and
FF. The present outline was judged the same way on the same netlist for comparison. Channel
track use came from ``flow/slice/outlines/track_use.tcl`` on the present outline's global
routes: M3 78% west and 103% east, M5 38% and 59%, counted from the route guides.

Attempt F: both channels from their track use (``channels``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The height and arrangement stay, and the 30.644 um the RAMs leave of a 97.524 um width is split
between the channels in proportion to their vertical track use (M3 and M5 together, 58% and
81%): 12.787 um west and 17.857 um east. It passes the floorplan check.

Attempt G: ring pins on M4 and M2 (``ring_m2``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The width and every macro place stay, and the ring band above the RAMs shrinks from 28.2 to
22.26 um with the ring pins on M4 and M2 (102.924 by 107.460 um). M2 is not among the floorplan
targets' pin layers, so the floorplan check fails once on the settings and on every ring pin that
lands on M2 (373 failures). Adopting it would need M2 added to the slice's pin layers in the
specification's floorplan and in the check, and M2 on the top's side of each ring hop.

Attempt H: RAM columns (``columns``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Attempt B's arrangement at 97.254 by 113.400 um: a column of two RAMs at each side edge from the
strip edge up, the regfiles between them by the strip edge, with 15.396 um between each column
and its regfile and 16.302 um between the regfiles. No strip-edge pin lies under a column. The
floorplan check fails four times, because the regfiles no longer lie below every RAM, and the
arrangement departs from the specification's two facing RAM pairs across the middle band, which
would have to change, with a review of the new floorplan, before it could be used.

Results
~~~~~~~

==========  =================  ======  ==========  ========  ==================  =========  =========  ==========
Floorplan   Outline (um)       Start   Floorplan   Overflow  GR WNS / TNS (ps)   Repaired   Repaired   Die over
                                       check       GR, rep.                      WNS (ps)   hold (ps)  100%
==========  =================  ======  ==========  ========  ==================  =========  =========  ==========
Present     102.924 x 113.400  51.40%  passes      0, 0      -3.9 / -14.2        +5.9       +10.2      10%, 49
  seed 2                                           0, 0      -29.1 / -1,892.3    +5.1       +3.6       13%, 136
  seed 3                                           0, 0      -54.3 / -2,100.7    +4.0       +7.6       11%, 142
F channels  97.524 x 113.400   56.01%  passes      0, 0      -25.5 / -734.1      -0.6       +8.7       16%, 117
  seed 2                                           0, 0      -32.1 / -3,279.1    +1.3       +3.3       17%, 102
  seed 3                                           0, 0      -31.2 / -265.5      +2.2       -4.7       15%, 150
G ring_m2   102.924 x 107.460  56.00%  373 fails   0, 0      -55.6 / -133.6      +2.6       +4.0       6%, 56
  seed 2                                           0, 0      -26.3 / -56.0       -7.2       +5.9       6%, 80
  seed 3                                           0, 0      -39.9 / -3,350.9    +4.2       +6.9       6%, 66
H columns   97.254 x 113.400   56.02%  4 fails     0, 0      -10.8 / -16.8       +10.2      -3.1       7%, 26
  seed 2                                           0, 0      -55.9 / -208.4      +6.0       -10.4      5%, 40
  seed 3                                           0, 0      -43.1 / -346.7      +17.2      +1.4       6%, 24
==========  =================  ======  ==========  ========  ==================  =========  =========  ==========

Register clock spread at SS after repair: present 44.2, 38.5 and 22.7 ps; F 20.2, 101.9 and
47.2 ps; G 37.8, 35.9 and 29.5 ps; H 45.5, 36.3 and 44.4 ps. Each run's log and reports are in
its own build folder under the run's name (for example ``columns_s2``).

Verdict. All three reach 56% by the clipped measure with no overflow. F keeps every floorplan
target but is the most congested (15 to 17% of the die over 100%) and loses setup against the
present outline in every placement and hold in one (-4.7 ps). G and H are less congested than
the present outline (5 to 7% against 10 to 13%), but each breaks a floorplan target. H has the
best repaired setup (+6.0 to +17.2 ps) and misses hold in two placements (-3.1 and -10.4 ps),
G misses setup in one (-7.2 ps). None is adopted. H is the strongest lead, once its hold misses
are understood and the specification's slice arrangement and the floorplan check's band rule are
changed and reviewed.

Not run: detailed routing of any attempt, the sign-off command, and the top on any of these
slices (the top derives its die from the slice, so its size, channels and rows would move).
