Closure: make signoff from an empty build folder
================================================

The three runs below started ``make signoff`` (``THREADS=8``) in a fresh clone of main whose
``build`` was a link to an empty folder under /var/cache, and ran to the end without a stage being
redone by hand. The first, of 5557da9, measured the design as it stood at the start of closure.
The second, of 5cdab3f, carries the first fixes below. The third, of 4772598, is the release run of
1.0 (doc/release.rst), and gives every figure of the README.

First run, 5557da9
------------------

The first run took 73 min 45 s of wall time, with trial builds running beside it on the other
cores. Its figures equal those of the earlier builds of a418c80 (slice) and 444dba3 (top), stage
for stage, so those builds are reproduced from their sources::

    SIGNOFF PASS srt_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srt: 30 passed; not applicable: lock, frozen, antenna, faults
    FAIL utilization: 55.29% at the start, 3831.6 um2 of cells in 6929.6 um2 free of 11671.6 um2, target 56% within 0.5 points
    make signoff: failed: checks

Every other own check passed: flat setup +14.7 ps at SS, flat hold +8.3 ps at FF, skew 93.8 ps at
SS, insertion 523.0 ps, tap spread 7.5 ps, hold buffers 9.57% at the top, 40 scan chains shifted,
reset four-state checks on RTL and netlist, drop 1.66% and 1.70%.

Fixes between the runs
----------------------

The six findings of the design review's second table were tried on trial builds beside the first
run's build, each from the first run's databases with only the changed stages redone. Top timing
in the table is the sign-off command's ``--only slack,electrical,clocks``; hold buffers are the
router's figure.

=======================================  =========  ========  ==========  ===========  ============
Top trial                                Setup, SS  Hold, FF  Worst slew  SE hold, FF  Hold buffers
=======================================  =========  ========  ==========  ===========  ============
5557da9                                  +19.9      +8.2      under 320   not timed    9.57%
scan enable free in shift (f28696d)      +25.6      +2.2      285.4       +12.9        9.33%
and padding trimmed under 40 ps          +27.3      +7.2      343.1 FAIL  +13.4        9.33%
and slews over 270 ps to SLVT (9c8cc77)  +26.5      +7.2      276.7       +12.4        9.33%
and top hold repair, SE free (022cfa0)   +33.2      +5.1      273.5       +19.3        9.55%
=======================================  =========  ========  ==========  ===========  ============

A trial between the third and fourth rows, in which the second ECO round repaired slews to 290 ps
instead of 304, was not timed by the sign-off command: the router read -1.3 ps of hold at FF and
14 pins over 290 ps after its route.

* With ``scan_en`` free in shift mode the slice of 5557da9 failed sign-off: ``scan_en`` had no
  port buffer, and ``u_bind.b6_chain_q[12]/SE`` missed hold by 56.5 ps at SS from the port. The
  slice now buffers the port with its case analysis lifted and repairs hold with ``scan_en``
  free. Its trial passed slack (36 of 36) and slews (13 of 13) in both modes.
* ``axi_rdata[19]`` into ``u_range.beat_data_q[19]`` crossed three hold buffers (224 ps at SS) and
  kept 52 ps of hold at FF. Trimming padding on paths under 40 ps of setup, not 15, took 73 hold
  buffers out and left the AXI paths off the worst list.
* That trim moved routes, and sign-off read ``load_slew16329/A`` at 343.1 ps, a BUFx2 driving
  92 um that the second round's own extraction had counted among four pins over 304 ps. A lower
  slew target for the second round (290 ps) resized 57 drivers and made it worse. Drivers over
  270 ps take SLVT ahead of the second round's route instead (94 on the trial), which keeps their
  footprint and wires, and the worst slew fell to 276.7 ps.
* On a trial with a narrower die (runs/slice_outline.rst) the top missed hold in shift mode by
  25.1 ps into ``u_ring.cross_data[168]/SE``, so the top's hold repairs now also run with
  ``scan_en`` free. On the old outline this raised the least SE hold from +12.4 to +19.3 ps.

Second run, 5cdab3f
-----------------------

The second run took 85 min 2 s of wall time for ``make signoff``. A local CI run and one picture
run shared the machine with it for about 15 minutes. Its flow figures equal those of the trial
build at every stage, so the trials above were reproduced from the sources::

    SIGNOFF PASS srt_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srt: 30 passed; not applicable: lock, frozen, antenna, faults
    FAIL port budget fast min alloc_out u_slice7: outside -43.4 ps at alloc_handle[8], budget -20 ps, margin -23.4 ps
    FAIL clock tap spread slow: 35.9 ps across the clock pins of 8 slices, at most 20 ps
    FAIL clock skew slow: 113.1 ps from the earliest to the latest of 60380 flops, with 5% OCV, at most 100 ps
    FAIL clock tap spread fast: 33.0 ps across the clock pins of 8 slices, at most 20 ps
    FAIL utilization: 55.29% at the start, 3831.6 um2 of cells in 6929.6 um2 free of 11671.6 um2, target 56% within 0.5 points
    make signoff: failed: checks

