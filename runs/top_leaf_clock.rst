Top clock at the slice boundaries, hold margin and starting utilization
======================================================================

After release 1.0 every register of the top hung from the top's own tap, under one tree across
the strip. The registers at each slice's ports (the crossbar's capture registers and their clock
gate, the allocation-notice and bind-lane registers, the ring's relay registers) thus saw the
clock up to 51 ps after their slice's registers, and the responses missed their 45 ps hold
budget at FF in four of the eight placements (worst -50.6 ps at ``rsp_data[215]`` of
``u_slice0``). This record covers the change to a leaf tree per slice, the budgets derived from
it, a look at why a larger hold repair margin did not help, and the corrected utilization measure.
None of it is a release run: every figure comes from the development builds named below, made with
``make THREADS=8 slice-finish build/srt/final.odb`` in a build folder that started empty.

Leaf trees beside the slice taps
--------------------------------

Each slice tap now has a second buffer beside it, 3 um to the east on the same branch net, which
drives a tree of its own for that slice's band of registers and their clock gates. The tree
stage trims each leaf root with delay cells until its band's registers see the clock 12 ps ahead
of its slice's registers on placement estimates. The rest of the top keeps the top's tap, and the
ECO rounds balance only those registers against the slices.

The first development build (8344990 and 2f84c9e as committed) gave these leaf offsets on
placement estimates, band mean less the slice's register mean at SS, before any trim::

  leaf root of u_slice3: band registers +30.1 ps from the slice's
  leaf root of u_slice4: band registers -29.2 ps from the slice's
  leaf root of u_slice6: band registers +8.4 ps from the slice's
  leaf root of u_slice7: band registers -44.8 ps from the slice's

Every band holds 434 flops and four clock gates, but the tree builder built trees of 19 to 42
buffers, 6 to 9 levels deep and 129 to 212 ps of latency, because it balances the band's flops
against the trees behind the clock gates, and a trim can only delay. On the routed top the
bands ran from -14.7 to +38.2 ps of their slices at SS, and u_slice3's band was the latest
clock of the block.

The port budget check then failed twice:

.. code-block:: text

  FAIL port budget slow max ring_in u_slice4: outside 519.4 ps at ring_in_data[23], budget 500 ps, margin -19.4 ps
  FAIL port budget fast min rsp_out u_slice3: outside -52.9 ps at rsp_data[226], budget -45 ps, margin -7.9 ps

The first is the ring's crossing register (``u_ring.cross_data[23]``), which stands in the die's
west margin, launches into ``u_slice4``'s ring inputs and was still on the top's tap, 29 ps after
``u_slice4``'s registers. The second is the late leaf of ``u_slice3``. The clock tree check also
failed skew at flops at SS, 110.6 ps against 100, with ``u_xbar.lk_valid[3]`` latest at 524.4 ps.

