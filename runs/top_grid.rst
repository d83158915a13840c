Top power grid: DRC of the via stacks and the static drop
=========================================================

The top's sign-off run at 26aec95 failed two DRC rules that stock blocks pass, and the drop check.

Report lines (top whole sign-off at 26aec95)::

    M6.W.2      1,610 markers   M6 wider than 640 nm
    V7.M7.EN.1    245 markers   V7 enclosure by M7
    ir          VDD 5.62%, VSS 5.52% against the top's share of 2.0%

Diagnosis
---------

DRC. Every M5 to M8 via stack under a 1.6 um M8 strap had a 20-row V5 array, so its M6 pad was
46 nm by 1,536 nm, and M6 may be at most 640 nm wide. The V7 array under the same strap had 21
rows against 20 in the V6 array below it, and the M7 pad of the V6 array, which gives the V7 cuts
their enclosure, is one row short. Both follow from the strap's width.

Drop. The drop analysis represents each slice by one node on its supply pin: the voltage file of
each rail lists one node for each slice instance (for example ``u_slice7,VDD,M1,399.1110,25.9590``),
and all of the slice's 72.6 mA (50.8 mW at 0.70 V, the slice's own sign-off figure) enters there.
The worst node on both rails is a slice's. The top's own cells read at most 1.17% on VDD with the
old grid. The figure follows how close a same-net M8 strap and its via stack lie to that node, and
how dense the M9 straps are around it.

The estimate (``make top-ir``, ``flow/top/ir.tcl``) was moved to OpenROAD, reading LEF and DEF, with
the sheet and cut resistances that sign-off's drop check states for the kit, and each slice at
50.8 mW. On the placed top the router's own drop analysis read 2.22% on VDD and OpenROAD's 5.30%,
since the router joins a block's pins to the nearest metal inside the block.

Runs
----

Each row rebuilt the grid on the placed top (the build of 85b5f32 with the grid
settings changed) and ran the estimate. The kit asks 1 um of space between long M8 or M9 edges
(M8.S.8, M9.S.8), so a pair of straps of width W needs a pitch of at least 2W + 2 um; rows marked
"breaks" would fail it or M6.W.2.

==================================================  ========  ========  ========================
Grid (M8 width at pitch; M9 width at pitch, um)      VDD       VSS       Rules
==================================================  ========  ========  ========================
1.6 at 10.8; 1.6 at 10.0 (as before)                 5.30%     4.35%     breaks M6.W.2, V7.M7.EN.1
as before, stacks of 8 rows at most                  6.02%     5.18%     clean
2.0 at 10.8; 2.0 at 10.0                             4.93%     3.94%     breaks M6.W.2
1.6 at 10.8; 1.6 at 5.0                              4.92%     4.13%     breaks M6.W.2, M9.S.8
1.6 at 5.4; 1.6 at 10.0                              2.17%     2.50%     breaks M6.W.2
1.6 at 5.4, 8 rows; 1.6 at 10.0                      3.01%     3.24%     clean
0.96 at 3.6; 1.6 at 10.0                             1.64%     2.42%     breaks M8.S.8
0.6 at 2.7; 1.6 at 10.0                              2.28%     2.33%     breaks M8.S.8
0.6 at 2.16; 1.6 at 10.0                             2.09%     2.04%     breaks M8.S.8
0.6 at 2.16; 1.6 at 5.0                              1.84%     1.84%     breaks M8.S.8, M9.S.8
0.6 at 2.16; 2.0 at 10.0                             2.01%     1.98%     breaks M8.S.8
0.6 at 1.8; 1.6 at 10.0                              1.68%     1.83%     breaks M8.S.8
0.6 at 3.24; 1.6 at 10.0                             2.52%     2.52%     clean
**0.6 at 3.24; 1.6 at 5.4 (kept)**                   2.17%     2.31%     clean
0.6 at 3.24; 2.0 at 6.2                              2.21%     2.24%     clean
==================================================  ========  ========  ========================

Fix
---

M8 straps of 0.6 um at 3.24 um and M9 straps of 1.6 um at 5.4 um (``flow/top/settings.tcl``). The
0.6 um strap gives 8-row arrays on V5, V6 and V7 alike, with M6 pads of 600 nm; the grid's DEF
then holds only 8-row stacks (19,422 of each via, build/srt/3_pdn.def of this build). The M6 tracks that the stacks block in the
strip stay about the same share as before (two 0.6 um straps in 3.24 um against two 1.6 um
straps in 10.8 um).

The bump points, five on each M9 strap under each pad, now go to sign-off as written by the grid
stage (``signoff/srt.power.toml``, checked against the build by sign-off's ``rebuilt`` check);
before, sign-off got one point a strap at the pad's centre while the estimate used five.

Open. The placed-top estimate stays over the top's share (2.17% and 2.31%), all of it at the slice
nodes. Every grid that the rules allow and that read under 2.0% broke M8.S.8.
