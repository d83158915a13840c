Top static drop and clock skew across both levels
=================================================

The top's sign-off run at 45bd3a7 left one check open (the top's static drop) and two of the
project's own targets missed (flat timing and skew at flops across both levels). This record
covers the trial builds that found the causes, made in a scratch checkout with the changes of
b7fd1ec and a4f1c80 and every stage rebuilt from the slice's floorplan on, and their figures.

Static drop
-----------

Report lines (top whole sign-off at 45bd3a7, ``ir/VDD.voltage.csv``)::

    u_slice0,VDD,M1,399.2060,246.1760,0.684904
    u_slice0_14992,VDD,M1,413.7210,151.4700,0.699304
    Percentage drop  : 2.19 %

The worst node of each rail is a slice's own node, 15 mV down, while the top's cells next to
the slice are within 0.7 mV of the supply. The drop analysis gives a hardened block one node,
tied by 1 mOhm links to a terminal at the middle of each of its pin shapes. The slice's supply
pins are 24 M5 stripes a rail, 0.12 um wide and 113.4 um long, so each stripe's 3 mA enters at
its middle and runs through the stripe (3.9 Ohm/um) to the nearest same-net M8 crossing, 0.81 um
away, and up an 8-cut via stack (V5 1.5 Ohm, V6 and V7 1.0 Ohm each). That local path, not the
M8 and M9 grid, set the figure, which is why no grid that the M8 and M9 spacing rules allow came
under 2.0% (``top_grid.rst``).

Fix (b7fd1ec): the slice's M5 stripes are 0.216 um wide, the next width in M5's width table.
The stripe's resistance falls by almost half, and the top's stacks on it get 8 by 3 cuts
instead of 8 by 1. The slice still routes clean (0 router violations), with setup +24.2 ps and
hold +7.8 ps in its own router timing (was +21.1 and +9.2).

=============================================  ===============  ===============
Drop, VDD / VSS                                0.12 um stripes  0.216 um stripes
=============================================  ===============  ===============
Slice, sign-off drop check                     0.51% / 0.44%    0.34% / 0.36%
Top, placed-top estimate (``make top-ir``)     2.17% / 2.31%    1.27% / 1.35%
Top, sign-off drop check                       2.19% / 2.32%    1.27% / 1.33%
=============================================  ===============  ===============

The right-hand sign-off figures are from the whole runs of 8145f4d below. An earlier
``--only ir`` run of the trial build read 0.44% and 0.76% at the top, and the commit message of
b7fd1ec quotes it, but that run had no slice sign-off report beside it, so each slice counted
no power there. The whole runs count each slice at its own run's 50.29 mW.

Clock balance and skew
----------------------

Report lines (own checks on the build of 45bd3a7)::

    FAIL flat setup func slow: worst slack -5.3 ps, total -5.8 ps
    FAIL clock skew slow: 123.7 ps from the earliest to the latest of 60380 flops, with 5% OCV

In flat timing the top's registers came at 422.9 to 462.7 ps (mean 443.5) and the slices' at
460.1 to 482.6 ps (mean 472.6), midway between early and late arrival at SS. Three causes:

* The tree stage balances the levels on placement estimates, and the routed trunk came out
  slower to the slices than to the top's tap. The stage had put one delay buffer ahead of the
  split and left the slices 8.7 ps earlier than the top, and after routing they were 22.7 ps
  later by the router's figures.
* Those figures took the slices' mean as the midpoint of the timing model's earliest and
  latest register, which carry derates and slews at both ends and came out 9 ps short of the
  registers' mean in flat timing.
* The top's own tree spreads over about 40 ps, and its earliest leaves set the earliest early
  arrival. With 5% OCV the late and early arrivals lie about 30 to 36 ps either side of
  midway, so the midway spread must stay under about 30 ps. A tighter skew bound for the tree
  builder did not help: 10 ps gave 30.5 ps of skew at the tree stage, against 25.3 ps at 25.

Fix (9ff82bd, a4f1c80): the first ECO round, on the extracted routes, puts a trim buffer ahead
of the top's tap (BUFx2, 22 ps, in the trial) and a trim buffer at the input of each of the
top's leaves whose registers come more than 10 ps before the top's mean (73 leaves, about
17 ps each), where the paths they launch keep 10 ps of setup slack. The slices' mean now comes
from the mean register latency that the routed slice's views session measures (190.7 ps at
SS). The trial of 9ff82bd alone also showed that the second round's slew repair could make a
hold buffer a BUFx24, which left -16.6 ps of hold at FF, so hold repair now runs in both
rounds.