The second development build moves the crossing registers and their clock gate to ``u_slice4``'s
leaf (``clock_leaf_extra`` in the top's settings), and gives a leaf that comes out later than
planned the fastest threshold flavour on its tree's buffers before the trims, which changes no
footprint or wire.

The second build (b492b64) gave these swaps before the trims, on placement estimates::

  leaf root of u_slice3: band +42.1 ps late of plan, 42 tree buffers to SLVT, now +12.2 ps
  leaf root of u_slice5: band +2.8 ps late of plan, 29 tree buffers to SLVT, now -20.5 ps
  leaf root of u_slice6: band +20.4 ps late of plan, 35 tree buffers to SLVT, now -6.3 ps

Routed, the bands run from -23.0 to +25.1 ps of their slices at SS. The port budget check passes
at SS in all eight placements (least margin 44.9 ps, ring inputs of ``u_slice4``, which missed by
19.4 ps before) and at FF in seven:

.. code-block:: text

  FAIL port budget fast min rsp_out u_slice3: outside -54.0 ps at rsp_data[34], budget -45 ps, margin -9.0 ps, -54.0 ps at rsp_data[34] without the top's hold buffers
  PASS port budget fast min alloc_out u_slice6: ... margin 5.3 ps

The clock tree check still fails skew at flops at SS, 104.6 ps, from ``u_xbar.g_capture[4]``'s
and the crossing registers on ``u_slice4``'s leaf (375.1 ps early) to ``u_xbar.g_capture[3]``'s
capture registers (479.7 ps late). Both misses have one cause: ``u_slice3``'s capture registers,
behind their clock gate, come about 25 ps after their slice's registers, since the tree builder
made that leaf 9 levels deep against 6 or 7 elsewhere, and the fastest flavour took back only
about 30 ps of its 42. Smaller leads on the other leaves would mend the skew and break their hold
budgets (least margin 5.3 ps). The cure is a shallower tree for that band, by its own settings
or a second leaf root for its capture registers, which was not tried.

Sign-off on the second build
----------------------------

The sign-off command ran on the second build's layouts, each level in a run of its own with its
own output folder (``signoff run signoff/srt_slice.toml -j 8`` and ``signoff/srt.toml -j 8``).
The slice gave SIGNOFF PASS (29 checks) at +26.5 ps of setup and +7.0 ps of hold, against +20.1
and +1.9 ps in the release run, with 50.5 mW. The top failed two checks::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 16 pins over; worst u_cmd.g_lane[3].handle_n_q[39]$_DFF_P_/D 0.487 ns (at most 0.32), hold32684/Y 0.4817 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed
        fail hold/shift/FF: -0.00079 ns (at least 0), scan_in[35] to u_ring.cross_data[180]$_DFF_P_/SI; 2 of 43266 endpoints miss

Every other check that had ended when this record was written passed, among them LVS, IR drop,
power, bench, equivalence, mutants, clocks, SDC, constrained endpoints and exceptions; the DRC check
was still running after 35 minutes, so the run has no verdict line.

The slew comes from hold buffers of the route stage (``hold32684`` and ``hold32682``) driving long
nets into ``u_slice3``'s command lane, whose registers now see the clock on the fast leaf. The
router's own limits report after the second ECO round lists the same pins (519 ps), so the ECO's
slew repair left them, for a reason not found in this session. The hold miss is on the scan path
into the crossing registers, which moved to ``u_slice4``'s leaf. Neither was mended.
``top_leaf_routed.png`` is the routed top of this build (``make top-routed-picture``).

Response setup budget
---------------------

The responses' 600 ps setup budget came from a path of 527.7 ps outside the slice, measured on the
layout of 5cdab3f. On the first development build the responses' worst setup paths outside the
slice run from ``rsp_valid`` and ``rsp_status`` into the enable of the capture registers' clock
gate (``u_xbar.g_capture[N].u_data_gate.u_icg/ENA``): 422.8 ps at most (``rsp_status[1]`` of
``u_slice5``). The gate's clock leads the capture registers by the branch behind it, about 100 ps,
so this is the kind of path that took 527.7 ps, and it is the only one that needs more than the
usual 500 ps. The response data (``rsp_port``, ``rsp_tag``, ``rsp_data`` and ``rsp_fill_done``)
go only to capture registers beside their slice and now get 500 ps outside, which gives the
slice back 100 ps on them. ``rsp_valid`` and ``rsp_status`` keep 600 ps.

Hold repair margin
------------------

The release run ended at +1.9 ps of slice hold at FF, into ``u_desc_ram2``'s ``wd_in[19]``, and a
trial with 8 ps of repair margin in place of 5 read +2.3 ps. We measured where the margin goes on
the first development build, where the slice's hold repair runs on the global routes
(``flow/slice/hold_endpoints.tcl`` writes the hold slack of every endpoint within 40 ps at FF,
once on the repaired global route and once routed, into ``reports/hold_*.tsv``):

========================================  ============================
Endpoints within 40 ps at FF              6,990 on both databases
Change, global route to routed, median    +0.1 ps
Change, 5th and 1st percentile            -2.3 ps and -4.3 ps
Change, worst                             -16.2 ps
Worst change at a macro input             -11.0 ps (``u_chain_rf`` ``wdata_in[62]``, 36.7 to 25.7 ps)
Worst change within 15 ps at global route -2.8 ps
========================================  ============================

A trial at a margin of 14 ps (the same slice, route stage only) shows why the margin does not
carry through. The repair's own table ends at +14.0 ps, but the repair stage re-legalizes the 679
new buffers and routes globally again, and the repaired global route then reads +9.3 ps, routed
+9.0 ps. At 5 ps the same slice read +10.2 and +8.7 ps, since the repair found only one endpoint
under its margin there. So the worst routed hold is set by the endpoints that repair last moved,
and the legalization and new global route after the repair take about 5 ps from them, as much as
the 3 ps that the 8 ps trial added. Detailed routing takes up to 3 ps more near the margin and up
to 11 ps at macro inputs, and sign-off read 0.7 ps less than the router on the release slice.

The margin therefore stays at 5 ps, and the figure that would be derived from these parts (5 ps
kept at sign-off, 5 ps for the re-legalization, 3 ps for detailed routing, 1 ps for the sign-off
difference and 3 ps for the macros' typical-only view) is not used: at 14 ps it cost 145 hold
buffers and 1.4 ps of setup and gained 0.3 ps of routed hold. The cure is a hold repair on the
routed slice, as the top has in its ECO round, which is not built yet.

Starting utilization
--------------------

The utilization check and the outline sizing subtracted a full 2 um ring around each macro,
though four macros stand flush with the die's side edges and two RAMs back to back. 518.4 um\
:sup:`2` of those rings lay outside the die or on another macro. By the clipped union the present
outline starts at 51.40% (3,828.3 um\ :sup:`2` of cells in 7,448.0 um\ :sup:`2`), not 55.25%.
Three outlines that start at 56% by the clipped measure were judged at global route at three
placements each (runs/slice_outline.rst, attempts F to H), and none was adopted.

Before and after
----------------

=========================================  ===================  ===================  ===================
Figure                                     release 1.0          first build          second build
=========================================  ===================  ===================  ===================
Top setup at SS, router                    +12.7 ps             +23.5 ps             +39.7 ps
Top hold at FF, router                     +6.7 ps              +7.1 ps              +5.9 ps
Flat setup at SS, functional               +10.3 ps             +25.0 ps             +53.2 ps
Flat hold at FF, functional                +2.5 ps              +7.1 ps              +5.9 ps
Tap spread, SS and FF                      9.3 and 3.6 ps       6.1 and 7.8 ps       7.3 and 10.3 ps
Insertion delay, SS and FF                 526.6 and 351.7 ps   524.4 and 357.4 ps   479.7 and 334.8 ps
Skew at flops, SS and FF                   99.1 and 81.9 ps     110.6 and 95.3 ps    104.6 and 89.1 ps
Hold buffers, top, slice, flat             8.83, 4.11, 5.10%    9.12, 2.79, 4.15%    7.08, 2.79, 3.66%
Top cells, routed                          50,941               56,299               47,704
Port budget check misses                   4 (responses, FF)    2                    1 (``u_slice3``)
=========================================  ===================  ===================  ===================

Release 1.0's figures are from its release run (runs/closure.rst); those of the development
builds are from the router's stage summaries (``eco2_summary.txt``), the project's flat timing,
clock tree, hold buffer and port budget checks on each build. The first build is 2f84c9e, the second b492b64.

Not done
--------

* The H-tree trunk is still left to the global router, with its non-default rule and layers.
  Fixed wires written by the script are known to stall the router as installed, and no way
  round that was tried.
* The top was not built on any smaller slice outline, and the growth of the top on outline C
  (51,734 to 58,199 cells) was not analysed.
* No release run was made on these changes, and the top of the second build fails sign-off
  (above).