===========================  ================  =================  ============
Figure                       5557da9           5cdab3f            Limit
===========================  ================  =================  ============
Slice setup at SS, sign-off  +54.2 ps          +29.8 ps           0
Slice hold at FF, sign-off   +9.0 ps           +9.1 ps            0
Top setup at SS, sign-off    +19.9 ps          +33.2 ps           0
Top hold at FF, sign-off     +8.2 ps           +5.1 ps            0
Flat setup SS / hold FF      +14.7 / +8.3 ps   +36.8 / +6.8 ps    0
Flat hold in shift, FF       +8.6 ps           +10.8 ps           0
Tap spread at SS             7.5 ps            35.9 ps            20 ps
Skew at flops, SS / FF       93.8 / 72.7 ps    113.1 / 85.3 ps    100 ps
Insertion at SS              523.0 ps          521.0 ps           600 ps
Hold buffers, top            9.57%             9.55%              10%
SLVT, top / slice / flat     8.7 / 6.7 / 7.0%  11.1 / 3.4 / 4.8%  35%
Drop, VDD / VSS              1.66 / 1.70%      1.62 / 1.81%       3%
Mutants, top                 29/30, 20/20      29/30, 20/20       26/30, 14/20
Cells, routed top / block    51,888 / 285,312  51,734 / 285,070
===========================  ================  =================  ============

The port budget check was not yet part of the first run. Run by hand on its build, it failed in
the same way (worst -40.2 ps at FF on ``alloc_handle`` out of ``u_slice7``).