=============================================  ============  =============
Own checks, SS unless marked                   45bd3a7       trial, a4f1c80
=============================================  ============  =============
Flat setup                                     -5.3 ps       +1.3 ps
Flat hold, FF                                  +4.8 ps       +8.0 ps
Skew at flops, both levels                     123.7 ps      95.8 ps
Skew at flops, both levels, FF                 86.4 ps       73.6 ps
Insertion, root to flop                        518.3 ps      499.1 ps
Tap arrival spread                             8.1 ps        6.1 ps
Hold buffers, top's cell area                  9.49%         9.57%
=============================================  ============  =============

Not checked on the trial build: DRC and LVS of the wider stripes and the 8 by 3 via stacks,
which the whole sign-off run of the release checkout covers (see the run table). The flat
setup margin is thin, on the AXI read data inputs (``axi_rdata[172]`` into
``u_range.beat_data_q[172]``, +1.3 ps), and the skew margin is 4.2 ps.

Whole sign-off runs of clean checkouts
--------------------------------------

The first whole run, of a clean checkout of 9d4aa48 (``make signoff``), rebuilt every stage and
gave SIGNOFF PASS for the slice (setup +44.5 ps at SS, hold +9.1 ps at FF, drop 0.36%), and
SIGNOFF FAIL for the top, on four items. The top's drop check passed (1.27% and 1.33%), and the
layout was byte for byte that of the trial build. The failures::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: disp0_req_valid
    fail setup/func/SS: -0.006236 ns (at least 0), axi_rdata[172] to u_range.beat_data_q[172]$_DFF_P_/D
    fail rule/M4.W.3: 2685 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    fail rule/M5.AUX.3: 91496 of 'M5 may not bend'
    fail setup_slack_ns: -0.006236, recorded as 0.019505   (record)

* Setup repair behind the clock tree had taken out the port buffer of ``disp0_req_valid``. The
  first ECO round now gives any port that meets logic first a new buffer beside its pin
  (750e355; on this layout ``disp0_req_valid`` and ``scan_mode``).
* The second ECO round's hold buffers on the AXI read data inputs left +6.4 ps in the router's
  timing and -6.2 ps at sign-off. With both corners in one session the router's port budgets
  count from another register than sign-off's, one corner at a time, so hold repair now keeps
  15 ps of setup slack in hand (750e355).
* The slice's and the top's generated vias share names, and with the slice's wider stripes
  ``VIA45_1_2_58_58`` has a 144 nm M5 pad in the slice and 120 nm in the top. Reading the
  slice's GDS into the top's layout merged the two cells, so every such via took both pads:
  bends in the top's 0.12 um M5 stripes, and even-multiple M4 widths in the slice. The slice's
  via cells now take the slice's name as a prefix (8145f4d).

The second whole run is of a clean checkout of 750e355; 8145f4d, which changes only the GDS
script, was pulled into that checkout and the GDS stage rebuilt before the top's sign-off
began, so its build is that of a clean checkout of 8145f4d.

Third build: the slice grid's vias
----------------------------------

The top's whole run of 8145f4d passed 29 checks and failed DRC on 2,685 M4.W.3 markers, all
inside the slices::

    fail rule/M4.W.3: 2685 of 'M4 vertical width may not be an even integer multiple of its minimum width'

On the 0.216 um stripes the grid generator took the kit's wide power via rule between M4 and
M5 (``via4_5_216_96_2_1_250_58``, M4 pads 96 nm tall). The slice's own sign-off ran its deck on
36 of its 132 windows and did not reach them. 2d6bdd6 leaves that via rule out, which gives plain
VIA45 arrays with 24 nm M4 pads on the grid stage's DEF. A clean checkout of 2d6bdd6 was then
built to GDS at both levels (no sign-off run): both routed with no router violation, the slice
with setup +32.4 ps and hold +9.3 ps in its router timing, but the top's router timing missed
setup by 28.6 ps at SS (TNS -126.2 ps, 15 endpoints), all AXI read data inputs::

    -28.6 axi_rdata[86] u_range.beat_data_q[86]$_DFF_P_
    -16.7 axi_rdata[193] u_range.beat_data_q[193]$_DFF_P_

