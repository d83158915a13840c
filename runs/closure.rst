Closure: make signoff from an empty build folder
================================================

Both runs below started ``make signoff`` (``THREADS=8``) in a fresh clone of main whose ``build``
was a link to an empty folder under /var/cache, and ran to the end without a stage being redone
by hand. The first, of 5557da9, measured the design as it stood at the start of closure. The
second, of 5cdab3f, carries the fixes below and gives every figure of the README.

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