The clock misses are new. The slice's insertion delay fell by 22 ps at SS with the change to its
scan enable (206.6 to 184.7 ps in the router), and the H-tree stage put a delay buffer of 36.8 ps
ahead of the first split to follow it (``htree.log``: "one delay buffer adds 36.8 ps, so
clock_split/A takes 1"). It balanced the taps to 6.8 ps at global route, but the first ECO round
read 33.4 ps on the routed tree, and its tap balance by threshold flavour took that only to
33.2 ps. The trials timed the clocks with the sign-off command alone and did not run the own clock
check, so this was first seen here. Why the routed tree parts from the global route's estimate by
27 ps has not been analysed.

The hand-off views were then built from this build with ``make handoff`` (21 files, manifest at
commit 5cdab3f) and timed flat with ``make check-handoff-flat``. In all four runs the delivered
flat netlist, SPEF and SDC gave sign-off's flat slacks to 0.01 ps::

    PASS handoff flat setup func slow: worst slack 36.81 ps, sign-off flat timing 36.81 ps, within 1 ps
    PASS handoff flat hold func fast: worst slack 6.80 ps, sign-off flat timing 6.80 ps, within 1 ps
    PASS handoff flat hold shift fast: worst slack 10.81 ps, sign-off flat timing 10.81 ps, within 1 ps

The bad-input targets of the new checks were run by hand on the build of 5557da9 while the
checks were written. On this build ``make check-port-budgets-bad`` and
``make check-handoff-flat-bad`` were run again, and each failed its bad input as required;
``check-handoff-lef-bad`` was not run again.

Fixes between the second and third runs
---------------------------------------

Each was tried on trial builds beside the second run's build, then built from an empty folder at
``THREADS=8`` (ea9017a), whose figures the third run reproduced stage for stage.

* **Clock tap spread.** On the second run's routed top the east branch net
  (``clock_branch_east_net``) took 277.6 um of wire against the west one's 195.9 um: from the
  branch buffer at x = 342.1 um it jogged on M7 and M6 up to y = 149 um through the top's clock
  and signal wires between x = 286 and 345 um (the DEF of ``10_route``), and the inner east taps
  (``u_slice1``, ``u_slice6``) saw the clock 27 ps after the west taps and 33 ps after the outer
  east ones. The ECO's tap balance changes one buffer's threshold flavour at a time while the
  spread falls, but the late taps come in mirrored pairs and one change alone never lowers the
  spread, so it stopped at 33.2 ps. It now also takes a change that keeps the spread and brings
  the taps closer to their mean (87da06e). On that routed layout, timed with its SPEF, a tap buffer's
  flavour moved its tap by -5 to -8 ps (L to SL) and +10 to +16 ps (L to R), and the east branch
  buffer's moved its four taps by -10 and +17 ps. The route of
  the trunk itself was not changed, so the detour can come back on another layout; the balance
  is the guard.
* **Slice output hold budgets** (design review row 16). The outputs' budgets now come from the
  arrivals measured at the top's boundary registers in the second run's flat timing, with about
  7 ps of margin: -50 ps for the allocation notices, -45 for the responses, -37 for the bind lane
  and -35 for the ring, against -20 for all (3084671). The first trial with these budgets missed
  slice setup on the response outputs by 16 ps after routing: the port buffers had been left to
  the port buffer pass and to setup repair's sizing, which made some of them HB1xp67, driving the
  5 fF port load at 121 to 125 ps of slew and 78 ps at SS. The port buffers are now BUFx2, the
  slew and setup repairs leave the hold buffers to hold repair, and hold repair keeps the cells
  that drive output ports. The response outputs still needed more time inside the slice, and
  their setup budget went from 650 to 600 ps outside, against the 527.7 ps measured outside at
  most in the second run; the sign-off configuration's port budgets follow (ea9017a), since its
  SDC check failed the old 650 ps entry.
* **Outline C** was built through both levels again with the new budgets; the top still missed
  setup (runs/slice_outline.rst).
* A trial with 8 ps of hold margin at the slice's route in place of 5 read the same routed hold
  (+2.3 ps against +2.6 ps in the router) and was not pursued.

Third run, the release run, 4772598
-----------------------------------

The release run started ``make signoff`` (``THREADS=8``) at 04:39 UTC in a fresh clone of
4772598 that stood beside the project's lock, so that the lock check compared the limits this
time (the clones of the first two runs stood elsewhere, and their lock check was not
applicable), with ``build`` a link to an empty folder under /var/cache. It took 95 min 21 s of
wall time; ``make handoff`` and the slice's ``signoff run --release`` shared the machine with its
last half hour. Its flow figures equal those of the build of ea9017a at every stage (the routed
netlists are the same file), and the slice's sign-off equals that build's whole run::

    SIGNOFF PASS srt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS srt: 31 passed; not applicable: frozen, antenna, faults
    FAIL port budget fast min rsp_out u_slice0: outside -50.6 ps at rsp_data[215], budget -45 ps, margin -5.6 ps, -50.6 ps at rsp_data[215] without the top's hold buffers
    FAIL port budget fast min rsp_out u_slice2: outside -45.1 ps at rsp_data[179], budget -45 ps, margin -0.1 ps, -45.1 ps at rsp_data[179] without the top's hold buffers
    FAIL port budget fast min rsp_out u_slice5: outside -46.1 ps at rsp_data[39], budget -45 ps, margin -1.1 ps, -46.1 ps at rsp_data[39] without the top's hold buffers
    FAIL port budget fast min rsp_out u_slice7: outside -46.5 ps at rsp_data[90], budget -45 ps, margin -1.5 ps, -46.5 ps at rsp_data[90] without the top's hold buffers
    FAIL utilization: 55.29% at the start, 3831.6 um2 of cells in 6929.6 um2 free of 11671.6 um2, target 56% within 0.5 points
    make signoff: failed: checks

===========================  =================  =================  ============
Figure                       5cdab3f            4772598 (release)  Limit
===========================  =================  =================  ============
Slice setup at SS, sign-off  +29.8 ps           +20.1 ps           0
Slice hold at FF, sign-off   +9.1 ps            +1.9 ps            0
Top setup at SS, sign-off    +33.2 ps           +12.6 ps           0
Top hold at FF, sign-off     +5.1 ps            +2.0 ps            0
Flat setup SS / hold FF      +36.8 / +6.8 ps    +10.3 / +2.5 ps    0
Flat hold in shift, FF       +10.8 ps           +8.0 ps            0
Tap spread at SS / FF        35.9 / 33.0 ps     9.3 / 3.6 ps       20 ps
Skew at flops, SS / FF       113.1 / 85.3 ps    99.1 / 81.9 ps     100 ps
Insertion at SS              521.0 ps           526.6 ps           600 ps
Hold buffers, top / slice    9.55 / 2.61%       8.83 / 4.11%       10%
SLVT, top / slice / flat     11.1 / 3.4 / 4.8%  8.9 / 2.6 / 3.7%   35%
Drop, VDD / VSS              1.62 / 1.81%       1.58 / 1.64%       3%
Worst slew at SS, top        273.5 ps           262.9 ps           320 ps
Power, whole block           422.9 mW           422.4 mW
Mutants, top                 29/30, 20/20       29/30, 20/20       26/30, 14/20
Cells, routed top / block    51,734 / 285,070   50,941 / 288,749
===========================  =================  =================  ============

Every other own check passed: 40 scan chains shifted (60,466 flops, the longest 1,897), the
four-state reset checks on the RTL and the netlist, the port budgets at SS (least margin 15.9 ps,
ring out of ``u_slice3``) and every input and every other output at FF. The margins are thin in
four places: the slice's hold into ``u_desc_ram2`` (+1.9 ps, on the RAM's typical-only model),
the top's hold in shift mode from ``scan_en`` into ``u_cmd.g_lane[4].handle_n_q[17]`` (+2.0 ps),
the top's setup on ``axi_rdata[174]`` (+12.6 ps) and the skew at flops (99.1 ps against 100, set by
the top's registers, ``u_range.g_fifo`` earliest and ``u_apb.ring_errors_q`` latest).