In that path hold repair had resized the port buffer to an HB1xp67 that drives 18 fF of wire
(289 ps of slew, 136 ps of delay), behind a HB4xp67, and the port budget's reference register
sees the clock 65 ps later than the capturing register. The build of 8145f4d passed these paths
by 13.0 ps at sign-off, so they are the top's weakest and need their own repair (a port buffer
that hold repair may not weaken, and the capturing registers' clock); not done.

A trial on that checkout kept hold repair off the buffers that input ports meet first (dont_touch
around both hold repairs, uncommitted). It ended at -21.7 ps on ``axi_rdata[85]`` (TNS
-132.7 ps, hold +4.1 ps at FF, hold buffers 9.57%), with the top's registers 8.5 ps later than
the slices' on average, so it was not kept.

Fourth build: port buffers, tap balance and hold padding
--------------------------------------------------------

The port buffers on the AXI read data inputs were HB1xp67 from the repair stage on, before any
hold repair (the record above blames hold repair; that was wrong). ``buffer_ports`` takes the
smallest usable buffer when none is named, and the top's stages free the hold buffers, so every
port buffer of the top was an HB1xp67. 03dd500 names BUFx4 (the driver the constraints assume
outside). Router timing of the top at SS, same clean checkout, stages from repair on rebuilt::

    stage                 before (2d6bdd6)   after (03dd500)
    repair                -22.3              +32.7
    global route          -130.9             -15.4
    global route repaired -23.2              +8.0
    route                 -4.6               +9.7
    ECO 2                 -28.6              -1.8
    cells, area           57,929, 10,058 um2 50,660, 9,322 um2

Two faults were left on that build, read on its final database in sessions of one corner each:

* The tap spread was 21.1 ps at SS (limit 20). The routed split net reached the west branch
  buffer 12.8 ps after the east one (slew 127 ps against 99), and the taps followed: 270.7 ps
  (u_slice0) to 293.1 ps (u_slice3). a418c80 changes the threshold flavour of branch and tap
  buffers in the first ECO round, which keeps footprints, pins and routes, one change at a time
  while the worst spread over both corners falls. One change served: ``clock_branch_east`` from
  BUFx16f L to R, and the spread went to 7.1 ps at SS and 10.1 ps at FF.
* The last setup misses (-1.8 ps at SS, ``axi_rdata[37]`` and ``disp0_req_epoch[0]``) ran through
  chains of three to five hold buffers that hold repair had added on the global routes, and held
  57.3 ps of hold at FF on the final routes (one corner: 59.4 ps). a418c80 takes such buffers out,
  or puts them back at the least size, on the paths under 15 ps of setup, where the hold slack
  at their loads stays at 12 ps or more. The first ECO round took out 4 buffers, the second none.

Router figures of a418c80 after both ECO rounds: setup +19.6 ps at SS (TNS 0), hold +19.7 ps at
SS and +5.8 ps at FF, no router or antenna violation, 50,684 cells (9,323 um2), hold buffers 8.88% of cell
area, SLVT 8.9%. This build is the one signed off below.

Whole sign-off runs of a418c80 (same build, from the main checkout):

* slice: ``SIGNOFF PASS srt_slice: 28 passed``; setup +54.2 ps, hold +9.0 ps, drop 0.38% (DRC on 36
  of 132 windows).
* top (``--record``): ``SIGNOFF FAIL srt (not signed off): 29 passed; failed: drc``, only from
  ``fail pending/rule/M4.W.3: nothing fails under the pending row srt:drc:rule/M4.W.3: remove the
  row``; DRC ran on 258 of 1,288 windows. Setup +17.6 ps at SS, hold +5.6 ps at FF, drop 1.34%,
  mutants 29 of 30 and 20 of 20. The row was removed afterwards (e4c29ac).
* top, again after the row's removal (whole run from the main checkout at e4c29ac, same build,
  ``--record``): ``SIGNOFF PASS srt: 30 passed; not applicable: frozen, antenna, faults, record``;
  DRC on the same 258 of 1,288 windows, 3 of 3 items, 3,974 s for the run at 10 threads. The
  figures equal the record above (runs/signoff.csv unchanged).