The port budget miss: the budgets were derived from the second run's arrivals, and the top's tree,
built again on the new slice, reached the response capture registers up to 13 ps later relative to
the slices' reference. A budget derived from this run's arrivals would change the slice again, and
the top's tree with it; the lasting fix is on the top's side, clocking the capture registers beside
each slice from leaves matched to that slice's tap, and it was not attempted.

Hand-off and release verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone and build, ``make handoff`` wrote 21 files in 1 min 42 s (manifest
``build/handoff/manifest.tsv``, commit 4772598), and ``make check-handoff-flat`` timed the
delivered flat netlist, SPEF and SDC in 15 min 45 s. In all four runs they gave sign-off's flat
slacks to 0.01 ps::

    PASS handoff flat setup func slow: worst slack 10.31 ps, sign-off flat timing 10.31 ps, within 1 ps
    PASS handoff flat hold func fast: worst slack 2.53 ps, sign-off flat timing 2.53 ps, within 1 ps
    PASS handoff flat hold shift fast: worst slack 7.98 ps, sign-off flat timing 7.98 ps, within 1 ps

The manifest, without its source and SHA-256 columns::

    file                     view                                                  level      target
    gds/srt_slice.gds        GDS, routed                                           srt_slice  slice-gds
    gds/srt.gds              GDS, routed, eight slices merged                      srt        top-finish
    lef/srt_slice.lef        LEF abstract, as the top reads it                     srt_slice  slice-routed-views
    lef/srt.lef              LEF abstract, M1 to M7 blocked, supply pins on M9     srt        handoff
    lef/srt_pins.tsv         pins of lef/srt.lef by side and layer                 srt        handoff
    lib/srt_slice_SS.lib     Liberty timing model, routed and extracted            srt_slice  slice-routed-views
    lib/srt_slice_TT.lib     Liberty timing model, routed and extracted            srt_slice  slice-routed-views
    lib/srt_slice_FF.lib     Liberty timing model, routed and extracted            srt_slice  slice-routed-views
    netlist/srt_slice.v      Verilog, routed                                       srt_slice  slice-route
    netlist/srt.v            Verilog, routed                                       srt        top-eco
    netlist/srt_flat.v       Verilog, flat, every slice expanded                   srt flat   handoff
    spef/srt_slice.spef      SPEF, routed, one extraction for every corner         srt_slice  slice-route
    spef/srt.spef            SPEF, routed, one extraction for every corner         srt        top-eco
    spef/instances.tsv       slice instances and their SPEF paths                  srt        handoff
    spef/srt_flat.spef       SPEF, flat, for netlist/srt_flat.v                    srt flat   handoff
    sdc/srt_slice_func.sdc   SDC, one set for all eight placements                 srt_slice  handoff
    sdc/srt_func.sdc         SDC                                                   srt        handoff
    sdc/srt_slice_shift.sdc  SDC, one set for all eight placements                 srt_slice  handoff
    sdc/srt_shift.sdc        SDC                                                   srt        handoff
    flow/top/htree.tcl       H-tree script                                         srt        committed
    doc/plan.rst             slice port budgets, section Slice port budgets        srt_slice  committed

Then ``signoff run --release`` ran at each level on the same build, each into a folder of its own
(the slice's beside the last half hour of ``make signoff``, the top's alone)::

    SIGNOFF PASS srt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (16 min 55 s)
    SIGNOFF PASS srt: 31 passed; not applicable: frozen, antenna, faults                         (44 min 40 s)

Both reports mark the run as a release run, with no check left out.

``runs/signoff.csv`` was written by ``--record`` runs on the build of ea9017a from an empty folder
(the slice's whole run and the top's placement, routing, power, slack, exceptions, constrained and
size checks), whose flow figures equal the release run's; the release run's record checks compared
it and passed. The bad-input targets of the flat timing and port budget checks were run on the
build of 5cdab3f this session, after the flat checks were given their shared loading script, and
failed as required; they were not run on the release build. ``make check-handoff-flat-bad``, whose
script shares that loading too, was run on the release build after the release verdicts and failed
as required (the fast corner timed with the slow cells); ``check-handoff-lef-bad`` was not run
again.