* own checks: flat setup +14.3 ps at SS, hold +5.9 ps at FF, shift met; tap spread 7.5 / 10.8 ps;
  insertion 533.3 / 344.0 ps; skew 109.5 ps at SS (FAIL, pending row clock_tree) and 68.7 ps at
  FF; scan shift through 40 chains and the reset checks pass; SLVT 8.9 / 6.7 / 7.1%; hold
  buffers 8.88 / 3.09 / 4.33%; IR split 1.66% and 1.70%; utilization 55.29% (FAIL, pending).

Fifth build: leaf flavour balance of the top's tree
---------------------------------------------------

Skew at flops across both levels was 109.5 ps at SS on the build of a418c80 (limit 100). Flat
timing's clock arrivals (own check) showed where: the slices' own registers spanned 432.3 to 521.5
ps (89.2 ps), and the top's registers set both ends, from 423.8 ps early (u_ring.head_data_n_q[53],
behind the inject gate's leaf clkbuf_leaf_3__17957_) to 533.3 ps late (u_xbar.capture_status_q[3],
behind clkbuf_leaf_307_clock_top_tap_net). In a session of one corner, changing the threshold
flavour of one clock buffer moved the registers below it by 5 to 13 ps (BUFx12f SL to L +5 ps, SL
to R +13 ps, BUFx4 L to SL -6 ps), with no new wire.

444dba3 adds a pass to both ECO rounds: the buffers on the clock path of the latest register take a
faster flavour, or those of the earliest a slower one, one change at a time, while the estimated
skew across both levels (the top's registers from their arrivals, the slices' from the taps and
their own trees) falls by more than 0.2 ps, with the top's registers held 2 ps inside the slices'
window, the top's mean within 2 ps of where it was, and setup above its floor. Trials on the same
routed top (stages from the ECO on rebuilt, router at 4 and 8 threads):

    trial                                  estimate   flat skew SS   flat hold FF
    a418c80 (no pass)                      n/a        109.5          +5.9
    pass in round 1, no mean bound          97.9       108.0          n/a
    pass in round 1, mean bound             99.3        98.9          +2.2
    pass in both rounds, inside the route   97.4       105.3          n/a
    pass before the route opens, both       97.7        93.8          +8.3

* Without the mean bound the pass slowed the root of the top's tree (clkbuf_0_clock_top_tap_net L
  to R), the top's mean moved 14 ps after the slices', and the router's setup fell to +9.4 ps.
* Run inside the incremental route, the pass's cells counted as changed, their nets were laid
  again, and the latest registers came 7 to 13 ps later than estimated (the load of
  clkbuf_2_0_0_clock_top_tap_net grew by 3.4 fF, the next buffer's delay by 12 ps). Run before the
  route opens, as the tap balance does, the estimate held: 97.7 ps less the 4 ps guard is 93.7, and
  flat timing read 93.8.
* The flavour changes delayed the ring's head registers, and hold repair to its margin of 2 ps left
  +2.2 ps at FF in flat timing; the margin is now 5 ps, as at the route stage. Hold buffers rose to
  9.57% of the top's cell area (limit 10%).

Router figures of 444dba3 after both ECO rounds: setup +18.7 ps at SS, hold +21.9 ps at SS and +8.3
ps at FF, 51,888 cells (9,393.6 um2). Flat timing: setup +14.7 ps at SS, hold +8.3 ps at FF; shift
met. Clock: tap spread 7.5 / 10.8 ps, insertion 523.0 / 348.1 ps, skew 93.8 ps at SS and 72.7 ps
at FF. The build is a clean clone of e4c29ac with the build of a418c80 copied in and the stages
from the top's ECO rebuilt after 444dba3 (content-hashed stages).

Whole sign-off run of the top on this build, from the main checkout at 444dba3 (``--record``,
which renewed runs/signoff.csv): ``SIGNOFF PASS srt: 30 passed; not applicable: frozen, antenna,
faults, record``; setup +19.9 ps at SS, hold +8.2 ps at FF, drop 1.27% (VDD) and 1.34% (VSS),
mutants as before (the one survivor in srt_epoch), DRC on 258 of 1,288 windows. The slice is
unchanged from the build of a418c80 (SIGNOFF PASS). Own checks on this build: scan shift through
40 chains, reset checks, SLVT 8.7 / 6.7 / 7.0%, hold buffers 9.57 / 3.09 / 4.49%, IR split 1.66%
and 1.70% pass; utilization 55.29% fails (pending). The clock_tree row is gone from
signoff/pending.
